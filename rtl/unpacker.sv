// Unpacker: reads a frame's words through the crossbar and sends them as a transmit byte stream.
module unpacker #(
    parameter int NUM_BANKS = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // QUEUE MANAGER
    input  logic        start,
    input  logic [8:0]  start_cell,
    input  logic [3:0]  start_ingress,
    input  logic        start_follow,
    input  logic        start_cut,
    input  logic        start_count_msb,
    input  logic [7:0]  avail,
    input  logic        avail_final,
    input  logic        final_error,
    input  logic [2:0]  final_bytes,
    output logic        link_req,
    output logic [8:0]  link_cell,
    input  logic        link_ack,
    input  logic [8:0]  link_next,
    input  logic        link_last,
    input  logic [5:0]  link_count,
    output logic        done,

    // CROSSBAR READER PORT
    output logic        rd_req,
    output logic [3:0]  rd_bank,
    output logic [8:0]  rd_addr,
    input  logic        rd_gnt,
    input  logic        rd_rvalid,
    input  logic [63:0] rd_rdata,

    // TRANSMIT STREAM
    output logic        out_valid,
    input  logic        out_ready,
    output logic [1:0]  out_kind,
    output logic [7:0]  out_data,
    output logic [3:0]  out_port,

    // COUNTER EVENTS
    output logic        tx_good,
    output logic        tx_error
);

    localparam logic [3:0] LAST_BANK = 4'(NUM_BANKS - 1);
    localparam logic [7:0] CELL_WORDS = 8'(NUM_BANKS);
    localparam logic [4:0] MAX_AGE   = 5'd8;    // cycles 0 to 8 from the packer's write

    localparam logic [1:0] KIND_DATA  = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_END   = 2'd2;
    localparam logic [1:0] KIND_ERROR = 2'd3;

    // FRAME
    logic       busy;
    logic       follow;        // end from the queue manager's word count, else from the links
    logic       cut;
    logic       count_msb;
    logic [7:0] timed_from;    // first word that became readable after the start
    logic       first_out;     // next byte out is the frame's first
    logic [3:0] ingress_port;

    // LINK QUEUE: link of the read cell, then of the cell after it
    logic [1:0]      q_count;
    logic [1:0][8:0] q_next;
    logic [1:0]      q_last;
    logic [1:0][5:0] q_cnt;
    logic [8:0]      fetch_cell;
    logic [7:0]      fetch_word;   // first word of the cell to fetch
    logic            fetch_done;

    // READ SIDE
    logic [8:0] read_cell;
    logic [3:0] read_bank;
    logic [7:0] read_index;
    logic       boundary;      // the read cell is used up and its link has not come
    logic       reads_done;
    logic [4:0] next_age;
    logic [4:0] req_age;
    logic       req_timed;
    logic [7:0] req_index;
    logic       req_last;
    logic [2:0] req_bytes;

    // WORD BUFFER: taken at the request grant, filled two cycles later
    logic        b_used;
    logic        b_full;
    logic [63:0] b_data;
    logic [7:0]  b_index;
    logic        b_last;
    logic [2:0]  b_bytes;
    logic        b_timed;
    logic [4:0]  b_age;
    logic        b_alloc;
    logic [2:0]  byte_pos;
    logic [63:0] head_word;    // b_data, with byte 0 from the read bus in the return cycle

    // ================================================================
    // LINKS
    // ================================================================

    logic       fetch_allowed;
    logic       q_pop;
    logic [6:0] q0_count;
    logic [3:0] q0_last_bank;

    assign q0_count     = {count_msb, q_cnt[0]};
    assign q0_last_bank = q0_count[6:3];

    // a following reader fetches a cell's link only once the cell has a word in it
    assign fetch_allowed = busy & ~fetch_done & ~link_req & (q_count != 2'd2)
                         & (~follow | fetch_word < avail);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_req   <= 1'b0;
            link_cell  <= 9'd0;
            q_count    <= 2'd0;
            fetch_cell <= 9'd0;
            fetch_word <= 8'd0;
            fetch_done <= 1'b0;
        end else if (start) begin
            q_count    <= 2'd0;
            fetch_cell <= start_cell;
            fetch_word <= 8'd0;
            fetch_done <= 1'b0;
        end else begin
            if (link_ack) begin
                link_req   <= 1'b0;
                fetch_cell <= link_next;
                fetch_word <= fetch_word + CELL_WORDS;
                if (!follow && link_last) begin
                    fetch_done <= 1'b1;
                end
            end else if (fetch_allowed) begin
                link_req  <= 1'b1;
                link_cell <= fetch_cell;
            end
            if (follow && avail_final && fetch_word >= avail && !link_req) begin
                fetch_done <= 1'b1;
            end

            unique case ({link_ack, q_pop})
                2'b10: q_count <= q_count + 2'd1;
                2'b01: q_count <= q_count - 2'd1;
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (q_pop) begin
            q_next[0] <= q_next[1];
            q_last[0] <= q_last[1];
            q_cnt[0]  <= q_cnt[1];
        end
        if (link_ack) begin
            if (q_count == 2'd0 || (q_count == 2'd1 && q_pop)) begin
                q_next[0] <= link_next;
                q_last[0] <= link_last;
                q_cnt[0]  <= link_count;
            end else begin
                q_next[1] <= link_next;
                q_last[1] <= link_last;
                q_cnt[1]  <= link_count;
            end
        end
    end

    // ================================================================
    // READS
    // ================================================================

    logic readable;
    logic space;
    logic issue;
    logic issue_last;
    logic at_bank_end;
    logic issue_blocked;

    always_comb begin
        if (follow) begin
            readable = read_index < avail;
        end else begin
            readable = q_count != 2'd0 & (~q_last[0] | read_bank <= q0_last_bank);
        end
    end

    // one word in flight or buffered at a time
    assign space       = ~b_used & ~rd_req;
    assign issue       = busy & ~reads_done & ~boundary & readable & space;
    assign issue_last  = ~follow & q_last[0] & (read_bank == q0_last_bank);
    assign at_bank_end = read_bank == LAST_BANK;
    assign q_pop       = busy & ((issue & at_bank_end & ~issue_last & q_count != 2'd0)
                               | (boundary & q_count != 2'd0));
    assign issue_blocked = ~space;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_cell  <= 9'd0;
            read_bank  <= 4'd0;
            read_index <= 8'd0;
            boundary   <= 1'b0;
            reads_done <= 1'b0;
            rd_req     <= 1'b0;
            rd_bank    <= 4'd0;
            rd_addr    <= 9'd0;
        end else if (start) begin
            read_cell  <= start_cell;
            read_bank  <= 4'd0;
            read_index <= 8'd0;
            boundary   <= 1'b0;
            reads_done <= 1'b0;
        end else begin
            if (rd_gnt) begin
                rd_req <= 1'b0;
            end
            if (issue) begin
                rd_req     <= 1'b1;
                rd_addr    <= read_cell;
                rd_bank    <= read_bank;
                read_index <= read_index + 8'd1;
                if (issue_last) begin
                    reads_done <= 1'b1;
                end else if (at_bank_end) begin
                    read_bank <= 4'd0;
                    if (q_count != 2'd0) begin
                        read_cell <= q_next[0];
                    end else begin
                        boundary <= 1'b1;
                    end
                end else begin
                    read_bank <= read_bank + 4'd1;
                end
            end
            if (boundary && q_count != 2'd0) begin
                read_cell <= q_next[0];
                boundary  <= 1'b0;
            end
            if (busy && follow && avail_final && read_index == avail) begin
                reads_done <= 1'b1;
            end
        end
    end

    // request details that travel with the word
    always_ff @(posedge clk) begin
        if (issue) begin
            req_index <= read_index;
            req_last  <= issue_last;
            req_bytes <= issue_last ? q0_count[2:0] : 3'd7;
        end
    end

    // ================================================================
    // WORD BUFFER
    // ================================================================

    logic       take_byte;
    logic       head_last;
    logic [2:0] head_bytes;
    logic       word_end;      // last byte of the buffered word goes out
    logic       end_due;
    logic       sending_end;

    assign b_alloc = rd_req & rd_gnt;

    always_comb begin
        if (follow) begin
            head_last  = avail_final & (b_index + 8'd1 == avail);
            head_bytes = head_last ? final_bytes : 3'd7;
        end else begin
            head_last  = b_last;
            head_bytes = b_bytes;
        end
    end

    assign end_due     = busy & reads_done & ~b_used & ~rd_req & ~link_req & (~follow | avail_final);
    assign sending_end = end_due;
    assign take_byte   = out_valid & out_ready & ~sending_end;
    assign word_end    = take_byte & (byte_pos == head_bytes);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_used   <= 1'b0;
            b_full   <= 1'b0;
            byte_pos <= 3'd0;
        end else if (start) begin
            byte_pos <= 3'd0;
        end else begin
            if (b_alloc) begin
                b_used <= 1'b1;
            end
            if (rd_rvalid) begin
                b_full <= 1'b1;
            end
            if (take_byte) begin
                byte_pos <= word_end ? 3'd0 : byte_pos + 3'd1;
            end

            // A one-byte last word can end in its return cycle, so the
            // clear must override the fill.
            if (word_end) begin
                b_used <= 1'b0;
                b_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (b_alloc) begin
            b_index <= req_index;
            b_last  <= req_last;
            b_bytes <= req_bytes;
        end
        if (rd_rvalid) begin
            b_data <= rd_rdata;
        end
    end

    // ================================================================
    // OUTPUT
    // ================================================================

    // The word's first byte is offered in the cycle in which it returns,
    // which saves a cycle per word. Only byte lane 0 is bypassed, because
    // byte_pos is always 0 in that cycle. The lane follows the buffer's
    // state rather than the late read strobe: a read returns only into an
    // empty buffer (asserted below), and with the buffer empty and no read
    // returning the byte is not offered (out_valid low, or the end marker
    // with data 0).
    assign head_word = {b_data[63:8], b_full ? b_data[7:0] : rd_rdata[7:0]};

    always_comb begin
        out_valid = busy & (b_full | rd_rvalid | end_due);
        out_port  = ingress_port;
        if (sending_end) begin
            out_kind = (follow & final_error) ? KIND_ERROR : KIND_END;
            out_data = 8'd0;
        end else begin
            out_kind = first_out ? KIND_START : KIND_DATA;
            out_data = head_word[8*byte_pos +: 8];
        end
    end

    // bypass only into an empty buffer
    always_ff @(posedge clk) begin
        if (rd_rvalid) begin
            assert (!b_full);
            assert (byte_pos == 3'd0);
            assert (!sending_end);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            follow       <= 1'b0;
            cut          <= 1'b0;
            count_msb    <= 1'b0;
            ingress_port <= 4'd0;
            first_out    <= 1'b0;
            timed_from   <= 8'd0;
            done         <= 1'b0;
            tx_good      <= 1'b0;
            tx_error     <= 1'b0;
        end else begin
            done     <= 1'b0;
            tx_good  <= 1'b0;
            tx_error <= 1'b0;
            if (start) begin
                busy         <= 1'b1;
                follow       <= start_follow;
                cut          <= start_cut;
                count_msb    <= start_count_msb;
                ingress_port <= start_ingress;
                first_out    <= 1'b1;
                timed_from   <= avail;
            end
            if (take_byte) begin
                first_out <= 1'b0;
            end
            if (sending_end && out_ready) begin
                busy     <= 1'b0;
                done     <= 1'b1;
                tx_good  <= ~(follow & final_error);
                tx_error <= follow & final_error;
            end
        end
    end

    // ================================================================
    // CUT-THROUGH LATENCY
    // ================================================================

    // A word's age counts the cycles since the packer wrote it, without the
    // cycles in which it waits for the crossbar, for older words or for the
    // transmit stream. A word seen readable for the first time is two cycles
    // old: the write, the report and the follower update.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_age  <= 5'd2;
            req_age   <= 5'd0;
            req_timed <= 1'b0;
            b_timed   <= 1'b0;
            b_age     <= 5'd0;
        end else begin
            if (!busy || !readable || issue) begin
                next_age <= 5'd2;
            end else if (!issue_blocked && next_age != 5'd24) begin
                next_age <= next_age + 5'd1;
            end
            if (issue) begin
                req_age   <= next_age + 5'd1;
                req_timed <= cut & follow & (read_index >= timed_from);
            end

            // two cycles on the read-return path
            if (b_alloc) begin
                b_timed <= req_timed;
                b_age   <= req_age + 5'd2;
            end
        end
    end

    // From its return cycle on a word waits only for the transmit stream,
    // so its age is final there.
    always_ff @(posedge clk) begin
        if (busy && take_byte && byte_pos == 3'd0 && b_timed) begin
            assert (b_age <= MAX_AGE);
        end
    end

endmodule
