// TRACED WINDOW
// verilator tracing_off
package power_window;
    bit open = 1'b0;
endpackage
// verilator tracing_on

// COUNTING CLOCK GATE
// The kit's gate with its enable latch open while CLK is low. It also counts
// the rising edges of CLK inside the window and those that pass, and prints
// both at the end of the run.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
    reg     enable;
    // verilator tracing_off
    longint edges  = 0;
    longint passed = 0;
    longint tested = 0;
    // verilator tracing_on

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

    always @(posedge CLK)
        if (power_window::open) begin
            edges  += 1;
            passed += longint'(enable);
            tested += longint'(SCE);
        end

    final
        $display("GATE %m %0d %0d %0d", edges, passed, tested);
endmodule
