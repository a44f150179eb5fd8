// Switch core: ports, buffer, queue manager, tag engine, BIST and test muxes.
module madiun_core #(
    parameter int NUM_BANKS = 8
) (
    input  logic       clk_core,
    input  logic       clk_if,
    input  logic       test_clk,
    input  logic [1:0] test_mode,
    input  logic       rst_core_n,
    input  logic       rst_if_n,
    input  logic [7:0] p0_rxd,
    input  logic       p0_rxv,
    output logic [7:0] p0_txd,
    output logic       p0_txv,
    input  logic [7:0] p1_rxd,
    input  logic       p1_rxv,
    output logic [7:0] p1_txd,
    output logic       p1_txv,
    input  logic [7:0] p2_rxd,
    input  logic       p2_rxv,
    output logic [7:0] p2_txd,
    output logic       p2_txv,
    input  logic [7:0] p3_rxd,
    input  logic       p3_rxv,
    output logic [7:0] p3_txd,
    output logic       p3_txv
);

    // CLOCKS, RESETS AND MODES
    logic [3:0] gclk_core;
    logic [3:0] gclk_if;
    logic       scan_en;
    logic       scan_mode;
    logic       bist_mode;
    logic       core_rst_n;
    logic       if_rst_n;
    logic       if_down_core;
    logic       core_down_if;

    clock_reset_test u_crt (
        .clk_core     (clk_core),
        .clk_if       (clk_if),
        .test_clk     (test_clk),
        .test_mode    (test_mode),
        .rst_core_n   (rst_core_n),
        .rst_if_n     (rst_if_n),
        .gclk_core    (gclk_core),
        .gclk_if      (gclk_if),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .bist_mode    (bist_mode),
        .core_rst_n   (core_rst_n),
        .if_rst_n     (if_rst_n),
        .if_down_core (if_down_core),
        .core_down_if (core_down_if)
    );

    // SHIFT GROUPS
    // Each port's logic runs on its own group. The queue manager, the tag
    // engine and the crossbar are spread over the groups, and packer 1 and
    // unpacker 1 move to groups 2 and 3, so that every group holds close to
    // a quarter of the scan flops (the flop counts are in the scan note).
    localparam int PACK_GROUP   [4] = '{0, 2, 2, 3};
    localparam int UNPACK_GROUP [4] = '{0, 3, 2, 3};

    // PINS AS ARRAYS
    logic [3:0][7:0] pin_rxd;
    logic [3:0]      pin_rxv;
    logic [3:0][7:0] port_txd;
    logic [3:0]      port_txv;
    logic [3:0][7:0] pin_txd;
    logic [3:0]      pin_txv;

    assign pin_rxd = {p3_rxd, p2_rxd, p1_rxd, p0_rxd};
    assign pin_rxv = {p3_rxv, p2_rxv, p1_rxv, p0_rxv};
    assign {p3_txd, p2_txd, p1_txd, p0_txd} = pin_txd;
    assign {p3_txv, p2_txv, p1_txv, p0_txv} = pin_txv;

    // CONFIGURATION AND EVENTS
    logic [3:0][4:0] cfg_rate;
    logic [3:0][7:0] cfg_gap;
    logic [3:0][7:0] threshold;
    logic [3:0][9:0] qlimit;
    logic [3:0]      enable;
    logic [3:0][4:0] rx_rate;
    logic [3:0][4:0] tx_rate;          // RATE or a lower RX_RATE, held while an egress is busy
    logic [3:0]      rate_settled;
    logic [9:0]      mcast_limit;
    logic [9:0]      free_cells;
    logic            qm_ready;
    logic            core_ready;
    logic [3:0]      ev_rx_stored;
    logic [3:0]      ev_rx_dropped;
    logic [3:0]      ev_tx_good;
    logic [3:0]      ev_tx_error;
    logic [3:0]      ev_port_rx_drop;
    logic [3:0]      ev_port_tx_good;
    logic [3:0]      ev_port_tx_error;
    logic [3:0]      rx_status_valid;
    logic [3:0][7:0] rx_status;

    // ports stay idle while the BIST owns the macros
    assign core_ready = qm_ready & ~bist_mode;

    // RECEIVE AND TRANSMIT STREAMS
    logic [3:0]      rxq_valid;
    logic [3:0]      rxq_ready;
    logic [3:0][1:0] rxq_kind;
    logic [3:0][7:0] rxq_data;
    logic [3:0]      pack_valid;
    logic [3:0]      pack_ready;
    logic [3:0][1:0] pack_kind;
    logic [3:0][7:0] pack_data;
    logic [3:0][3:0] pack_port;
    logic [3:0]      unpack_valid;
    logic [3:0]      unpack_ready;
    logic [3:0][1:0] unpack_kind;
    logic [3:0][7:0] unpack_data;
    logic [3:0][3:0] unpack_port;
    logic [3:0]      txq_valid;
    logic [3:0]      txq_ready;
    logic [3:0][1:0] txq_kind;
    logic [3:0][7:0] txq_data;

    // CROSSBAR PORTS
    logic [3:0]       wr_req;
    logic [3:0][3:0]  wr_bank;
    logic [3:0][8:0]  wr_addr;
    logic [3:0][63:0] wr_data;
    logic [3:0]       wr_gnt;
    logic [3:0]       rd_req;
    logic [3:0][3:0]  rd_bank;
    logic [3:0][8:0]  rd_addr;
    logic [3:0]       rd_gnt;
    logic [3:0]       rd_rvalid;
    logic [3:0][63:0] rd_rdata;

    // BIST BUS
    logic                 bist_en;
    logic                 bist_men;
    logic                 bist_wen;
    logic                 bist_ren;
    logic [8:0]           bist_addr;
    logic                 bist_data;
    logic                 bist_cmp;
    logic                 bist_exp;
    logic                 bist_clear;
    logic [NUM_BANKS+1:0] bist_fail;
    logic                 bist_done;
    logic                 bist_pass;
    logic [3:0]           bist_fail_index;

    // PORTS
    for (genvar p = 0; p < 4; p++) begin : g_port
        port_if #(
            .UPLINK (p == 0)
        ) u_port (
            .clk_core       (gclk_core[p]),
            .clk_if         (gclk_if[p]),
            .core_rst_n     (core_rst_n),
            .if_rst_n       (if_rst_n),
            .if_down_core   (if_down_core),
            .core_down_if   (core_down_if),
            .rxd            (pin_rxd[p]),
            .rxv            (pin_rxv[p]),
            .txd            (port_txd[p]),
            .txv            (port_txv[p]),
            .core_ready     (core_ready),
            .cfg_enable     (enable[p]),
            .cfg_rate       (tx_rate[p]),
            .cfg_gap        (cfg_gap[p]),
            .cfg_settled    (rate_settled[p]),
            .rx_valid       (rxq_valid[p]),
            .rx_ready       (rxq_ready[p]),
            .rx_kind        (rxq_kind[p]),
            .rx_data        (rxq_data[p]),
            .tx_valid       (txq_valid[p]),
            .tx_ready       (txq_ready[p]),
            .tx_kind        (txq_kind[p]),
            .tx_data        (txq_data[p]),
            .rx_drop_event  (ev_port_rx_drop[p]),
            .tx_good_event  (ev_port_tx_good[p]),
            .tx_error_event (ev_port_tx_error[p])
        );

        if (p != 0) begin : g_room
            // room frames all go to the uplink
            assign pack_valid[p]   = rxq_valid[p];
            assign rxq_ready[p]    = pack_ready[p];
            assign pack_kind[p]    = rxq_kind[p];
            assign pack_data[p]    = rxq_data[p];
            assign pack_port[p]    = 4'b0001;
            assign txq_valid[p]    = unpack_valid[p];
            assign unpack_ready[p] = txq_ready[p];
            assign txq_kind[p]     = unpack_kind[p];
            assign txq_data[p]     = unpack_data[p];
        end
    end

    // TAG AND CONFIGURATION ENGINE
    tag_engine u_tag (
        .clk             (gclk_core[0]),
        .clk_strip       (gclk_core[2]),
        .rst_n           (core_rst_n),
        .rx_valid        (rxq_valid[0]),
        .rx_ready        (rxq_ready[0]),
        .rx_kind         (rxq_kind[0]),
        .rx_data         (rxq_data[0]),
        .pack_valid      (pack_valid[0]),
        .pack_ready      (pack_ready[0]),
        .pack_kind       (pack_kind[0]),
        .pack_data       (pack_data[0]),
        .pack_port       (pack_port[0]),
        .unpack_valid    (unpack_valid[0]),
        .unpack_ready    (unpack_ready[0]),
        .unpack_kind     (unpack_kind[0]),
        .unpack_data     (unpack_data[0]),
        .unpack_port     (unpack_port[0]),
        .tx_valid        (txq_valid[0]),
        .tx_ready        (txq_ready[0]),
        .tx_kind         (txq_kind[0]),
        .tx_data         (txq_data[0]),
        .rx_stored       (ev_rx_stored),
        .rx_dropped      (ev_rx_dropped),
        .rx_port_dropped (ev_port_rx_drop),
        .tx_good         (ev_port_tx_good),
        .tx_error        (ev_port_tx_error),
        .rx_status_valid (rx_status_valid),
        .rx_status       (rx_status),
        .free_cells      (free_cells),
        .qm_ready        (qm_ready),
        .bist_done       (bist_done),
        .bist_pass       (bist_pass),
        .cfg_rate        (cfg_rate),
        .cfg_gap         (cfg_gap),
        .threshold       (threshold),
        .qlimit          (qlimit),
        .enable          (enable),
        .rx_rate         (rx_rate),
        .mcast_limit     (mcast_limit)
    );

    // QUEUE MANAGER, PACKERS AND UNPACKERS
    logic [3:0]      admit_req;
    logic [3:0][3:0] admit_mask;
    logic [3:0]      admit_ack;
    logic [3:0]      admit_ok;
    logic [3:0][8:0] write_cell;
    logic [3:0]      write_cell_ok;
    logic [3:0]      word_done;
    logic [3:0]      frame_end;
    logic [3:0]      end_error;
    logic [3:0][2:0] end_bytes;
    logic [3:0]      start;
    logic [3:0][8:0] start_cell;
    logic [3:0][3:0] start_ingress;
    logic [3:0]      start_follow;
    logic [3:0]      start_cut;
    logic [3:0]      start_count_msb;
    logic [3:0][7:0] avail;
    logic [3:0]      avail_final;
    logic [3:0]      final_error;
    logic [3:0][2:0] final_bytes;
    logic [3:0]      link_req;
    logic [3:0][8:0] link_cell;
    logic [3:0]      link_ack;
    logic [8:0]      link_next;
    logic            link_last;
    logic [5:0]      link_count;
    logic [3:0]      unpack_done;

    for (genvar p = 0; p < 4; p++) begin : g_path
        packer #(
            .NUM_BANKS (NUM_BANKS)
        ) u_pack (
            .clk           (gclk_core[PACK_GROUP[p]]),
            .rst_n         (core_rst_n),
            .in_valid      (pack_valid[p]),
            .in_ready      (pack_ready[p]),
            .in_kind       (pack_kind[p]),
            .in_data       (pack_data[p]),
            .in_port       (pack_port[p]),
            .wr_req        (wr_req[p]),
            .wr_bank       (wr_bank[p]),
            .wr_addr       (wr_addr[p]),
            .wr_data       (wr_data[p]),
            .wr_gnt        (wr_gnt[p]),
            .admit_req     (admit_req[p]),
            .admit_mask    (admit_mask[p]),
            .admit_ack     (admit_ack[p]),
            .admit_ok      (admit_ok[p]),
            .write_cell    (write_cell[p]),
            .write_cell_ok (write_cell_ok[p]),
            .word_done     (word_done[p]),
            .frame_end     (frame_end[p]),
            .end_error     (end_error[p]),
            .end_bytes     (end_bytes[p])
        );

        unpacker #(
            .NUM_BANKS (NUM_BANKS)
        ) u_unpack (
            .clk             (gclk_core[UNPACK_GROUP[p]]),
            .rst_n           (core_rst_n),
            .start           (start[p]),
            .start_cell      (start_cell[p]),
            .start_ingress   (start_ingress[p]),
            .start_follow    (start_follow[p]),
            .start_cut       (start_cut[p]),
            .start_count_msb (start_count_msb[p]),
            .avail           (avail[p]),
            .avail_final     (avail_final[p]),
            .final_error     (final_error[p]),
            .final_bytes     (final_bytes[p]),
            .link_req        (link_req[p]),
            .link_cell       (link_cell[p]),
            .link_ack        (link_ack[p]),
            .link_next       (link_next),
            .link_last       (link_last),
            .link_count      (link_count),
            .done            (unpack_done[p]),
            .rd_req          (rd_req[p]),
            .rd_bank         (rd_bank[p]),
            .rd_addr         (rd_addr[p]),
            .rd_gnt          (rd_gnt[p]),
            .rd_rvalid       (rd_rvalid[p]),
            .rd_rdata        (rd_rdata[p]),
            .out_valid       (unpack_valid[p]),
            .out_ready       (unpack_ready[p]),
            .out_kind        (unpack_kind[p]),
            .out_data        (unpack_data[p]),
            .out_port        (unpack_port[p]),
            .tx_good         (ev_tx_good[p]),
            .tx_error        (ev_tx_error[p])
        );

        // the status byte of each end entry gives the measured receive rate
        assign rx_status_valid[p] = pack_valid[p] & pack_ready[p] & pack_kind[p][1];
        assign rx_status[p]       = pack_data[p];
    end

    queue_manager #(
        .NUM_BANKS (NUM_BANKS)
    ) u_qm (
        .clk             (gclk_core[1]),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .threshold       (threshold),
        .qlimit          (qlimit),
        .enable          (enable),
        .cfg_rate        (cfg_rate),
        .rx_rate         (rx_rate),
        .tx_rate         (tx_rate),
        .rate_settled    (rate_settled),
        .mcast_limit     (mcast_limit),
        .free_cells      (free_cells),
        .ready           (qm_ready),
        .admit_req       (admit_req),
        .admit_rooms     (admit_mask[0][3:1]),
        .admit_ack       (admit_ack),
        .admit_ok        (admit_ok),
        .write_cell      (write_cell),
        .write_cell_ok   (write_cell_ok),
        .word_done       (word_done),
        .frame_end       (frame_end),
        .end_error       (end_error),
        .end_bytes       (end_bytes),
        .start           (start),
        .start_cell      (start_cell),
        .start_ingress   (start_ingress),
        .start_follow    (start_follow),
        .start_cut       (start_cut),
        .start_count_msb (start_count_msb),
        .avail           (avail),
        .avail_final     (avail_final),
        .final_error     (final_error),
        .final_bytes     (final_bytes),
        .link_req        (link_req),
        .link_cell       (link_cell),
        .link_ack        (link_ack),
        .link_next       (link_next),
        .link_last       (link_last),
        .link_count      (link_count),
        .done            (unpack_done),
        .rx_stored       (ev_rx_stored),
        .rx_dropped      (ev_rx_dropped),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_cmp        (bist_cmp),
        .bist_exp        (bist_exp),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[NUM_BANKS+1:NUM_BANKS])
    );

    // BANK CROSSBAR
    logic [NUM_BANKS-1:0] clk_bank;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_clock
        assign clk_bank[b] = (b < 2) ? gclk_core[2] : gclk_core[3];
    end

    bank_xbar #(
        .NUM_BANKS (NUM_BANKS)
    ) u_xbar (
        .clk_bank   (clk_bank),
        .clk        (gclk_core[0]),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .wr_req     (wr_req),
        .wr_bank    (wr_bank),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .wr_gnt     (wr_gnt),
        .rd_req     (rd_req),
        .rd_bank    (rd_bank),
        .rd_addr    (rd_addr),
        .rd_gnt     (rd_gnt),
        .rd_rvalid  (rd_rvalid),
        .rd_rdata   (rd_rdata),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_cmp   (bist_cmp),
        .bist_exp   (bist_exp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[NUM_BANKS-1:0])
    );

    // SRAM BIST
    sram_bist #(
        .NUM_BANKS (NUM_BANKS)
    ) u_bist (
        .clk        (gclk_core[1]),
        .rst_n      (core_rst_n),
        .mode_bist  (bist_mode),
        .scan_en    (scan_en),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_cmp   (bist_cmp),
        .bist_exp   (bist_exp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail),
        .done       (bist_done),
        .pass       (bist_pass),
        .fail_index (bist_fail_index)
    );

    // PIN OUTPUTS
    // In bist the uplink pins show the result. In shift bits 3:0 of every
    // transmit byte carry the scan outputs through the kept muxes.
    logic [3:0][7:0] func_txd;
    logic [3:0]      func_txv;

    always_comb begin
        func_txd = port_txd;
        func_txv = port_txv;
        if (bist_mode) begin
            func_txd    = '0;
            func_txv    = '0;
            func_txd[0] = bist_done ? {bist_pass, 3'b000, bist_fail_index} : 8'h00;
            func_txv[0] = bist_done;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_pin
        for (genvar i = 0; i < 4; i++) begin : g_scan_out
            test_out_mux u_scan_out (
                .func_data (func_txd[p][i]),
                .scan_en   (scan_en),
                .pin_data  (pin_txd[p][i])
            );
        end

        assign pin_txd[p][7:4] = func_txd[p][7:4];
        assign pin_txv[p]      = func_txv[p];
    end

endmodule
