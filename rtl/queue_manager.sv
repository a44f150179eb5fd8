// Queue manager: free list, egress lists, frame descriptors, admission and frame starts.
module queue_manager #(
    parameter int NUM_BANKS = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // REGISTERS
    input  logic [3:0][7:0] threshold,
    input  logic [3:0][9:0] qlimit,
    input  logic [3:0]      enable,
    input  logic [3:0][4:0] cfg_rate,
    input  logic [3:0][4:0] rx_rate,
    output logic [3:0][4:0] tx_rate,       // to the ports, held through a cut-through frame
    input  logic [3:0]      rate_settled,  // the port holds its tx_rate
    input  logic [9:0]      mcast_limit,
    output logic [9:0]      free_cells,
    output logic            ready,

    // PACKERS
    input  logic [3:0]      admit_req,
    input  logic [2:0]      admit_rooms,   // rooms named by the uplink's frame
    output logic [3:0]      admit_ack,
    output logic [3:0]      admit_ok,
    output logic [3:0][8:0] write_cell,
    output logic [3:0]      write_cell_ok,
    input  logic [3:0]      word_done,
    input  logic [3:0]      frame_end,
    input  logic [3:0]      end_error,
    input  logic [3:0][2:0] end_bytes,

    // UNPACKERS
    output logic [3:0]      start,
    output logic [3:0][8:0] start_cell,
    output logic [3:0][3:0] start_ingress,
    output logic [3:0]      start_follow,
    output logic [3:0]      start_cut,
    output logic [3:0]      start_count_msb,
    output logic [3:0][7:0] avail,
    output logic [3:0]      avail_final,
    output logic [3:0]      final_error,
    output logic [3:0][2:0] final_bytes,
    input  logic [3:0]      link_req,
    input  logic [3:0][8:0] link_cell,
    output logic [3:0]      link_ack,
    output logic [8:0]      link_next,
    output logic            link_last,
    output logic [5:0]      link_count,
    input  logic [3:0]      done,

    // COUNTER EVENTS
    output logic [3:0]      rx_stored,
    output logic [3:0]      rx_dropped,

    // BIST
    input  logic            bist_en,
    input  logic            bist_men,
    input  logic            bist_wen,
    input  logic            bist_ren,
    input  logic [8:0]      bist_addr,
    input  logic            bist_data,
    input  logic            bist_cmp,
    input  logic            bist_exp,
    input  logic            bist_clear,
    output logic [1:0]      bist_fail      // link RAM, descriptor RAM
);

    localparam int CELL_BYTES         = 8 * NUM_BANKS;
    localparam int RESERVE_CELLS      = (1518 + CELL_BYTES - 1) / CELL_BYTES;
    localparam logic [9:0] RESERVE    = 10'(RESERVE_CELLS);
    localparam logic [3:0] LAST_BANK  = 4'(NUM_BANKS - 1);
    localparam logic [2:0] SHARED     = 3'd4;      // list index of the shared list
    localparam logic [7:0] MIN_THRESHOLD = 8'd8;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_REFILL,
        OP_END,
        OP_ADMIT,
        OP_LINK,
        OP_FINISH,
        OP_PICK,
        OP_WALK
    } op_t;

    typedef enum logic [2:0] {
        R_IDLE,
        R_PICK,
        R_WAIT,
        R_SEND,
        R_FINISH
    } reader_state_t;

    // WRITERS
    logic [3:0][8:0] w_cur;
    logic [3:0][8:0] w_spare1;
    logic [3:0][8:0] w_spare2;
    logic [3:0]      w_spare2_valid;
    logic [3:0][8:0] w_first;
    logic [3:0][8:0] w_second;
    logic [3:0][5:0] w_cells;
    logic [3:0][2:0] w_list;
    logic [3:0][2:0] w_field;
    logic [3:0][8:0] w_succ;
    logic [3:0]      w_succ_valid;
    logic [3:0]      w_open;
    logic [3:0]      w_end_pending;
    logic [3:0][7:0] w_words;
    logic [3:0][3:0] w_bank;
    logic [3:0]      w_ended;
    logic [3:0]      w_error;
    logic [3:0][6:0] w_count;       // bytes in the last cell, minus one

    logic [3:0][7:0] words_next;
    logic [3:0]      ended_next;
    logic [3:0]      error_next;
    logic [3:0][2:0] bytes_next;

    // LISTS: 0 to 3 unicast list of that egress, 4 shared list
    logic [4:0]      l_busy;
    logic [4:0][8:0] l_head;
    logic [4:0][8:0] l_tail;
    logic [4:0]      l_tail_closed;
    logic [4:0][8:0] l_tail_last;
    logic [4:0][5:0] l_tail_count;
    logic [4:0][1:0] l_tail_writer;
    logic [4:0][9:0] l_cells;
    logic [4:0]      l_room;        // a reservation fits under the list's limit

    // READERS
    reader_state_t [3:0] r_state;
    logic [3:0][8:0] r_frame;
    logic [3:0]      r_shared;
    logic [3:0][1:0] r_source;
    logic [3:0]      r_settled;     // rate_settled, one cycle old
    logic [3:0][4:0] r_rate_seen;   // tx_rate, one cycle old
    logic [3:0]      r_refused;     // rate rule failed, the frame is stored whole
    logic [3:0]      r_following;
    logic [3:0]      r_active;
    logic [3:1][8:0] r_pointer;
    logic [3:1]      r_at_end;
    logic [3:1][9:0] r_pending;

    // FREE LIST
    logic [8:0]      f_head;
    logic [8:0]      f_tail;
    logic [9:0]      f_count;
    logic [9:0]      unreserved;
    logic            unreserved_ok;
    logic [9:0]      init_count;

    // ENGINE
    op_t             op;
    logic [1:0]      op_port;
    logic [2:0]      step;
    logic [2:0]      op_list;
    logic [8:0]      op_frame;
    logic [8:0]      op_last;
    logic [5:0]      op_count;
    logic [8:0]      op_popped;
    logic            op_named;
    logic [2:0]      op_rooms;
    logic            op_keep;
    logic            op_accept;

    // RAM PORTS
    logic            link_en;
    logic            link_we;
    logic [8:0]      link_addr;
    logic [15:0]     link_wdata;
    logic [15:0]     link_rdata;
    logic            desc_en;
    logic            desc_we;
    logic [8:0]      desc_addr;
    logic [15:0]     desc_wdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]     desc_rdata;        // bit 15 is spare
    /* verilator lint_on UNUSEDSIGNAL */

    logic [8:0]      rd_next;
    logic            rd_last;
    logic [5:0]      rd_count;
    logic [8:0]      desc_last;
    logic [2:0]      desc_field;
    logic            desc_complete;
    logic            desc_error;
    logic            desc_count_msb;

    assign rd_next        = link_rdata[8:0];
    assign rd_last        = link_rdata[9];
    assign rd_count       = link_rdata[15:10];
    assign desc_last      = desc_rdata[8:0];
    assign desc_field     = desc_rdata[11:9];
    assign desc_complete  = desc_rdata[12];
    assign desc_error     = desc_rdata[13];
    assign desc_count_msb = desc_rdata[14];

    // ================================================================
    // HELPERS
    // ================================================================

    function automatic logic [8:0] r_pointer_of(input logic [1:0] r);
        if (r == 2'd0) begin
            return 9'd0;
        end
        return r_pointer[r];
    endfunction

    function automatic logic [2:0] room_bit(input logic [1:0] r);
        unique case (r)
            2'd1: return 3'b001;
            2'd2: return 3'b010;
            2'd3: return 3'b100;
            default: return 3'b000;
        endcase
    endfunction

    function automatic logic [1:0] room_index(input logic [2:0] onehot);
        unique case (onehot)
            3'b001: return 2'd1;
            3'b010: return 2'd2;
            3'b100: return 2'd3;
            default: return 2'd0;
        endcase
    endfunction

    // transmit rate of an egress and receive rate of an ingress, in 25 Mb/s steps
    function automatic logic [4:0] tx_rate_of(input logic [1:0] e);
        if (rx_rate[e] != 5'd0 && rx_rate[e] < cfg_rate[e]) begin
            return rx_rate[e];
        end
        return cfg_rate[e];
    endfunction

    function automatic logic [4:0] in_rate_of(input logic [1:0] i);
        if (rx_rate[i] != 5'd0) begin
            return rx_rate[i];
        end
        return cfg_rate[i];
    endfunction

    // ================================================================
    // WRITER FAST PATH
    // ================================================================

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            words_next[p] = w_words[p] + {7'd0, word_done[p]};
            ended_next[p] = w_ended[p] | frame_end[p];
            error_next[p] = frame_end[p] ? end_error[p] : w_error[p];
            if (!frame_end[p]) begin
                bytes_next[p] = w_count[p][2:0];
            end else if (word_done[p]) begin
                bytes_next[p] = end_bytes[p];
            end else begin
                bytes_next[p] = 3'd7;
            end
        end
    end

    // the word after a full cell goes to spare1, which needs its own link written
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            if (w_bank[p] == 4'd0 && w_words[p] != 8'd0) begin
                write_cell[p]    = w_spare1[p];
                write_cell_ok[p] = w_open[p] & ~w_ended[p] & w_spare2_valid[p];
            end else begin
                write_cell[p]    = w_cur[p];
                write_cell_ok[p] = w_open[p] & ~w_ended[p];
            end
        end
    end

    // ================================================================
    // ENGINE COMMANDS
    // ================================================================

    logic            grant_valid;
    op_t             grant_op;
    logic [1:0]      grant_port;
    logic            op_done;

    logic [3:0]      cmd_admit;         // accept: shift the writer's spares
    logic [2:0]      admit_list;
    logic [2:0]      admit_field;
    logic            admit_decided;
    logic            admit_accept;
    logic [3:0]      cmd_succ;
    logic [3:0]      cmd_refill;
    logic [3:0]      cmd_end;
    logic            cmd_pop;
    logic            cmd_push;
    logic [8:0]      push_first;
    logic [8:0]      push_last;
    logic [5:0]      push_count;
    logic            cmd_head_next;
    logic            cmd_list_empty;
    logic [3:1]      cmd_pointer;
    logic [3:1]      cmd_at_end;
    logic [3:1]      cmd_pending_dec;
    logic [3:0]      cmd_reader_idle;
    logic [3:0]      cmd_reader_finish;
    logic [3:0]      cmd_start_stored;
    logic [3:0]      cmd_follow;
    logic [3:0]      cmd_link_ack;
    logic [1:0]      follow_source;

    logic [2:0]      eff_rooms;
    logic [2:0]      eff_list;
    logic            eff_keep;
    logic [8:0]      admit_first;
    logic [8:0]      pick_frame;

    // ADMISSION DECISION
    // Taken in the grant cycle and held in op_list, op_rooms and op_keep. The
    // limit flags are registered; an admission is granted only in an idle
    // cycle, so they reflect every earlier operation.
    always_comb begin
        eff_rooms = 3'd0;
        eff_list  = 3'd0;
        eff_keep  = 1'b0;
        if (grant_port == 2'd0) begin
            eff_rooms = admit_rooms & r_active[3:1];
            unique case (eff_rooms)
                3'b001: begin
                    eff_list = (r_pending[1] == 10'd0) ? 3'd1 : SHARED;
                    eff_keep = 1'b1;
                end
                3'b010: begin
                    eff_list = (r_pending[2] == 10'd0) ? 3'd2 : SHARED;
                    eff_keep = 1'b1;
                end
                3'b100: begin
                    eff_list = (r_pending[3] == 10'd0) ? 3'd3 : SHARED;
                    eff_keep = 1'b1;
                end
                3'b000: begin
                    eff_list = SHARED;
                    eff_keep = 1'b0;
                end
                default: begin
                    eff_list = SHARED;
                    eff_keep = 1'b1;
                end
            endcase
        end else begin
            eff_list = 3'd0;
            eff_keep = r_active[0];
            unique case (grant_port)
                2'd1: eff_rooms = 3'b001;
                2'd2: eff_rooms = 3'b010;
                default: eff_rooms = 3'b100;
            endcase
        end
    end

    assign admit_first = w_spare1[op_port];
    assign pick_frame  = l_busy[{1'b0, op_port}] ? l_head[{1'b0, op_port}] : r_pointer_of(op_port);

    // GRANT
    logic       walk_ready;
    logic [3:0] shared_waiting;

    always_comb begin
        shared_waiting[0] = 1'b0;
        for (int r = 1; r < 4; r++) begin
            shared_waiting[r] = r_active[r] & ~r_at_end[r];
        end
    end

    always_comb begin
        walk_ready = l_busy[4] & ~(l_head[4] == l_tail[4] & ~l_tail_closed[4]);
        for (int r = 1; r < 4; r++) begin
            if (!r_at_end[r] && r_pointer[r] == l_head[4]) begin
                walk_ready = 1'b0;
            end
        end
    end

    always_comb begin
        grant_valid = 1'b0;
        grant_op    = OP_NONE;
        grant_port  = 2'd0;
        for (int p = 3; p >= 0; p--) begin
            if (!w_spare2_valid[p]) begin
                grant_valid = 1'b1;
                grant_op    = OP_REFILL;
                grant_port  = 2'(p);
            end
        end
        if (!grant_valid) begin
            for (int p = 3; p >= 0; p--) begin
                if (w_end_pending[p]) begin
                    grant_valid = 1'b1;
                    grant_op    = OP_END;
                    grant_port  = 2'(p);
                end
            end
        end
        if (!grant_valid) begin
            for (int p = 3; p >= 0; p--) begin
                if (admit_req[p] && !admit_ack[p] && !w_open[p] && !w_end_pending[p]) begin
                    grant_valid = 1'b1;
                    grant_op    = OP_ADMIT;
                    grant_port  = 2'(p);
                end
            end
        end
        if (!grant_valid) begin
            for (int r = 3; r >= 0; r--) begin
                if (link_req[r] && !link_ack[r]) begin
                    grant_valid = 1'b1;
                    grant_op    = OP_LINK;
                    grant_port  = 2'(r);
                end
            end
        end
        if (!grant_valid) begin
            for (int r = 3; r >= 0; r--) begin
                if (r_state[r] == R_FINISH) begin
                    grant_valid = 1'b1;
                    grant_op    = OP_FINISH;
                    grant_port  = 2'(r);
                end
            end
        end
        // A reader whose enable bit changed gets no pick until it has taken
        // the bit, which it does only in an idle cycle without its pick.
        if (!grant_valid) begin
            for (int r = 3; r >= 0; r--) begin
                if (r_state[r] == R_IDLE && (l_busy[r] || shared_waiting[r])
                        && r_active[r] == enable[r]) begin
                    grant_valid = 1'b1;
                    grant_op    = OP_PICK;
                    grant_port  = 2'(r);
                end
            end
        end
        if (!grant_valid && walk_ready) begin
            grant_valid = 1'b1;
            grant_op    = OP_WALK;
            grant_port  = 2'd0;
        end
        if (op != OP_NONE || !ready) begin
            grant_valid = 1'b0;
        end
    end

    // STEPS
    // Reads are issued in one step and their data is used two steps later.
    always_comb begin
        link_en           = 1'b0;
        link_we           = 1'b0;
        link_addr         = 9'd0;
        link_wdata        = 16'd0;
        desc_en           = 1'b0;
        desc_we           = 1'b0;
        desc_addr         = 9'd0;
        desc_wdata        = 16'd0;
        op_done           = 1'b0;
        admit_decided     = 1'b0;
        admit_accept      = 1'b0;
        admit_list        = op_list;
        admit_field       = op_rooms;
        cmd_admit         = 4'd0;
        cmd_succ          = 4'd0;
        cmd_refill        = 4'd0;
        cmd_end           = 4'd0;
        cmd_pop           = 1'b0;
        cmd_push          = 1'b0;
        push_first        = op_frame;
        push_last         = op_last;
        push_count        = op_count;
        cmd_head_next     = 1'b0;
        cmd_list_empty    = 1'b0;
        cmd_pointer       = 3'd0;
        cmd_at_end        = 3'd0;
        cmd_pending_dec   = 3'd0;
        cmd_reader_idle   = 4'd0;
        cmd_reader_finish = 4'd0;
        cmd_start_stored  = 4'd0;
        cmd_follow        = 4'd0;
        cmd_link_ack      = 4'd0;
        follow_source     = 2'd0;

        unique case (op)
            OP_REFILL: begin
                if (step == 3'd0) begin
                    link_en   = 1'b1;
                    link_addr = f_head;
                end else if (step == 3'd2) begin
                    link_en    = 1'b1;
                    link_we    = 1'b1;
                    link_addr  = w_spare1[op_port];
                    link_wdata = {6'd0, 1'b0, op_popped};
                    cmd_pop    = 1'b1;
                    cmd_refill[op_port] = 1'b1;
                    op_done    = 1'b1;
                end
            end

            OP_END: begin
                if (step == 3'd0) begin
                    link_en    = 1'b1;
                    link_we    = 1'b1;
                    link_addr  = w_cur[op_port];
                    link_wdata = {w_count[op_port][5:0], 1'b1,
                                  w_succ_valid[op_port] ? w_succ[op_port] : 9'd0};
                    desc_en    = 1'b1;
                    desc_we    = 1'b1;
                    desc_addr  = w_first[op_port];
                    desc_wdata = {1'b0, w_count[op_port][6], w_error[op_port], 1'b1,
                                  w_field[op_port], w_cur[op_port]};
                    cmd_end[op_port] = 1'b1;
                    op_done    = (op_count == 6'd1);
                end else begin
                    // cell count of the frame in its first cell
                    link_en    = 1'b1;
                    link_we    = 1'b1;
                    link_addr  = w_first[op_port];
                    link_wdata = {op_count, 1'b0, w_second[op_port]};
                    op_done    = 1'b1;
                end
            end

            OP_ADMIT: begin
                // decided in step 0, carried out in step 1
                admit_decided = step == 3'd1;
                admit_accept  = admit_decided & op_accept;
                op_done       = admit_decided;
                if (admit_accept) begin
                    cmd_admit[op_port] = 1'b1;
                    desc_en    = 1'b1;
                    desc_we    = 1'b1;
                    desc_addr  = admit_first;
                    desc_wdata = {4'd0, op_rooms, 9'd0};
                    if (l_busy[op_list] && l_tail_closed[op_list]) begin
                        link_en    = 1'b1;
                        link_we    = 1'b1;
                        link_addr  = l_tail_last[op_list];
                        link_wdata = {l_tail_count[op_list], 1'b1, admit_first};
                    end else if (l_busy[op_list]) begin
                        cmd_succ[l_tail_writer[op_list]] = 1'b1;
                    end
                end
            end

            OP_LINK: begin
                if (step == 3'd0) begin
                    link_en   = 1'b1;
                    link_addr = link_cell[op_port];
                end else if (step == 3'd2) begin
                    cmd_link_ack[op_port] = 1'b1;
                    op_done = 1'b1;
                end
            end

            OP_PICK: begin
                if (step == 3'd0) begin
                    desc_en   = 1'b1;
                    desc_addr = pick_frame;
                end else if (step == 3'd2) begin
                    if (op_named == 1'b0 && op_list == SHARED
                            && (desc_field & room_bit(op_port)) == 3'd0) begin
                        // not for this room: step over it without the pending count
                        if (op_frame == l_tail[4]) begin
                            cmd_at_end[op_port] = 1'b1;
                            cmd_reader_idle[op_port] = 1'b1;
                            op_done = 1'b1;
                        end else begin
                            link_en   = 1'b1;
                            link_addr = desc_last;
                        end
                    end else if (desc_complete && desc_error) begin
                        cmd_reader_finish[op_port] = 1'b1;
                        op_done = 1'b1;
                    end else if (desc_complete) begin
                        cmd_start_stored[op_port] = 1'b1;
                        op_done = 1'b1;
                    end else begin
                        cmd_follow[op_port] = 1'b1;
                        follow_source = (op_port == 2'd0) ? room_index(desc_field) : 2'd0;
                        op_done = 1'b1;
                    end
                end else if (step == 3'd4) begin
                    cmd_pointer[op_port] = 1'b1;
                    cmd_reader_idle[op_port] = 1'b1;
                    op_done = 1'b1;
                end
            end

            OP_FINISH, OP_WALK: begin
                if (op_list == SHARED && op != OP_WALK) begin
                    // room passes a shared frame
                    if (step == 3'd0) begin
                        desc_en   = 1'b1;
                        desc_addr = op_frame;
                    end else if (step == 3'd2) begin
                        if (op_frame == l_tail[4]) begin
                            cmd_at_end[op_port] = 1'b1;
                            cmd_pending_dec[op_port] = 1'b1;
                            cmd_reader_idle[op_port] = 1'b1;
                            op_done = 1'b1;
                        end else begin
                            link_en   = 1'b1;
                            link_addr = desc_last;
                        end
                    end else if (step == 3'd4) begin
                        cmd_pointer[op_port] = 1'b1;
                        cmd_pending_dec[op_port] = 1'b1;
                        cmd_reader_idle[op_port] = 1'b1;
                        op_done = 1'b1;
                    end
                end else begin
                    // head frame of a list returns to the free list
                    if (step == 3'd0) begin
                        desc_en   = 1'b1;
                        desc_addr = op_frame;
                    end else if (step == 3'd2) begin
                        if (desc_last != op_frame) begin
                            link_en   = 1'b1;
                            link_addr = op_frame;
                        end
                    end else if (step == 3'd3) begin
                        if (op_frame != l_tail[op_list]) begin
                            link_en   = 1'b1;
                            link_addr = op_last;
                        end
                    end else if (step == 3'd5) begin
                        if (f_count != 10'd0) begin
                            link_en    = 1'b1;
                            link_we    = 1'b1;
                            link_addr  = f_tail;
                            link_wdata = {7'd0, op_frame};
                        end
                        cmd_push = 1'b1;
                        if (op_frame == l_tail[op_list]) begin
                            cmd_list_empty = 1'b1;
                        end else begin
                            cmd_head_next = 1'b1;
                        end
                        if (op == OP_FINISH) begin
                            cmd_reader_idle[op_port] = 1'b1;
                        end
                        op_done = 1'b1;
                    end
                end
            end

            default: begin
            end
        endcase

        // free list build
        if (!ready) begin
            link_en    = 1'b1;
            link_we    = 1'b1;
            link_addr  = init_count[8:0];
            link_wdata = {7'd0, init_count[8:0] + 9'd1};
        end
    end

    // ================================================================
    // ENGINE STATE
    // ================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op      <= OP_NONE;
            op_port <= 2'd0;
            step    <= 3'd0;
            op_list <= 3'd0;
        end else if (grant_valid) begin
            op      <= grant_op;
            op_port <= grant_port;
            step    <= 3'd0;
            if (grant_op == OP_WALK) begin
                op_list <= SHARED;
            end else if (grant_op == OP_ADMIT) begin
                op_list <= eff_list;
            end else if (grant_op == OP_END) begin
                op_list <= w_list[grant_port];
            end else if (grant_op == OP_FINISH) begin
                op_list <= r_shared[grant_port] ? SHARED : {1'b0, grant_port};
            end else if (grant_op == OP_PICK) begin
                op_list <= l_busy[{1'b0, grant_port}] ? {1'b0, grant_port} : SHARED;
            end
        end else if (op_done) begin
            op   <= OP_NONE;
            step <= 3'd0;
        end else if (op != OP_NONE) begin
            step <= step + 3'd1;
        end
    end

    // operation data
    always_ff @(posedge clk) begin
        if (grant_valid) begin
            op_named <= 1'b0;
            op_rooms <= eff_rooms;
            op_keep  <= eff_keep;
            op_count <= w_cells[grant_port];
            if (grant_op == OP_WALK) begin
                op_frame <= l_head[4];
            end else if (grant_op == OP_FINISH) begin
                op_frame <= r_frame[grant_port];
                op_named <= 1'b1;
            end
        end
        if (op == OP_ADMIT && step == 3'd0) begin
            op_accept <= op_keep & l_room[op_list] & unreserved_ok;
        end
        if (op == OP_PICK && step == 3'd0) begin
            op_frame <= pick_frame;
        end
        if (op == OP_REFILL && step == 3'd0) begin
            op_popped <= f_head;
        end
        if ((op == OP_FINISH || op == OP_WALK) && step == 3'd2) begin
            op_last <= desc_last;
        end
        if ((op == OP_FINISH || op == OP_WALK) && step == 3'd4) begin
            op_count <= (op_last != op_frame) ? rd_count : 6'd1;
        end
    end

    // ================================================================
    // FREE LIST AND RESERVATION
    // ================================================================

    // change of a list's cells and of the unreserved count: a reservation at
    // admission, its unused part at the frame end, a frame's cells when freed
    logic [9:0] cells_delta;

    always_comb begin
        if (op == OP_ADMIT) begin
            cells_delta = RESERVE;
        end else if (op == OP_END) begin
            cells_delta = {4'd0, op_count} - RESERVE;
        end else begin
            cells_delta = 10'd0 - {4'd0, op_count};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 10'd0;
            ready      <= 1'b0;
            f_head     <= 9'd0;
            f_tail     <= 9'd0;
            f_count    <= 10'd0;
            unreserved <= 10'd0;
        end else if (!ready) begin
            init_count <= init_count + 10'd1;
            if (init_count == 10'd511) begin
                ready      <= 1'b1;
                f_head     <= 9'd8;
                f_tail     <= 9'd511;
                f_count    <= 10'd504;
                unreserved <= 10'd504;
            end
        end else begin
            if (cmd_pop) begin
                f_head  <= rd_next;
                f_count <= f_count - 10'd1;
            end
            if (cmd_push) begin
                if (f_count == 10'd0) begin
                    f_head <= push_first;
                end
                f_tail  <= push_last;
                f_count <= f_count + {4'd0, push_count};
            end
            if (admit_accept || |cmd_end || cmd_push) begin
                unreserved <= unreserved - cells_delta;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unreserved_ok <= 1'b0;
        end else begin
            unreserved_ok <= unreserved >= RESERVE;
        end
    end

    // cells held by no frame: the free list and the writers' spares
    always_comb begin
        free_cells = f_count + 10'd4;
        for (int p = 0; p < 4; p++) begin
            free_cells = free_cells + {9'd0, w_spare2_valid[p]};
        end
        if (!ready) begin
            free_cells = 10'd0;
        end
    end

    // ================================================================
    // LISTS
    // ================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l_busy        <= 5'd0;
            l_head        <= '0;
            l_tail        <= '0;
            l_tail_closed <= 5'd0;
            l_tail_last   <= '0;
            l_tail_count  <= '0;
            l_tail_writer <= '0;
            l_cells       <= '0;
        end else begin
            // append at admission
            if (admit_accept) begin
                if (!l_busy[op_list]) begin
                    l_head[op_list] <= admit_first;
                end
                l_busy[op_list]        <= 1'b1;
                l_tail[op_list]        <= admit_first;
                l_tail_closed[op_list] <= 1'b0;
                l_tail_writer[op_list] <= op_port;
            end

            // frame end closes the tail
            if (|cmd_end) begin
                if (l_tail[op_list] == w_first[op_port] && !l_tail_closed[op_list]) begin
                    l_tail_closed[op_list] <= 1'b1;
                    l_tail_last[op_list]   <= w_cur[op_port];
                    l_tail_count[op_list]  <= w_count[op_port][5:0];
                end
            end

            // head frame freed
            if (cmd_head_next) begin
                l_head[op_list] <= rd_next;
            end
            if (cmd_list_empty) begin
                l_busy[op_list] <= 1'b0;
            end

            if (admit_accept || |cmd_end || cmd_push) begin
                l_cells[op_list] <= l_cells[op_list] + cells_delta;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l_room <= 5'd0;
        end else begin
            for (int l = 0; l < 4; l++) begin
                l_room[l] <= ({1'b0, l_cells[l]} + {1'b0, RESERVE}) <= {1'b0, qlimit[l]};
            end
            l_room[4] <= ({1'b0, l_cells[4]} + {1'b0, RESERVE}) <= {1'b0, mcast_limit};
        end
    end

    // ================================================================
    // WRITERS
    // ================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_cur          <= '0;
            w_spare1       <= '0;
            w_spare2       <= '0;
            w_spare2_valid <= 4'hf;
            w_first        <= '0;
            w_second       <= '0;
            w_cells        <= '0;
            w_list         <= '0;
            w_field        <= '0;
            w_succ         <= '0;
            w_succ_valid   <= 4'd0;
            w_open         <= 4'd0;
            w_end_pending  <= 4'd0;
            w_words        <= '0;
            w_bank         <= '0;
            w_ended        <= 4'd0;
            w_error        <= 4'd0;
            w_count        <= '0;
        end else if (!ready) begin
            for (int p = 0; p < 4; p++) begin
                w_spare1[p] <= 9'(2 * p);
                w_spare2[p] <= 9'(2 * p + 1);
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                // admission takes spare1 as the first cell
                if (cmd_admit[p]) begin
                    w_cur[p]          <= w_spare1[p];
                    w_first[p]        <= w_spare1[p];
                    w_second[p]       <= w_spare2[p];
                    w_spare1[p]       <= w_spare2[p];
                    w_spare2_valid[p] <= 1'b0;
                    w_cells[p]        <= 6'd1;
                    w_list[p]         <= admit_list;
                    w_field[p]        <= admit_field;
                    w_succ_valid[p]   <= 1'b0;
                    w_open[p]         <= 1'b1;
                    w_words[p]        <= 8'd0;
                    w_bank[p]         <= 4'd0;
                    w_ended[p]        <= 1'b0;
                    w_error[p]        <= 1'b0;
                end

                // word and end reports
                if (word_done[p]) begin
                    w_words[p] <= words_next[p];
                    w_bank[p]  <= (w_bank[p] == LAST_BANK) ? 4'd0 : w_bank[p] + 4'd1;
                    if (w_bank[p] == 4'd0 && w_words[p] != 8'd0) begin
                        w_cur[p]          <= w_spare1[p];
                        w_spare1[p]       <= w_spare2[p];
                        w_spare2_valid[p] <= 1'b0;
                        w_cells[p]        <= w_cells[p] + 6'd1;
                    end
                end
                if (frame_end[p]) begin
                    w_ended[p]       <= 1'b1;
                    w_error[p]       <= end_error[p];
                    w_end_pending[p] <= 1'b1;
                    if (word_done[p]) begin
                        w_count[p] <= {w_bank[p], end_bytes[p]};
                    end else if (w_bank[p] == 4'd0) begin
                        w_count[p] <= {LAST_BANK, 3'd7};
                    end else begin
                        w_count[p] <= {w_bank[p] - 4'd1, 3'd7};
                    end
                end

                if (cmd_refill[p]) begin
                    w_spare2[p]       <= op_popped;
                    w_spare2_valid[p] <= 1'b1;
                end
                if (cmd_succ[p] && p != 0) begin
                    w_succ[p]       <= admit_first;
                    w_succ_valid[p] <= 1'b1;
                end
                if (cmd_end[p]) begin
                    w_open[p]        <= 1'b0;
                    w_end_pending[p] <= 1'b0;
                    w_succ_valid[p]  <= 1'b0;
                end
            end
        end
    end

    // ================================================================
    // READERS
    // ================================================================

    logic [3:0][7:0] threshold_eff;
    logic [3:0]      take_enable;

    // A room takes its enable between frames, in an idle engine cycle that
    // grants no admission and no pick for it, so that an admission decides and
    // appends with one view of the rooms.
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            take_enable[r] = r_state[r] == R_IDLE & op == OP_NONE & ready
                           & ~(grant_valid & grant_op == OP_ADMIT)
                           & ~(grant_valid & grant_op == OP_PICK & grant_port == 2'(r));
        end
    end
    logic [3:0]      follow_start;
    logic [3:0]      follow_drop;
    logic [3:0]      follow_hold;
    logic [3:0]      follow_cut;
    logic [3:0]      follow_refuse;
    logic [3:0]      port_holds;
    logic [3:0]      rate_ok;

    // At the threshold the egress holds tx_rate and, in the same cycle,
    // compares it, so the rate compared is the one its port then sends the
    // frame at. The port holds tx_rate if it held the value of the cycle
    // before and tx_rate has not changed since.
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            threshold_eff[r] = (threshold[r] < MIN_THRESHOLD) ? MIN_THRESHOLD : threshold[r];
            port_holds[r]    = r_settled[r] & (tx_rate[r] == r_rate_seen[r]);
            rate_ok[r]       = port_holds[r] & (tx_rate[r] <= in_rate_of(r_source[r]));
            follow_drop[r]   = r_state[r] == R_WAIT & avail_final[r] & final_error[r];
            follow_hold[r]   = r_state[r] == R_WAIT & ~avail_final[r] & ~r_refused[r]
                             & (avail[r] >= threshold_eff[r]);
            follow_cut[r]    = follow_hold[r] & rate_ok[r];
            follow_refuse[r] = follow_hold[r] & ~rate_ok[r];
            follow_start[r]  = r_state[r] == R_WAIT & ~follow_drop[r]
                             & (avail_final[r] | follow_cut[r]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_state         <= {4{R_IDLE}};
            r_frame         <= '0;
            r_shared        <= 4'd0;
            r_source        <= '0;
            r_settled       <= 4'd0;
            r_rate_seen     <= '0;
            r_refused       <= 4'd0;
            r_following     <= 4'd0;
            r_active        <= 4'd0;
            avail           <= '0;
            avail_final     <= 4'd0;
            final_error     <= 4'd0;
            final_bytes     <= '0;
            start           <= 4'd0;
            start_cut       <= 4'd0;
            start_count_msb <= 4'd0;
        end else begin
            start <= 4'd0;
            for (int r = 0; r < 4; r++) begin
                // pick and finish
                if (grant_valid && grant_op == OP_PICK && grant_port == 2'(r)) begin
                    r_state[r] <= R_PICK;
                end
                if (cmd_reader_idle[r]) begin
                    r_state[r] <= R_IDLE;
                end
                if (cmd_reader_finish[r]) begin
                    r_state[r]  <= R_FINISH;
                    r_frame[r]  <= op_frame;
                    r_shared[r] <= op_list == SHARED;
                end
                if (cmd_start_stored[r]) begin
                    r_state[r]         <= R_SEND;
                    r_frame[r]         <= op_frame;
                    r_shared[r]        <= op_list == SHARED;
                    r_following[r]     <= 1'b0;
                    start[r]           <= 1'b1;
                    r_source[r]        <= (r == 0) ? room_index(desc_field) : 2'd0;
                    start_cut[r]       <= 1'b0;
                    start_count_msb[r] <= desc_count_msb;
                end
                if (cmd_follow[r]) begin
                    r_state[r]         <= R_WAIT;
                    r_frame[r]         <= op_frame;
                    r_shared[r]        <= op_list == SHARED;
                    r_source[r]        <= follow_source;
                    r_refused[r]       <= 1'b0;
                    r_following[r]     <= 1'b1;
                    start_count_msb[r] <= 1'b0;
                    avail[r]           <= words_next[follow_source];
                    avail_final[r]     <= ended_next[follow_source];
                    final_error[r]     <= error_next[follow_source];
                    final_bytes[r]     <= bytes_next[follow_source];
                end

                // followers copy their writer until its end is seen
                if (r_following[r] && !avail_final[r] && !cmd_follow[r]) begin
                    avail[r]       <= words_next[r_source[r]];
                    avail_final[r] <= ended_next[r_source[r]];
                    final_error[r] <= error_next[r_source[r]];
                    final_bytes[r] <= bytes_next[r_source[r]];
                end

                // rate rule for a cut-through start
                r_settled[r]   <= rate_settled[r];
                r_rate_seen[r] <= tx_rate[r];
                if (follow_refuse[r]) begin
                    r_refused[r] <= 1'b1;
                end

                // waiting frame starts, or is dropped after an error end
                if (follow_drop[r]) begin
                    r_state[r] <= R_FINISH;
                end
                if (follow_start[r]) begin
                    r_state[r]      <= R_SEND;
                    start[r]        <= 1'b1;
                    start_cut[r]    <= ~avail_final[r];
                end
                if (r_state[r] == R_SEND && done[r]) begin
                    r_state[r]     <= R_FINISH;
                    r_following[r] <= 1'b0;
                end

                if (take_enable[r]) begin
                    r_active[r] <= enable[r];
                end
            end
        end
    end

    // TRANSMIT RATES
    // The port sends at tx_rate or lower. The rate is held from the cut-through
    // decision until the unpacker has sent the frame, by which time the port
    // has started it, so the pins never see a rate above the one compared.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < 4; e++) begin
                tx_rate[e] <= (e == 0) ? 5'd16 : 5'd4;
            end
        end else begin
            for (int e = 0; e < 4; e++) begin
                if (!follow_hold[e] && !(r_state[e] == R_SEND && start_cut[e])) begin
                    tx_rate[e] <= tx_rate_of(2'(e));
                end
            end
        end
    end

    // shared list position of each room
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_pointer      <= '0;
            r_at_end       <= 3'b111;
            r_pending      <= '0;
        end else begin
            for (int r = 1; r < 4; r++) begin
                if (admit_accept && op_list == SHARED) begin
                    if (op_rooms[r-1]) begin
                        r_pending[r] <= r_pending[r] + 10'd1;
                    end
                    if (r_active[r] && r_at_end[r]) begin
                        r_pointer[r] <= admit_first;
                        r_at_end[r]  <= 1'b0;
                    end
                end
                if (cmd_pointer[r]) begin
                    r_pointer[r] <= rd_next;
                end
                if (cmd_at_end[r]) begin
                    r_at_end[r] <= 1'b1;
                end
                if (cmd_pending_dec[r]) begin
                    r_pending[r] <= r_pending[r] - 10'd1;
                end
                if (take_enable[r] && r_active[r] && !enable[r]) begin
                    r_at_end[r]  <= 1'b1;
                    r_pending[r] <= 10'd0;
                end
            end
        end
    end

    // ================================================================
    // OUTPUTS TO PACKERS AND UNPACKERS
    // ================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            admit_ack  <= 4'd0;
            admit_ok   <= 4'd0;
            link_ack   <= 4'd0;
            rx_stored  <= 4'd0;
            rx_dropped <= 4'd0;
        end else begin
            admit_ack  <= 4'd0;
            admit_ok   <= 4'd0;
            link_ack   <= cmd_link_ack;
            rx_stored  <= 4'd0;
            rx_dropped <= 4'd0;
            for (int p = 0; p < 4; p++) begin
                // no frame is admitted before the free list is built
                if (!ready && admit_req[p] && !admit_ack[p]) begin
                    admit_ack[p]  <= 1'b1;
                    rx_dropped[p] <= 1'b1;
                end
                if (admit_decided && op_port == 2'(p)) begin
                    admit_ack[p]  <= 1'b1;
                    admit_ok[p]   <= admit_accept;
                    rx_dropped[p] <= ~admit_accept;
                end
                if (cmd_end[p]) begin
                    rx_stored[p]  <= ~w_error[p];
                    rx_dropped[p] <= w_error[p];
                end
            end
        end
    end

    // The link RAM's read register holds the answer through the acknowledge
    // cycle, because the engine spends that cycle granting its next operation.
    assign link_next  = rd_next;
    assign link_last  = rd_last;
    assign link_count = rd_count;

    // a frame start carries the frame, its ingress and how its end is found
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            start_cell[r]    = r_frame[r];
            start_follow[r]  = r_following[r];
            start_ingress[r] = 4'b0001;
        end
        start_ingress[0] = 4'b0001 << r_source[0];
    end

    // ================================================================
    // RAMS
    // ================================================================

    sram_512x16 u_link_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (link_en),
        .write      (link_we),
        .addr       (link_addr),
        .wdata      (link_wdata),
        .rdata      (link_rdata),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_cmp   (bist_cmp),
        .bist_exp   (bist_exp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[0])
    );

    sram_512x16 u_desc_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (desc_en),
        .write      (desc_we),
        .addr       (desc_addr),
        .wdata      (desc_wdata),
        .rdata      (desc_rdata),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_cmp   (bist_cmp),
        .bist_exp   (bist_exp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[1])
    );

endmodule
