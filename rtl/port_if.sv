// One switch port: pins on the interface clock, byte streams on the core clock.
module port_if #(
    parameter bit UPLINK = 1'b0
) (
    input  logic       clk_core,
    input  logic       clk_if,
    input  logic       core_rst_n,
    input  logic       if_rst_n,
    input  logic       if_down_core,     // interface reset seen on clk_core
    input  logic       core_down_if,     // core reset seen on clk_if
    input  logic [7:0] rxd,
    input  logic       rxv,
    output logic [7:0] txd,
    output logic       txv,
    input  logic       core_ready,
    input  logic       cfg_enable,
    input  logic [4:0] cfg_rate,
    input  logic [7:0] cfg_gap,
    output logic       cfg_settled,      // the interface side holds these settings
    output logic       rx_valid,
    input  logic       rx_ready,
    output logic [1:0] rx_kind,
    output logic [7:0] rx_data,
    input  logic       tx_valid,
    output logic       tx_ready,
    input  logic [1:0] tx_kind,
    input  logic [7:0] tx_data,
    output logic       rx_drop_event,
    output logic       tx_good_event,
    output logic       tx_error_event
);

    localparam logic [1:0] KIND_DATA    = 2'd0;
    localparam logic [1:0] KIND_START   = 2'd1;
    localparam logic [1:0] KIND_END_ERR = 2'd3;

    // interface side
    logic        ready_sync;
    logic        ready_seen;
    logic [13:0] config_if;
    logic        config_valid;
    logic        if_enable;
    logic [4:0]  if_rate;
    logic [7:0]  if_gap;
    logic        rx_accept;
    logic        rx_push;
    logic [1:0]  rx_push_kind;
    logic [7:0]  rx_push_data;
    logic        rx_full;
    logic [4:0]  measured_rate;
    logic        rx_drop;
    logic [1:0]  tx_head_kind;
    logic [7:0]  tx_head_data;
    logic [4:0]  tx_level;
    logic        tx_pop;
    logic        tx_allowed;
    logic        tx_good;
    logic        tx_error;

    // core side
    logic [1:0]  rx_head_kind;
    logic [7:0]  rx_head_data;
    logic [4:0]  rx_level;
    logic        rx_pop;
    logic        rx_taken;
    logic        frame_open;
    logic        rx_cut;
    logic        tx_full;

    // SETTINGS AND READY INTO THE INTERFACE CLOCK
    config_handshake #(
        .WIDTH (14)
    ) u_config (
        .source_clk     (clk_core),
        .source_rst_n   (core_rst_n),
        .source_clear   (if_down_core),
        .source_data    ({cfg_enable, cfg_rate, cfg_gap}),
        .source_settled (cfg_settled),
        .target_clk     (clk_if),
        .target_rst_n   (if_rst_n),
        .target_clear   (core_down_if),
        .target_data    (config_if),
        .target_valid   (config_valid)
    );

    assign {if_enable, if_rate, if_gap} = config_if;

    sync_2ff u_ready_sync (
        .clk   (clk_if),
        .rst_n (if_rst_n),
        .d     (core_ready),
        .q     (ready_sync)
    );

    always_ff @(posedge clk_if or negedge if_rst_n) begin
        if (!if_rst_n) begin
            ready_seen <= 1'b0;
        end else if (core_down_if) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= ready_sync;
        end
    end

    // The uplink takes frames while it is disabled, because configuration
    // requests come that way. Its data frames are dropped at admission.
    assign rx_accept  = config_valid & (if_enable | UPLINK) & ready_seen;
    assign tx_allowed = config_valid & ready_seen & ~core_down_if;

    // RECEIVE
    port_rx #(
        .UPLINK (UPLINK)
    ) u_rx (
        .clk           (clk_if),
        .rst_n         (if_rst_n),
        .core_down     (core_down_if),
        .rxd           (rxd),
        .rxv           (rxv),
        .accept        (rx_accept),
        .push          (rx_push),
        .push_kind     (rx_push_kind),
        .push_data     (rx_push_data),
        .full          (rx_full),
        .measured_rate (measured_rate),
        .drop_event    (rx_drop)
    );

    elastic_queue #(
        .WIDTH (10)
    ) u_rx_queue (
        .write_clk   (clk_if),
        .write_rst_n (if_rst_n),
        .write_clear (core_down_if),
        .write_push  (rx_push),
        .write_data  ({rx_push_kind, rx_push_data}),
        .write_full  (rx_full),
        .read_clk    (clk_core),
        .read_rst_n  (core_rst_n),
        .read_clear  (if_down_core),
        .read_pop    (rx_pop),
        .read_data   ({rx_head_kind, rx_head_data}),
        .read_level  (rx_level)
    );

    // A frame open towards the core when the interface resets is closed
    // here with an error end, ahead of anything else.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_open <= 1'b0;
            rx_cut     <= 1'b0;
        end else begin
            if (rx_cut) begin
                if (rx_ready) begin
                    rx_cut     <= 1'b0;
                    frame_open <= 1'b0;
                end
            end else if (if_down_core) begin
                rx_cut <= frame_open;
            end else if (rx_taken) begin
                if (rx_head_kind == KIND_START) begin
                    frame_open <= 1'b1;
                end else if (rx_head_kind[1]) begin
                    frame_open <= 1'b0;
                end
            end
        end
    end

    assign rx_valid = rx_cut | (rx_level != 5'd0);
    assign rx_kind  = rx_cut ? KIND_END_ERR : (rx_level != 5'd0) ? rx_head_kind : KIND_DATA;
    assign rx_data  = rx_cut ? 8'h80 : rx_head_data;
    assign rx_pop   = rx_ready & ~rx_cut;
    assign rx_taken = rx_pop & (rx_level != 5'd0);

    // TRANSMIT
    elastic_queue #(
        .WIDTH (10)
    ) u_tx_queue (
        .write_clk   (clk_core),
        .write_rst_n (core_rst_n),
        .write_clear (if_down_core),
        .write_push  (tx_valid),
        .write_data  ({tx_kind, tx_data}),
        .write_full  (tx_full),
        .read_clk    (clk_if),
        .read_rst_n  (if_rst_n),
        .read_clear  (core_down_if),
        .read_pop    (tx_pop),
        .read_data   ({tx_head_kind, tx_head_data}),
        .read_level  (tx_level)
    );

    assign tx_ready = ~tx_full;

    port_tx u_tx (
        .clk           (clk_if),
        .rst_n         (if_rst_n),
        .core_down     (core_down_if),
        .head_kind     (tx_head_kind),
        .head_data     (tx_head_data),
        .level         (tx_level),
        .pop           (tx_pop),
        .allowed       (tx_allowed),
        .config_rate   (if_rate),
        .measured_rate (measured_rate),
        .config_gap    (if_gap),
        .txd           (txd),
        .txv           (txv),
        .good_event    (tx_good),
        .error_event   (tx_error)
    );

    // FRAME COUNT EVENTS INTO THE CORE CLOCK
    event_sync u_rx_drop_sync (
        .source_clk   (clk_if),
        .source_rst_n (if_rst_n),
        .source_clear (core_down_if),
        .source_event (rx_drop),
        .target_clk   (clk_core),
        .target_rst_n (core_rst_n),
        .target_clear (if_down_core),
        .target_event (rx_drop_event)
    );

    event_sync u_tx_good_sync (
        .source_clk   (clk_if),
        .source_rst_n (if_rst_n),
        .source_clear (core_down_if),
        .source_event (tx_good),
        .target_clk   (clk_core),
        .target_rst_n (core_rst_n),
        .target_clear (if_down_core),
        .target_event (tx_good_event)
    );

    event_sync u_tx_error_sync (
        .source_clk   (clk_if),
        .source_rst_n (if_rst_n),
        .source_clear (core_down_if),
        .source_event (tx_error),
        .target_clk   (clk_core),
        .target_rst_n (core_rst_n),
        .target_clear (if_down_core),
        .target_event (tx_error_event)
    );

endmodule
