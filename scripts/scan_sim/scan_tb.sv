`timescale 1ns/1ps

module scan_tb;

  // CHAIN MAP
  // CHAIN_LENGTH, CHAIN_START, FLOPS, LONGEST, and flop_q and flop_d of
  // every chain flop in chain order, scan input first
  `include "scan_map.svh"

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;                  // flush bits past the longest chain
  localparam int SHIFTS = LONGEST + MARGIN;

  // PINS
  logic       test_clk   = 1'b0;
  logic [1:0] test_mode  = 2'b00;
  logic       rst_core_n = 1'b1;
  logic       rst_if_n   = 1'b1;
  logic [7:0] rxd [4]    = '{default: 8'h00};
  wire  [7:0] txd [4];
  wire        txv [4];

  madiun dut (
    .clk_core   (1'b0),
    .clk_if     (1'b0),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .rst_if_n   (rst_if_n),
    .p0_rxd     (rxd[0]),
    .p0_rxv     (1'b0),
    .p0_txd     (txd[0]),
    .p0_txv     (txv[0]),
    .p1_rxd     (rxd[1]),
    .p1_rxv     (1'b0),
    .p1_txd     (txd[1]),
    .p1_txv     (txv[1]),
    .p2_rxd     (rxd[2]),
    .p2_rxv     (1'b0),
    .p2_txd     (txd[2]),
    .p2_txv     (txv[2]),
    .p3_rxd     (rxd[3]),
    .p3_rxv     (1'b0),
    .p3_txd     (txd[3]),
    .p3_txv     (txv[3])
  );

  // PATTERNS AND RESULTS
  bit             pattern  [2][CHAINS][SHIFTS];
  bit             observed [2][CHAINS][SHIFTS];
  logic [FLOPS-1:0] d_before;
  logic [FLOPS-1:0] captured;
  int             measured [2][CHAINS];
  int             load_errors [CHAINS];
  int             capture_errors [CHAINS];
  int             unload_errors [CHAINS];

  // One test_clk cycle per edge. Group g shifts on edges g, g+4, ... after
  // shift is entered, so each group's inputs change just before its own
  // edge and hold for four cycles.
  task automatic shift(input int load);
    for (int edge_index = 0; edge_index < 4 * SHIFTS; edge_index++) begin
      int group = edge_index % 4;
      int bit_index = edge_index / 4;
      for (int i = 0; i < 4; i++) begin
        rxd[group][i] = pattern[load][4 * group + i][bit_index];
      end
      #4;
      for (int i = 0; i < 4; i++) begin
        observed[load][4 * group + i][bit_index] = txd[group][i];
      end
      #1 test_clk = 1'b1;
      #10 test_clk = 1'b0;
      #5;
    end
  endtask

  // Delay from scan input to scan output, in shifts of the chain's group
  function automatic int flush_length(input int load, input int chain);
    for (int delay = 1; delay <= SHIFTS - MARGIN; delay++) begin
      bit match = 1'b1;
      for (int n = delay; n < SHIFTS; n++) begin
        if (observed[load][chain][n] != pattern[load][chain][n - delay]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // After a load, position j holds the bit shifted in SHIFTS-1-j shifts ago.
  task automatic check_load(input int load);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (flop_q[CHAIN_START[chain] + position] !== pattern[load][chain][SHIFTS - 1 - position]) begin
          load_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    int seed = 1;
    string activity;
    int failures = 0;
    string failed_chains;
    int started;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The second pattern inverts every other bit of the first, so any two
    // neighbours on a chain differ in at least one of the two loads.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int n = 0; n < SHIFTS; n++) begin
        pattern[0][chain][n] = 1'($urandom);
        pattern[1][chain][n] = pattern[0][chain][n] ^ 1'(n);
      end
    end
    started = $time;

    // RESET INTO SHIFT
    // test_mode enters the scan pair while both resets are asserted. The
    // resets of the shift-phase counters come from the synchronizers, which
    // start from random values, so a counter may never see a falling reset
    // edge. Four test_clk pulses in reset clear the counters in any case, as
    // the level-sensitive reset does in silicon.
    #10 rst_core_n = 1'b0;
    rst_if_n = 1'b0;
    #10 test_mode = 2'b11;
    repeat (4) begin
      #5 test_clk = 1'b1;
      #10 test_clk = 1'b0;
      #5;
    end
    rst_core_n = 1'b1;
    rst_if_n = 1'b1;
    #20;

    // LOAD
    shift(0);
    check_load(0);

    // CAPTURE
    // Each mode change leaves one idle test_clk period before the next edge.
    test_mode = 2'b10;
    #20;
    #4 d_before = flop_d;
    #1 test_clk = 1'b1;
    #10 test_clk = 1'b0;
    #5 captured = flop_q;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int flop = CHAIN_START[chain] + position;
        if (captured[flop] !== d_before[flop]) begin
          capture_errors[chain]++;
        end
      end
    end

    // UNLOAD WHILE LOADING THE SECOND PATTERN
    // The shift-mode power is taken from this load alone.
    test_mode = 2'b11;
    #20;
    if ($value$plusargs("activity=%s", activity)) begin
      $dumpfile(activity);
      $dumpvars(0, dut);
    end
    shift(1);
    check_load(1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int n = 0; n < CHAIN_LENGTH[chain]; n++) begin
        if (observed[1][chain][n] !== captured[CHAIN_START[chain] + CHAIN_LENGTH[chain] - 1 - n]) begin
          unload_errors[chain]++;
        end
      end
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      measured[0][chain] = flush_length(0, chain);
      measured[1][chain] = flush_length(1, chain);
      chain_failed = measured[0][chain] != CHAIN_LENGTH[chain] || measured[1][chain] != CHAIN_LENGTH[chain]
                     || load_errors[chain] != 0 || capture_errors[chain] != 0 || unload_errors[chain] != 0;
      if (chain_failed) begin
        failures++;
        failed_chains = {failed_chains, $sformatf(" %0d", chain)};
      end
      $display("chain %2d  group %0d  %s  length %4d  flush %4d %4d  load errors %0d  capture errors %0d  unload errors %0d  %s",
               chain, chain / 4, chain % 4 == 3 ? "if  " : "core", CHAIN_LENGTH[chain],
               measured[0][chain], measured[1][chain], load_errors[chain], capture_errors[chain],
               unload_errors[chain], chain_failed ? "FAIL" : "ok");
    end
    $display("%0d flops on 16 chains, %0d shifts a load, %0d test_clk periods, seed %0d",
             FLOPS, SHIFTS, ($time - started) / 20, seed);
    if (failures != 0) begin
      $display("FAIL scan_sim: %0d of 16 chains failed (chains%s), %0d flops, seed %0d",
               failures, failed_chains, FLOPS, seed);
      $fatal(1);
    end
    $display("PASS scan_sim: 16 chains, %0d flops, flush, load, capture and unload clean, seed %0d", FLOPS, seed);
    $finish;
  end

endmodule
