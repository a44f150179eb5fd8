// Transmit side of a port on the interface clock: pacing, gap, padding and FCS.
module port_tx (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       core_down,       // core reset seen on this clock
    input  logic [1:0] head_kind,
    input  logic [7:0] head_data,
    input  logic [4:0] level,           // entries in the transmit queue
    output logic       pop,
    input  logic       allowed,         // core ready and settings valid
    input  logic [4:0] config_rate,
    input  logic [4:0] measured_rate,
    input  logic [7:0] config_gap,
    output logic [7:0] txd,
    output logic       txv,
    output logic       good_event,
    output logic       error_event
);

    localparam logic [1:0] KIND_DATA    = 2'd0;
    localparam logic [1:0] KIND_START   = 2'd1;
    localparam logic [1:0] KIND_END     = 2'd2;
    localparam logic [5:0] MIN_DATA     = 6'd60;
    localparam logic [4:0] START_LEVEL  = 5'd8;

    typedef enum logic [1:0] {
        TX_IDLE,
        TX_SEND,
        TX_TAIL
    } tx_state_t;

    // Yosys chooses an encoding from how the state is used. It is fixed here
    // so that a change of its users keeps the placed state flops.
    (* fsm_encoding = "one-hot" *)
    tx_state_t   state;
    logic [4:0]  effective_rate;
    logic [4:0]  slot_rate;
    logic [3:0]  phase;
    logic [4:0]  phase_sum;
    logic        slot;

    logic        head_valid;
    logic        head_is_start;
    logic        head_is_end;
    logic        discard;
    logic        start;
    logic        send_data;
    logic        close;
    logic        tail_slot;
    logic        frame_error;
    logic        pad_due;
    logic        last_byte;
    logic        emit;
    logic [7:0]  emit_data;

    logic [5:0]  data_count;
    logic [1:0]  fcs_index;
    logic        error;
    logic        cut;
    logic [7:0]  gap_count;
    logic [31:0] crc;
    logic [31:0] crc_base;
    logic [7:0]  crc_data;
    logic [31:0] crc_next;

    // SLOT PACING
    // The measured rate limits the configured one once a frame was measured.
    always_comb begin
        effective_rate = config_rate;
        if (measured_rate != 5'd0 && measured_rate < config_rate) begin
            effective_rate = measured_rate;
        end
    end

    assign phase_sum = {1'b0, phase} + slot_rate;
    assign slot      = phase_sum[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= 4'd0;
            slot_rate <= 5'd4;
        end else begin
            phase <= phase_sum[3:0];
            if (state == TX_IDLE && !start && allowed) begin
                slot_rate <= effective_rate;
            end
        end
    end

    // QUEUE HEAD
    assign head_valid    = (level != 5'd0);
    assign head_is_start = head_valid & (head_kind == KIND_START);
    assign head_is_end   = head_valid & head_kind[1];

    // Entries outside a frame are dropped without waiting for a slot.
    assign discard   = (state == TX_IDLE) & head_valid & ~head_is_start;
    assign start     = (state == TX_IDLE) & slot & head_is_start & allowed
                     & (level >= START_LEVEL) & (gap_count >= config_gap);
    assign send_data = (state == TX_SEND) & slot & head_valid & (head_kind == KIND_DATA);

    // An end entry, a start entry or an empty queue at a slot closes the
    // frame, and that slot already carries the first pad or FCS byte.
    assign close       = (state == TX_SEND) & slot & ~send_data;
    assign tail_slot   = ((state == TX_TAIL) & slot) | close;
    assign frame_error = error | (close & ~(head_is_end & (head_kind == KIND_END)));
    assign pad_due     = (data_count < MIN_DATA);
    assign last_byte   = tail_slot & ~pad_due & (fcs_index == 2'd3);

    assign pop = discard | start | send_data | (close & head_is_end);

    // OUTPUT BYTE
    assign emit = start | send_data | tail_slot;

    always_comb begin
        emit_data = 8'h00;
        if (start || send_data) begin
            emit_data = head_data;
        end else if (tail_slot && !pad_due) begin
            emit_data = crc[7:0] ^ {8{~frame_error}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txv <= 1'b0;
            txd <= 8'h00;
        end else begin
            txv <= emit;
            txd <= emit_data;
        end
    end

    // FCS
    assign crc_base = start ? 32'hFFFFFFFF : crc;
    assign crc_data = (start || send_data) ? head_data : 8'h00;

    crc32_update u_crc (
        .crc      (crc_base),
        .data     (crc_data),
        .crc_next (crc_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= 32'hFFFFFFFF;
        end else if (start || send_data || (tail_slot && pad_due)) begin
            crc <= crc_next;
        end else if (tail_slot) begin
            crc <= {8'h00, crc[31:8]};
        end
    end

    // FRAME STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= TX_IDLE;
            data_count <= 6'd0;
            fcs_index  <= 2'd0;
            error      <= 1'b0;
        end else begin
            if (start) begin
                state      <= TX_SEND;
                data_count <= 6'd1;
                fcs_index  <= 2'd0;
                error      <= 1'b0;
            end else begin
                if ((send_data || tail_slot) && pad_due) begin
                    data_count <= data_count + 6'd1;
                end
                if (tail_slot && !pad_due) begin
                    fcs_index <= fcs_index + 2'd1;
                end
                if (close) begin
                    state <= TX_TAIL;
                    error <= frame_error;
                end
                if (last_byte) begin
                    state <= TX_IDLE;
                end
            end
        end
    end

    // GAP
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_count <= 8'hFF;
        end else if (last_byte) begin
            gap_count <= 8'd0;
        end else if (state == TX_IDLE && slot && !start && gap_count != 8'hFF) begin
            gap_count <= gap_count + 8'd1;
        end
    end

    // FRAME COUNT EVENTS
    // A frame cut by a core reset is not counted, because the counters
    // restart from zero with the core.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut <= 1'b0;
        end else if (start) begin
            cut <= 1'b0;
        end else if (core_down && state != TX_IDLE) begin
            cut <= 1'b1;
        end
    end

    assign good_event  = last_byte & ~frame_error & ~cut;
    assign error_event = last_byte & frame_error & ~cut;

endmodule
