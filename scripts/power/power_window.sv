// LOAD WINDOW
// Set while the workload's sustained load runs. The bench opens the load
// when it sets feeding and stops it WINDOW_CYCLES interface cycles later.
// run_workload.sh holds the traced window against the bench's own figures,
// so a change of the bench's window fails there.
// verilator tracing_off
module power_window_monitor #(
    parameter longint WINDOW_CYCLES = 6500
) (
    input logic   clk_if,
    input bit     feeding,
    input longint if_cycle
);
    import "DPI-C" function void power_window_mark(input int open);

    longint start_cycle = 0;
    bit     done        = 1'b0;

    always @(posedge feeding)
        if (!done && !power_window::open) begin
            start_cycle       = if_cycle;
            power_window::open = 1'b1;
            power_window_mark(1);
            $display("POWER window_start_ns %0d", longint'($realtime));
        end

    always @(posedge clk_if)
        if (power_window::open && if_cycle >= start_cycle + WINDOW_CYCLES) begin
            power_window::open = 1'b0;
            done               = 1'b1;
            power_window_mark(0);
            $display("POWER window_end_ns %0d", longint'($realtime));
        end
endmodule

// verilator tracing_on

bind madiun_tb power_window_monitor u_power_window (
    .clk_if   (clk_if),
    .feeding  (feeding),
    .if_cycle (if_cycle)
);
