`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_HALF = 4.3475;          // 115 MHz
  localparam real IF_HALF   = 10.0;            // 50 MHz
  localparam int  WORDS     = 512;
  localparam int  MACROS    = 10;
  localparam int  EARLIEST  = 10 * WORDS + 10; // March C- and the cycles around it, as counted here
  localparam int  LATEST    = EARLIEST + 1;   // the synchronizer can resolve one edge late
  localparam int  HOLD      = 256;             // core cycles the result is watched after done

  // PINS
  logic       clk_core   = 1'b0;
  logic       clk_if     = 1'b0;
  logic [1:0] test_mode  = 2'b00;
  logic       rst_core_n = 1'b1;
  logic       rst_if_n   = 1'b1;
  wire  [7:0] txd [4];
  wire        txv [4];

  madiun dut (
    .clk_core   (clk_core),
    .clk_if     (clk_if),
    .test_clk   (1'b0),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .rst_if_n   (rst_if_n),
    .p0_rxd     (8'h00),
    .p0_rxv     (1'b0),
    .p0_txd     (txd[0]),
    .p0_txv     (txv[0]),
    .p1_rxd     (8'h00),
    .p1_rxv     (1'b0),
    .p1_txd     (txd[1]),
    .p1_txv     (txv[1]),
    .p2_rxd     (8'h00),
    .p2_rxv     (1'b0),
    .p2_txd     (txd[2]),
    .p2_txv     (txv[2]),
    .p3_rxd     (8'h00),
    .p3_rxv     (1'b0),
    .p3_txd     (txd[3]),
    .p3_txv     (txv[3])
  );

  // CLOCKS
  // The interface clock starts 3.1 ns late, so its edges never line up with
  // the core clock's.
  initial begin
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #IF_HALF clk_if = ~clk_if;
  end

  // PIN WATCH
  // Pins are read at the falling edge of clk_core, half a cycle after the
  // registers behind them change.
  bit  released = 1'b0;
  int  cycle = 0;                              // falling clk_core edges from the release edge on
  int  done_cycle = -1;
  int  stray = 0;                              // cycles with a pin high that should be low
  int  changed = 0;                            // cycles after done with another result
  logic [7:0] result;

  function automatic bit others_high();
    for (int port = 1; port < 4; port++) begin
      if (txv[port] !== 1'b0 || txd[port] !== 8'h00) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk_core) begin
    if (released) begin
      cycle++;
      if (others_high()) begin
        stray++;
      end
      if (done_cycle < 0) begin
        if (txv[0] === 1'b1) begin
          done_cycle = cycle;
          result = txd[0];
        end else if (txv[0] !== 1'b0 || txd[0] !== 8'h00) begin
          stray++;
        end
      end else if (txv[0] !== 1'b1 || txd[0] !== result) begin
        changed++;
      end
    end
  end

  int    seed = 1;
  string verdict;
  bit    passed;

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // RESET INTO BIST
    // The resets are held for ten clk_if cycles, two more than the minimum.
    // Most flops take their reset from a synchronizer that starts from a
    // random value and may never fall, so they are cleared by the clock edges
    // in reset, as the level-sensitive reset does in silicon.
    #10 rst_core_n = 1'b0;
    rst_if_n = 1'b0;
    #10 test_mode = 2'b01;
    #200;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_if_n = 1'b1;
    released = 1'b1;

    // RESULT
    wait (done_cycle >= 0 || cycle > 2 * LATEST);
    if (done_cycle >= 0) begin
      wait (cycle >= done_cycle + HOLD);
    end

    // VERDICT
    passed = done_cycle >= EARLIEST && done_cycle <= LATEST && result === 8'h8f && stray == 0 && changed == 0;
    if (done_cycle < 0) begin
      verdict = $sformatf("done never rose in %0d core cycles", cycle);
    end else begin
      verdict = $sformatf("done after %0d core cycles (%0d to %0d), ", done_cycle, EARLIEST, LATEST);
      if (result[7] === 1'b1) begin
        verdict = {verdict, $sformatf("pass bit set, index %0d", result[3:0])};
      end else begin
        verdict = {verdict, $sformatf("pass bit clear, lowest failing macro %0d of %0d", result[3:0], MACROS)};
      end
    end
    if (done_cycle >= 0 && result[6:4] !== 3'b000) begin
      verdict = {verdict, $sformatf(", p0_txd %b", result)};
    end
    if (stray != 0) begin
      verdict = {verdict, $sformatf(", pins high outside the result in %0d cycles", stray)};
    end
    if (changed != 0) begin
      verdict = {verdict, $sformatf(", result changed in %0d of %0d cycles after done", changed, HOLD)};
    end
    $display("%s bist_sim: %s, seed %0d", passed ? "PASS" : "FAIL", verdict, seed);
    if (!passed) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
