// Quasi-static settings carried to another clock with a toggle handshake.
module config_handshake #(
    parameter int WIDTH = 14
) (
    input  logic             source_clk,
    input  logic             source_rst_n,
    input  logic             source_clear,   // target's reset seen in the source domain
    input  logic [WIDTH-1:0] source_data,
    output logic             source_settled, // target holds source_data
    input  logic             target_clk,
    input  logic             target_rst_n,
    input  logic             target_clear,   // source's reset seen in the target domain
    output logic [WIDTH-1:0] target_data,
    output logic             target_valid
);

    logic [WIDTH-1:0] hold;
    logic             request;
    logic             loaded;
    logic             acknowledge;
    logic             acknowledge_sync;
    logic             acknowledge_seen;
    logic             request_sync;
    logic             request_seen;
    logic             send;
    logic             take;

    // SOURCE
    // A new value is sent once the previous one is acknowledged, and again
    // after either side was reset.
    assign send = ~source_clear
                & (request == acknowledge_seen)
                & (~loaded | (source_data != hold));

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            request <= 1'b0;
            loaded  <= 1'b0;
        end else if (source_clear) begin
            request <= 1'b0;
            loaded  <= 1'b0;
        end else if (send) begin
            request <= ~request;
            loaded  <= 1'b1;
        end
    end

    always_ff @(posedge source_clk) begin
        if (send) begin
            hold <= source_data;
        end
    end

    // The target keeps the value that it acknowledged until the next request.
    assign source_settled = ~source_clear
                          & loaded
                          & (request == acknowledge_seen)
                          & (source_data == hold);

    sync_2ff u_acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            acknowledge_seen <= 1'b0;
        end else if (source_clear) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_sync;
        end
    end

    // TARGET
    sync_2ff u_request_sync (
        .clk   (target_clk),
        .rst_n (target_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always_ff @(posedge target_clk or negedge target_rst_n) begin
        if (!target_rst_n) begin
            request_seen <= 1'b0;
        end else if (target_clear) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    // hold is stable from the request toggle until the acknowledge returns
    assign take = ~target_clear & (request_seen != acknowledge);

    always_ff @(posedge target_clk or negedge target_rst_n) begin
        if (!target_rst_n) begin
            acknowledge  <= 1'b0;
            target_valid <= 1'b0;
            target_data  <= '0;
        end else if (target_clear) begin
            acknowledge  <= 1'b0;
            target_valid <= 1'b0;
        end else if (take) begin
            acknowledge  <= request_seen;
            target_valid <= 1'b1;
            target_data  <= hold;
        end
    end

endmodule
