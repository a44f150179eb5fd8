`timescale 1ns/1ps

module madiun_idle_tb;
    import "DPI-C" function void power_window_mark(input int open);

    localparam int NUM_PORTS   = 4;
    localparam int READY_CORE  = 600;      // core cycles from the core release to ready, at most
    localparam int READY_IF    = 4;        // clk_if cycles for the ready flag to reach a port

    // SETTINGS
    int     seed          = 1;
    real    core_period   = 8.695;
    real    if_period     = 20.0;
    real    test_period   = 20.0;
    longint settle_cycles = 1000;          // core cycles between ready and the window
    longint idle_cycles   = 20000;         // core cycles traced

    // CLOCKS AND PINS
    logic       clk_core   = 1'b0;
    logic       clk_if     = 1'b0;
    logic       test_clk   = 1'b0;
    logic [1:0] test_mode  = 2'b00;
    logic       rst_core_n = 1'b0;
    logic       rst_if_n   = 1'b0;
    logic [7:0] rxd [NUM_PORTS] = '{default: 8'h00};
    logic       rxv [NUM_PORTS] = '{default: 1'b0};
    wire  [7:0] txd [NUM_PORTS];
    wire        txv [NUM_PORTS];

    madiun dut (
        .clk_core   (clk_core),
        .clk_if     (clk_if),
        .test_clk   (test_clk),
        .test_mode  (test_mode),
        .rst_core_n (rst_core_n),
        .rst_if_n   (rst_if_n),
        .p0_rxd     (rxd[0]),
        .p0_rxv     (rxv[0]),
        .p0_txd     (txd[0]),
        .p0_txv     (txv[0]),
        .p1_rxd     (rxd[1]),
        .p1_rxv     (rxv[1]),
        .p1_txd     (txd[1]),
        .p1_txv     (txv[1]),
        .p2_rxd     (rxd[2]),
        .p2_rxv     (rxv[2]),
        .p2_txd     (txd[2]),
        .p2_txv     (txv[2]),
        .p3_rxd     (rxd[3]),
        .p3_rxv     (rxv[3]),
        .p3_txd     (txd[3]),
        .p3_txv     (txv[3])
    );

    // READY FLAGS
    // The netlist keeps each port's ready_seen flop, which gates its receive
    // accept and transmit, under its RTL name. A netlist that lost the name
    // fails to build here.
    wire [NUM_PORTS-1:0] ready = {
        dut.\u_core.g_port[3].u_port.ready_seen ,
        dut.\u_core.g_port[2].u_port.ready_seen ,
        dut.\u_core.g_port[1].u_port.ready_seen ,
        dut.\u_core.g_port[0].u_port.ready_seen
    };

    // CLOCK GENERATION
    // As in the locked bench: the interface clock starts at a seeded offset
    // and carries a few picoseconds of seeded jitter.
    initial begin : core_clock
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin : interface_clock
        real jitter;
        #(real'($urandom_range(0, 19999)) / 1000.0 + 1.0);
        forever begin
            jitter = real'(int'($urandom_range(0, 16)) - 8) / 1000.0;
            #(if_period / 2.0);
            clk_if = 1'b1;
            #(if_period / 2.0 + jitter);
            clk_if = 1'b0;
        end
    end

    initial begin : scan_clock
        forever begin
            #(test_period / 2.0);
            test_clk = ~test_clk;
        end
    end

    longint if_cycle = 0;

    always @(posedge clk_if)
        if_cycle <= if_cycle + 1;

    // IDLE CHECKS
    int failures = 0;
    int strobes  = 0;
    int dropouts = 0;

    always @(posedge clk_if)
        if (power_window::open) begin
            for (int port = 0; port < NUM_PORTS; port++)
                if (txv[port] !== 1'b0)
                    strobes++;
            if (ready !== {NUM_PORTS{1'b1}})
                dropouts++;
        end

    task automatic fail(string message);
        failures++;
        $display("IDLE FAIL %s", message);
    endtask

    task automatic random_delay();
        #(real'($urandom_range(1, 19999)) / 1000.0);
    endtask

    // MAIN
    initial begin : main
        longint release_cycle;
        longint ready_limit;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("idle_cycles=%d", idle_cycles));
        void'($urandom(seed));
        $display("idle run, seed %0d, %0d core cycles traced", seed, idle_cycles);

        // RESETS
        repeat (11) @(posedge clk_if);
        random_delay();
        rst_if_n = 1'b1;
        random_delay();
        rst_core_n = 1'b1;
        release_cycle = if_cycle;

        // READY
        // The limit is the locked bench's wait_ready bound, 2 interface
        // cycles after the latest ready time of the ports.
        ready_limit = release_cycle + longint'($ceil(READY_CORE * core_period / if_period)) + READY_IF + 2;
        while (ready !== {NUM_PORTS{1'b1}} && if_cycle <= ready_limit)
            @(posedge clk_if);
        if (ready !== {NUM_PORTS{1'b1}}) begin
            fail($sformatf("ports not ready %0d interface cycles after the core release (ready %b)",
                           if_cycle - release_cycle, ready));
            $finish;
        end
        $display("IDLE ready_if_cycles %0d", if_cycle - release_cycle);

        // WINDOW
        repeat (settle_cycles) @(posedge clk_core);
        power_window::open = 1'b1;
        power_window_mark(1);
        $display("POWER window_start_ns %0d", longint'($realtime));
        repeat (idle_cycles) @(posedge clk_core);
        power_window::open = 1'b0;
        power_window_mark(0);
        $display("POWER window_end_ns %0d", longint'($realtime));

        // VERDICT
        if (strobes != 0)
            fail($sformatf("%0d transmit strobes in the idle window", strobes));
        if (dropouts != 0)
            fail($sformatf("ready low in %0d interface cycles of the window", dropouts));
        if (failures == 0)
            $display("IDLE PASS");
        $finish;
    end
endmodule

`include "sram_models.sv"
