// Packer: gathers a received byte stream into 64-bit words and writes them through the crossbar.
module packer #(
    parameter int NUM_BANKS = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // RECEIVE STREAM
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [1:0]  in_kind,
    input  logic [7:0]  in_data,
    input  logic [3:0]  in_port,

    // CROSSBAR WRITER PORT
    output logic        wr_req,
    output logic [3:0]  wr_bank,
    output logic [8:0]  wr_addr,
    output logic [63:0] wr_data,
    input  logic        wr_gnt,

    // QUEUE MANAGER
    output logic        admit_req,
    output logic [3:0]  admit_mask,
    input  logic        admit_ack,
    input  logic        admit_ok,
    input  logic [8:0]  write_cell,
    input  logic        write_cell_ok,
    output logic        word_done,
    output logic        frame_end,
    output logic        end_error,
    output logic [2:0]  end_bytes
);

    localparam int CELL_BYTES    = 8 * NUM_BANKS;
    localparam int RESERVE_CELLS = (1518 + CELL_BYTES - 1) / CELL_BYTES;
    localparam logic [10:0] MAX_BYTES = 11'(RESERVE_CELLS * CELL_BYTES);
    localparam logic [3:0]  LAST_BANK = 4'(NUM_BANKS - 1);

    localparam logic [1:0] KIND_DATA  = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_END   = 2'd2;

    typedef enum logic [1:0] {
        F_IDLE,
        F_ASK,
        F_OPEN
    } frame_state_t;

    typedef enum logic [1:0] {
        W_EMPTY,
        W_LOADED,
        W_REQ
    } word_state_t;

    frame_state_t frame_state;
    word_state_t  word_state;

    logic [63:0] fill;
    logic [3:0]  fill_count;      // bytes in the fill register
    logic [10:0] frame_bytes;     // bytes taken into the current frame
    logic [3:0]  bank;            // bank of the next word loaded

    logic        word_ok;         // the loaded word's frame is admitted
    logic        word_last;       // the loaded word ends its frame
    logic        word_error;
    logic [2:0]  word_bytes;      // bytes in the loaded word, minus one
    logic        hold;            // a grant report is still on its way to the queue manager

    logic        take;
    logic        is_data;
    logic        is_start;
    logic        is_end;
    logic        overflow;
    logic        close_ok;
    logic        end_now;         // the open frame ends in this cycle
    logic        end_bad;
    logic        load_fill;       // full fill register moves to the word register
    logic        rejected;
    logic        issue;
    logic        direct;          // a word loaded in this cycle requests in the next
    logic        granted;
    logic        end_alone;       // end with no word left to carry it

    assign is_data  = in_kind == KIND_DATA;
    assign is_start = in_kind == KIND_START;
    assign is_end   = in_kind[1];
    assign overflow = is_data & (frame_bytes == MAX_BYTES);

    // the partial last word needs the word register; a full one can carry the end
    assign close_ok = (fill_count != 4'd0) ? (word_state == W_EMPTY) : (word_state != W_REQ);

    // INPUT ACCEPTANCE
    // A start or an overlong byte closes the open frame with an error and is
    // taken in the next cycle, when the packer is idle again. Outside a frame
    // data and end entries are discarded.
    always_comb begin
        unique case (frame_state)
            F_ASK: begin
                in_ready = is_data & (fill_count != 4'd8);
            end
            F_OPEN: begin
                if (is_data && !overflow) begin
                    in_ready = fill_count != 4'd8;
                end else begin
                    in_ready = is_end & close_ok;
                end
            end
            default: begin
                in_ready = 1'b1;
            end
        endcase
    end

    assign take      = in_valid & in_ready;
    assign granted   = word_state == W_REQ & wr_gnt;
    assign rejected  = frame_state == F_ASK & admit_ack & ~admit_ok;
    assign end_now   = frame_state == F_OPEN & in_valid & close_ok & (is_end | is_start | overflow);
    assign end_bad   = in_kind != KIND_END;
    assign load_fill = (fill_count == 4'd8) & (word_state == W_EMPTY)
                     & (frame_state == F_OPEN | frame_state == F_ASK);
    assign end_alone = end_now & (fill_count == 4'd0) & (word_state == W_EMPTY);
    assign issue     = word_state == W_LOADED & word_ok & write_cell_ok & ~hold;
    assign direct    = frame_state == F_OPEN & write_cell_ok & ~hold;

    // FRAME STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= F_IDLE;
            admit_req   <= 1'b0;
            admit_mask  <= 4'd0;
        end else begin
            if (admit_ack) begin
                admit_req <= 1'b0;
            end
            unique case (frame_state)
                F_IDLE: begin
                    if (take && is_start) begin
                        frame_state <= F_ASK;
                        admit_req   <= 1'b1;
                        admit_mask  <= in_port;
                    end
                end
                F_ASK: begin
                    if (admit_ack) begin
                        frame_state <= admit_ok ? F_OPEN : F_IDLE;
                    end
                end
                default: begin
                    if (end_now) begin
                        frame_state <= F_IDLE;
                    end
                end
            endcase
        end
    end

    // FILL REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count  <= 4'd0;
            frame_bytes <= 11'd0;
        end else begin
            if (rejected || end_now) begin
                fill_count <= 4'd0;
            end else if (take && is_start) begin
                fill_count  <= 4'd1;
                frame_bytes <= 11'd1;
            end else if (take && is_data && frame_state != F_IDLE) begin
                fill_count  <= (load_fill ? 4'd0 : fill_count) + 4'd1;
                frame_bytes <= frame_bytes + 11'd1;
            end else if (load_fill) begin
                fill_count <= 4'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take && !is_end) begin
            unique case ((load_fill || is_start) ? 4'd0 : fill_count)
                4'd0: fill[7:0]   <= in_data;
                4'd1: fill[15:8]  <= in_data;
                4'd2: fill[23:16] <= in_data;
                4'd3: fill[31:24] <= in_data;
                4'd4: fill[39:32] <= in_data;
                4'd5: fill[47:40] <= in_data;
                4'd6: fill[55:48] <= in_data;
                default: fill[63:56] <= in_data;
            endcase
        end
    end

    // WORD REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_state <= W_EMPTY;
            word_ok    <= 1'b0;
            word_last  <= 1'b0;
            word_error <= 1'b0;
            word_bytes <= 3'd7;
            wr_bank    <= 4'd0;
            bank       <= 4'd0;
            hold       <= 1'b0;
            wr_req     <= 1'b0;
        end else begin
            hold <= granted;
            if (rejected) begin
                word_state <= W_EMPTY;
            end else if (granted) begin
                word_state <= W_EMPTY;
                wr_req     <= 1'b0;
            end else if (issue) begin
                word_state <= W_REQ;
                wr_req     <= 1'b1;
            end
            if (frame_state == F_ASK && admit_ack && admit_ok) begin
                word_ok <= 1'b1;
            end

            // load a full word, or the partial last word at the frame end;
            // it requests the crossbar at once when its cell is known
            if (load_fill || (end_now && fill_count != 4'd0)) begin
                // a refusal in the cycle of the first load discards that word
                if (!rejected) begin
                    word_state <= direct ? W_REQ : W_LOADED;
                end
                wr_req     <= direct;
                word_ok    <= (frame_state == F_OPEN) | (admit_ack & admit_ok);
                word_last  <= end_now;
                word_error <= end_now & end_bad;
                word_bytes <= end_now ? fill_count[2:0] - 3'd1 : 3'd7;
                wr_bank    <= bank;
                bank       <= (bank == LAST_BANK) ? 4'd0 : bank + 4'd1;
            end else if (end_now && word_state == W_LOADED) begin
                word_last  <= 1'b1;
                word_error <= end_bad;
            end
            if (take && is_start) begin
                bank <= 4'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_fill || (end_now && fill_count != 4'd0)) begin
            wr_data <= fill;
        end
        if (issue || ((load_fill || (end_now && fill_count != 4'd0)) && direct)) begin
            wr_addr <= write_cell;
        end
    end

    // REPORTS TO THE QUEUE MANAGER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_done <= 1'b0;
            frame_end <= 1'b0;
            end_error <= 1'b0;
            end_bytes <= 3'd7;
        end else begin
            word_done <= granted;
            frame_end <= (granted & word_last) | end_alone;
            end_error <= granted ? word_error : end_bad;
            end_bytes <= granted ? word_bytes : 3'd7;
        end
    end

endmodule
