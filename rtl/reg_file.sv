// Configuration registers, status and event counters of the switch.
module reg_file (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            write,
    input  logic [7:0]      address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]     write_data,         // bits 31:10 belong to no field
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]     read_data,          // registered, one cycle after the address
    output logic            read_hit,

    input  logic [3:0]      rx_stored,
    input  logic [3:0]      rx_dropped,         // drops by the queue manager
    input  logic [3:0]      rx_port_dropped,    // drops by the port interfaces
    input  logic [3:0]      tx_good,
    input  logic [3:0]      tx_error,
    input  logic            uplink_drop,        // second drop source of port 0
    input  logic            request_drop,
    input  logic [3:0]      rate_valid,
    input  logic [3:0][4:0] rate_measured,

    input  logic [9:0]      free_cells,
    input  logic            qm_ready,
    input  logic            bist_done,
    input  logic            bist_pass,

    output logic [3:0][4:0] cfg_rate,
    output logic [3:0][7:0] cfg_gap,
    output logic [3:0][7:0] threshold,
    output logic [3:0][9:0] qlimit,
    output logic [3:0]      enable,
    output logic [3:0][4:0] rx_rate,
    output logic [9:0]      mcast_limit
);

    localparam logic [31:0] CHIP_ID = 32'h4D53_0001;

    localparam logic [3:0] ADDRESS_ID          = 4'h0;
    localparam logic [3:0] ADDRESS_CONTROL     = 4'h1;
    localparam logic [3:0] ADDRESS_STATUS      = 4'h2;
    localparam logic [3:0] ADDRESS_MCAST_LIMIT = 4'h3;
    localparam logic [3:0] ADDRESS_CFG_DROPS   = 4'h4;

    localparam logic [3:0] ADDRESS_RATE        = 4'h0;
    localparam logic [3:0] ADDRESS_GAP         = 4'h1;
    localparam logic [3:0] ADDRESS_THRESHOLD   = 4'h2;
    localparam logic [3:0] ADDRESS_QLIMIT      = 4'h3;
    localparam logic [3:0] ADDRESS_RX_RATE     = 4'h4;
    localparam logic [3:0] ADDRESS_RX_FRAMES   = 4'h5;
    localparam logic [3:0] ADDRESS_RX_DROPS    = 4'h6;
    localparam logic [3:0] ADDRESS_TX_FRAMES   = 4'h7;
    localparam logic [3:0] ADDRESS_TX_ERRORS   = 4'h8;

    localparam int PORTS = 4;

    logic [3:0]       page;
    logic [3:0]       offset;
    logic             write_global;
    logic [3:0]       write_port;
    logic [4:0]       rate_clamped;
    logic [7:0]       threshold_clamped;

    logic [3:0][15:0] rx_frames;
    logic [3:0][15:0] rx_drops;
    logic [3:0][15:0] tx_frames;
    logic [3:0][15:0] tx_errors;
    logic [15:0]      cfg_drops;

    assign page = address[7:4];
    assign offset = address[3:0];
    assign write_global = write && page == 4'h0;

    // WRITE VALUE LIMITS
    always_comb begin
        if (write_data[4:0] > 5'd16) begin
            rate_clamped = 5'd16;
        end else if (write_data[4:0] < 5'd4) begin
            rate_clamped = 5'd4;
        end else begin
            rate_clamped = write_data[4:0];
        end
    end

    always_comb begin
        if (write_data[7:0] < 8'd8) begin
            threshold_clamped = 8'd8;
        end else begin
            threshold_clamped = write_data[7:0];
        end
    end

    // GLOBAL REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable      <= 4'hF;
            mcast_limit <= 10'd160;
        end else if (write_global) begin
            if (offset == ADDRESS_CONTROL) begin
                enable <= write_data[3:0];
            end
            if (offset == ADDRESS_MCAST_LIMIT) begin
                mcast_limit <= write_data[9:0];
            end
        end
    end

    // COUNTERS
    // An event in the cycle of a clearing write counts after the clear. Clear
    // and event only select the next value, so the address decode stays out of
    // the carry chain.
    logic clear_cfg_drops;

    assign clear_cfg_drops = write_global && offset == ADDRESS_CFG_DROPS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_drops <= '0;
        end else if (clear_cfg_drops) begin
            cfg_drops <= {15'd0, request_drop};
        end else if (request_drop) begin
            cfg_drops <= cfg_drops + 16'd1;
        end
    end

    // PORT REGISTERS
    for (genvar p = 0; p < PORTS; p++) begin : g_port
        logic       clear_rx_frames;
        logic       clear_rx_drops;
        logic       clear_tx_frames;
        logic       clear_tx_errors;
        logic [1:0] drop_events;

        assign write_port[p] = write && page == 4'(p + 1);
        assign clear_rx_frames = write_port[p] && offset == ADDRESS_RX_FRAMES;
        assign clear_rx_drops = write_port[p] && offset == ADDRESS_RX_DROPS;
        assign clear_tx_frames = write_port[p] && offset == ADDRESS_TX_FRAMES;
        assign clear_tx_errors = write_port[p] && offset == ADDRESS_TX_ERRORS;

        // Events of the same cycle from different sources each count
        if (p == 0) begin : g_uplink
            assign drop_events = {1'b0, rx_dropped[p]} + {1'b0, rx_port_dropped[p]}
                               + {1'b0, uplink_drop};
        end else begin : g_room
            assign drop_events = {1'b0, rx_dropped[p]} + {1'b0, rx_port_dropped[p]};
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cfg_rate[p]  <= p == 0 ? 5'd16 : 5'd4;
                cfg_gap[p]   <= 8'd20;
                threshold[p] <= 8'd8;
                qlimit[p]    <= 10'd160;
            end else if (write_port[p]) begin
                if (offset == ADDRESS_RATE) begin
                    cfg_rate[p] <= rate_clamped;
                end
                if (offset == ADDRESS_GAP) begin
                    cfg_gap[p] <= write_data[7:0];
                end
                if (offset == ADDRESS_THRESHOLD) begin
                    threshold[p] <= threshold_clamped;
                end
                if (offset == ADDRESS_QLIMIT) begin
                    qlimit[p] <= write_data[9:0];
                end
            end
        end

        // A frame too short to measure leaves the last measured rate in place.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rx_rate[p] <= '0;
            end else if (rate_valid[p] && rate_measured[p] != 5'd0) begin
                rx_rate[p] <= rate_measured[p];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rx_frames[p] <= '0;
            end else if (clear_rx_frames) begin
                rx_frames[p] <= {15'd0, rx_stored[p]};
            end else if (rx_stored[p]) begin
                rx_frames[p] <= rx_frames[p] + 16'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rx_drops[p] <= '0;
            end else if (clear_rx_drops) begin
                rx_drops[p] <= {14'd0, drop_events};
            end else if (drop_events != 2'd0) begin
                rx_drops[p] <= rx_drops[p] + {14'd0, drop_events};
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tx_frames[p] <= '0;
            end else if (clear_tx_frames) begin
                tx_frames[p] <= {15'd0, tx_good[p]};
            end else if (tx_good[p]) begin
                tx_frames[p] <= tx_frames[p] + 16'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tx_errors[p] <= '0;
            end else if (clear_tx_errors) begin
                tx_errors[p] <= {15'd0, tx_error[p]};
            end else if (tx_error[p]) begin
                tx_errors[p] <= tx_errors[p] + 16'd1;
            end
        end
    end

    // READ MUX
    logic [3:0][15:0] port_word;
    logic             port_hit;
    logic [31:0]      read_next;
    logic             hit_next;

    assign port_hit = offset <= ADDRESS_TX_ERRORS;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            case (offset)
                ADDRESS_RATE:      port_word[p] = {11'd0, cfg_rate[p]};
                ADDRESS_GAP:       port_word[p] = {8'd0, cfg_gap[p]};
                ADDRESS_THRESHOLD: port_word[p] = {8'd0, threshold[p]};
                ADDRESS_QLIMIT:    port_word[p] = {6'd0, qlimit[p]};
                ADDRESS_RX_RATE:   port_word[p] = {11'd0, rx_rate[p]};
                ADDRESS_RX_FRAMES: port_word[p] = rx_frames[p];
                ADDRESS_RX_DROPS:  port_word[p] = rx_drops[p];
                ADDRESS_TX_FRAMES: port_word[p] = tx_frames[p];
                ADDRESS_TX_ERRORS: port_word[p] = tx_errors[p];
                default:           port_word[p] = 16'd0;
            endcase
        end
    end

    always_comb begin
        read_next = 32'd0;
        hit_next  = 1'b0;
        case (page)
            4'h0: begin
                hit_next = 1'b1;
                case (offset)
                    ADDRESS_ID:          read_next = CHIP_ID;
                    ADDRESS_CONTROL:     read_next = {28'd0, enable};
                    ADDRESS_STATUS:      read_next = {13'd0, bist_pass, bist_done, qm_ready, 6'd0, free_cells};
                    ADDRESS_MCAST_LIMIT: read_next = {22'd0, mcast_limit};
                    ADDRESS_CFG_DROPS:   read_next = {16'd0, cfg_drops};
                    default:             hit_next = 1'b0;
                endcase
            end
            4'h1: begin
                read_next = {16'd0, port_word[0]};
                hit_next  = port_hit;
            end
            4'h2: begin
                read_next = {16'd0, port_word[1]};
                hit_next  = port_hit;
            end
            4'h3: begin
                read_next = {16'd0, port_word[2]};
                hit_next  = port_hit;
            end
            4'h4: begin
                read_next = {16'd0, port_word[3]};
                hit_next  = port_hit;
            end
            default: begin
                read_next = 32'd0;
                hit_next  = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        read_data <= read_next;
        read_hit  <= hit_next;
    end

endmodule
