// Uplink tag handling, in-band configuration and the register file.
module tag_engine (
    input  logic            clk,
    input  logic            clk_strip,     // uplink ingress, on its own shift group
    input  logic            rst_n,

    // UPLINK RECEIVE, PORT 0 QUEUE TO PACKER 0
    input  logic            rx_valid,
    output logic            rx_ready,
    input  logic [1:0]      rx_kind,
    input  logic [7:0]      rx_data,

    output logic            pack_valid,
    input  logic            pack_ready,
    output logic [1:0]      pack_kind,
    output logic [7:0]      pack_data,
    output logic [3:0]      pack_port,

    // UPLINK TRANSMIT, UNPACKER 0 TO PORT 0 QUEUE
    input  logic            unpack_valid,
    output logic            unpack_ready,
    input  logic [1:0]      unpack_kind,
    input  logic [7:0]      unpack_data,
    input  logic [3:0]      unpack_port,

    output logic            tx_valid,
    input  logic            tx_ready,
    output logic [1:0]      tx_kind,
    output logic [7:0]      tx_data,

    // EVENTS AND STATUS
    input  logic [3:0]      rx_stored,
    input  logic [3:0]      rx_dropped,         // drops by the queue manager
    input  logic [3:0]      rx_port_dropped,    // drops by the port interfaces
    input  logic [3:0]      tx_good,
    input  logic [3:0]      tx_error,
    input  logic [3:0]      rx_status_valid,
    input  logic [3:0][7:0] rx_status,
    input  logic [9:0]      free_cells,
    input  logic            qm_ready,
    input  logic            bist_done,
    input  logic            bist_pass,

    // CONFIGURATION
    output logic [3:0][4:0] cfg_rate,
    output logic [3:0][7:0] cfg_gap,
    output logic [3:0][7:0] threshold,
    output logic [3:0][9:0] qlimit,
    output logic [3:0]      enable,
    output logic [3:0][4:0] rx_rate,
    output logic [9:0]      mcast_limit
);

    logic             request_valid;
    logic [11:0][7:0] request_header;
    logic [7:0]       request_sequence;
    logic [7:0]       request_operation;
    logic [7:0]       request_address;
    logic [31:0]      request_data;
    logic             answer_valid;
    logic             answer_status;
    logic [31:0]      answer_value;
    logic             answer_done;

    logic             frame_dropped;
    logic             request_dropped;
    logic             uplink_rate_valid;
    logic [4:0]       uplink_rate;
    logic [3:0]       rate_valid;
    logic [3:0][4:0]  rate_measured;

    logic             strip_valid;
    logic             strip_ready;
    logic [1:0]       strip_kind;
    logic [7:0]       strip_data;

    logic             packer_valid;
    logic             packer_ready;
    logic [1:0]       packer_kind;
    logic [7:0]       packer_data;
    logic [3:0]       packer_port;

    logic             insert_valid;
    logic             insert_ready;
    logic [1:0]       insert_kind;
    logic [7:0]       insert_data;

    logic             register_write;
    logic [31:0]      register_read_data;
    logic             register_read_hit;
    logic [3:1]       mask_enable;

    // RECEIVE TAG AND REQUESTS
    // The receive side has no latency bound, so it is registered in both
    // directions to keep the queue's read logic and the header shift apart.
    tag_skid_buffer #(
        .WIDTH (10)
    ) u_rx_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (rx_valid),
        .in_ready    (rx_ready),
        .in_payload  ({rx_kind, rx_data}),
        .out_valid   (strip_valid),
        .out_ready   (strip_ready),
        .out_payload ({strip_kind, strip_data})
    );

    // While the uplink is disabled its data frames get an empty mask, so
    // admission drops and counts them. Requests still reach the engine.
    assign mask_enable = enable[3:1] & {3{enable[0]}};

    tag_strip u_strip (
        .clk               (clk_strip),
        .rst_n             (rst_n),
        .room_enable       (mask_enable),
        .in_valid          (strip_valid),
        .in_ready          (strip_ready),
        .in_kind           (strip_kind),
        .in_data           (strip_data),
        .out_valid         (packer_valid),
        .out_ready         (packer_ready),
        .out_kind          (packer_kind),
        .out_data          (packer_data),
        .out_port          (packer_port),
        .request_valid     (request_valid),
        .request_header    (request_header),
        .request_sequence  (request_sequence),
        .request_operation (request_operation),
        .request_address   (request_address),
        .request_data      (request_data),
        .answer_done       (answer_done),
        .frame_dropped     (frame_dropped),
        .request_dropped   (request_dropped),
        .rate_valid        (uplink_rate_valid),
        .rate              (uplink_rate)
    );

    tag_skid_buffer #(
        .WIDTH (14)
    ) u_pack_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (packer_valid),
        .in_ready    (packer_ready),
        .in_payload  ({packer_kind, packer_data, packer_port}),
        .out_valid   (pack_valid),
        .out_ready   (pack_ready),
        .out_payload ({pack_kind, pack_data, pack_port})
    );

    // TRANSMIT TAG AND ANSWERS
    tag_insert u_insert (
        .clk              (clk),
        .rst_n            (rst_n),
        .in_valid         (unpack_valid),
        .in_ready         (unpack_ready),
        .in_kind          (unpack_kind),
        .in_data          (unpack_data),
        .in_port          (unpack_port),
        .out_valid        (insert_valid),
        .out_ready        (insert_ready),
        .out_kind         (insert_kind),
        .out_data         (insert_data),
        .answer_valid     (answer_valid),
        .answer_header    (request_header),
        .answer_sequence  (request_sequence),
        .answer_operation (request_operation),
        .answer_address   (request_address),
        .answer_status    (answer_status),
        .answer_value     (answer_value),
        .answer_done      (answer_done)
    );

    tag_skid_buffer #(
        .WIDTH (10)
    ) u_tx_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (insert_valid),
        .in_ready    (insert_ready),
        .in_payload  ({insert_kind, insert_data}),
        .out_valid   (tx_valid),
        .out_ready   (tx_ready),
        .out_payload ({tx_kind, tx_data})
    );

    // REQUEST EXECUTION
    config_engine u_config (
        .clk                (clk),
        .rst_n              (rst_n),
        .request_valid      (request_valid),
        .request_operation  (request_operation),
        .register_write     (register_write),
        .register_read_data (register_read_data),
        .register_read_hit  (register_read_hit),
        .answer_valid       (answer_valid),
        .answer_status      (answer_status),
        .answer_value       (answer_value),
        .answer_done        (answer_done)
    );

    // MEASURED RATES
    // The uplink rate is taken from the receive stream here, which also sees the
    // frames that this unit drops, so the port 0 status input is left unused.
    assign rate_valid[0] = uplink_rate_valid;
    assign rate_measured[0] = uplink_rate;

    for (genvar p = 1; p < 4; p++) begin : g_room_rate
        assign rate_valid[p] = rx_status_valid[p];
        assign rate_measured[p] = rx_status[p][4:0];
    end

    logic unused_status;
    assign unused_status = ^{rx_status_valid[0], rx_status[0], rx_status[1][7:5], rx_status[2][7:5], rx_status[3][7:5]};

    // REGISTERS
    reg_file u_regs (
        .clk           (clk),
        .rst_n         (rst_n),
        .write         (register_write),
        .address       (request_address),
        .write_data    (request_data),
        .read_data     (register_read_data),
        .read_hit      (register_read_hit),
        .rx_stored     (rx_stored),
        .rx_dropped    (rx_dropped),
        .rx_port_dropped (rx_port_dropped),
        .tx_good       (tx_good),
        .tx_error      (tx_error),
        .uplink_drop   (frame_dropped),
        .request_drop  (request_dropped),
        .rate_valid    (rate_valid),
        .rate_measured (rate_measured),
        .free_cells    (free_cells),
        .qm_ready      (qm_ready),
        .bist_done     (bist_done),
        .bist_pass     (bist_pass),
        .cfg_rate      (cfg_rate),
        .cfg_gap       (cfg_gap),
        .threshold     (threshold),
        .qlimit        (qlimit),
        .enable        (enable),
        .rx_rate       (rx_rate),
        .mcast_limit   (mcast_limit)
    );

endmodule
