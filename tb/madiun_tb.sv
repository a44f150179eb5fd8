`timescale 1ns/1ps

module madiun_tb;
  import ref_model::*;

  // SETTINGS
  string  test_name    = "basic";
  int     seed         = 1;
  real    core_period  = 8.695;
  real    if_period    = 20.0;
  real    test_period  = 20.0;
  real    time_limit   = 1500000.0;    // ns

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

  // A build for another bank count tests the core, which owns NUM_BANKS,
  // because the pad ring passes the pins straight through.
`ifdef MADIUN_BANKS
  madiun_core #(
    .NUM_BANKS (`MADIUN_BANKS)
  ) dut (
`else
  madiun dut (
`endif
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

  // BENCH STATE
  scoreboard   sb;
  longint      if_cycle     = 0;
  longint      core_cycle   = 0;
  bit          monitor_on   = 1'b0;
  int          next_frame   = 1;
  int          next_seq     = 0;
  int          phy_rate   [NUM_PORTS] = '{default: 16};
  rx_item      rx_queue   [NUM_PORTS][$];
  bit          rx_active  [NUM_PORTS] = '{default: 1'b0};
  bit          rx_abort   [NUM_PORTS] = '{default: 1'b0};
  bit          tx_active  [NUM_PORTS] = '{default: 1'b0};
  tx_frame     tx_current [NUM_PORTS];
  longint      last_strobe[NUM_PORTS] = '{default: 0};
  longint      rx_last    [NUM_PORTS] = '{default: 0};
  bit          feeding    = 1'b0;
  bit          settle     = 1'b1;     // writes wait until every port has them

  // CLOCK GENERATION
  // The interface clock starts at a seeded offset and carries a few
  // picoseconds of seeded jitter, so that its phase against the core clock
  // drifts through every relation instead of repeating.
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

  always @(posedge clk_if)
    if_cycle <= if_cycle + 1;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // RECEIVE DRIVERS
  // Strobes fall on the slots of a phase accumulator at the PHY's rate, and
  // idle bytes carry noise to show that they are ignored.
  task automatic rx_driver(int port);
    rx_item item;
    int     sum;
    int     index;
    int     idle_left;
    bit     active;
    sum       = int'($urandom_range(0, 15));
    index     = 0;
    idle_left = 0;
    active    = 1'b0;
    item      = null;
    forever begin
      @(negedge clk_if);
      if (rx_abort[port]) begin
        if (active) begin
          rx_ended(port, item, last_strobe_in(port));
          if (item.record != null) begin
            item.record.errored         = 1'b1;
            item.record.may_invert      = 1'b1;
            item.record.invert_exact    = 1'b0;
            item.record.count_ambiguous = 1'b1;
          end
        end
        active = 1'b0;
        rx_queue[port] = {};
        rx_abort[port] = 1'b0;
        idle_left = 0;
      end
      if (!active) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if (rx_queue[port].size() > 0 && rx_queue[port][0].not_before <= if_cycle + 1) begin
          item   = rx_queue[port].pop_front();
          active = 1'b1;
          index  = 0;
        end
      end
      rx_active[port] = active;
      rxv[port] = 1'b0;
      rxd[port] = 8'($urandom());
      if (active) begin
        sum += item.rate;
        if (sum >= 16) begin
          sum -= 16;
          rxv[port] = 1'b1;
          rxd[port] = item.bytes[index];
          if (index == 0)
            rx_started(port, item, if_cycle + 1);
          rx_last[port] = if_cycle + 1;
          index++;
          if (index == item.bytes.size()) begin
            rx_ended(port, item, if_cycle + 1);
            active    = 1'b0;
            idle_left = item.gap_after;
          end
        end
      end
    end
  endtask

  function automatic longint last_strobe_in(int port);
    return rx_last[port];
  endfunction

  function automatic void rx_started(int port, rx_item item, longint t);
    item.started     = 1'b1;
    item.start_cycle = t;
    if (item.kind == ITEM_REQUEST)
      item.record = sb.request_start(item, t);
    else
      item.record = sb.rx_start(item, port, t);
    if (ref_model::verbose != 0)
      note($sformatf("rx port %0d cycle %0d: %0d bytes at rate %0d, id %h, mask %b, %s%s%s", port, t,
                     item.bytes.size(), item.rate, item.record.id, item.record.egress_mask,
                     item.record.must_drop ? "must drop " : "", item.record.droppable ? "droppable " : "",
                     item.record.errored ? "errored" : ""));
  endfunction

  function automatic void rx_ended(int port, rx_item item, longint t);
    item.end_cycle = t;
    item.done      = 1'b1;
    sb.rx_end(item.record, port, t, item.rate);
  endfunction

  // TRANSMIT MONITOR
  // Outputs are sampled at the falling edge, half a cycle after they change.
  always @(negedge clk_if) begin
    if (monitor_on) begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (txv[e] === 1'b1) begin
          if (!tx_active[e]) begin
            tx_current[e]      = new();
            tx_current[e].port = e;
            tx_active[e]       = 1'b1;
          end
          tx_current[e].bytes.push_back(txd[e]);
          tx_current[e].cycles.push_back(if_cycle);
          last_strobe[e] = if_cycle;
        end else if (tx_active[e] && (if_cycle - last_strobe[e] >= 4 || !rst_if_n)) begin
          tx_active[e] = 1'b0;
          sb.tx_done(tx_current[e]);
          if (ref_model::verbose != 0)
            note($sformatf("tx port %0d cycles %0d to %0d: %0d bytes, rate %0d, FCS state %0d, id %h", e,
                           tx_current[e].first(), tx_current[e].last(), tx_current[e].bytes.size(),
                           tx_current[e].rate, tx_current[e].state,
                           (tx_current[e].bytes.size() >= 22) ? read_be32(tx_current[e].bytes, (e == 0) ? 18 : 14) : 0));
        end
      end
    end
  end

  // FRAME BUILDING
  function automatic int random_length(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic rx_item data_item(int port, int length, int mask, int fcs_mode);
    rx_item item;
    item = new();
    build_frame(item.bytes, length, frame_id(next_frame), (port == 0) ? tag_control(TYPE_DATA, mask) : -1, fcs_mode);
    next_frame++;
    item.rate      = phy_rate[port];
    item.gap_after = 8 + int'($urandom_range(0, 2));
    return item;
  endfunction

  function automatic rx_item send(int port, int length, int mask = 'hE, int fcs_mode = 0);
    rx_item item;
    item = data_item(port, length, mask, fcs_mode);
    rx_queue[port].push_back(item);
    return item;
  endfunction

  function automatic rx_item send_tagged(int port, int length, int control);
    rx_item item;
    item = new();
    build_frame(item.bytes, length, frame_id(next_frame), control, 0);
    next_frame++;
    item.rate      = phy_rate[port];
    item.gap_after = 8;
    rx_queue[port].push_back(item);
    return item;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_if);
  endtask

  task automatic wait_sent(rx_item item);
    while (!item.done)
      @(posedge clk_if);
  endtask

  task automatic wait_rx_idle();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk_if);
      busy = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++)
        if (rx_queue[p].size() > 0 || rx_active[p])
          busy = 1'b1;
    end
  endtask

  // Waits stop_at every frame that must leave has left and the pins are
  // quiet, then closes the books on the frames that did not.
  task automatic drain(int quiet_cycles = 300, int limit = 40000);
    longint start;
    longint quiet;
    bit     pending;
    wait_rx_idle();
    start = if_cycle;
    forever begin
      @(posedge clk_if);
      quiet = if_cycle;
      for (int e = 0; e < NUM_PORTS; e++)
        if (tx_active[e] || (if_cycle - last_strobe[e]) < quiet)
          quiet = tx_active[e] ? 0 : if_cycle - last_strobe[e];
      pending = 1'b0;
      for (int e = 0; e < NUM_PORTS; e++)
        for (int s = 0; s < NUM_PORTS; s++)
          foreach (sb.streams[e][s][i])
            if (!(sb.streams[e][s][i].droppable || sb.streams[e][s][i].errored ||
                  ((sb.streams[e][s][i].optional_mask >> e) & 1)))
              pending = 1'b1;
      if (quiet >= quiet_cycles && (!pending || quiet >= 8 * quiet_cycles))
        break;
      if (if_cycle - start > limit) begin
        fail($sformatf("ports still busy %0d cycles into a drain", limit));
        break;
      end
    end
    sb.finalize();
  endtask

  // RESETS
  task automatic assert_reset(bit core, bit iface);
    note($sformatf("reset asserted in cycle %0d: core %0d, interface %0d", if_cycle, core, iface));
    if (core) begin
      rst_core_n = 1'b0;
      sb.core_reset(if_cycle);
    end
    if (iface) begin
      rst_if_n = 1'b0;
      sb.if_reset(if_cycle);
    end
  endtask

  task automatic release_reset(bit core, bit iface);
    note($sformatf("reset released in cycle %0d: core %0d, interface %0d", if_cycle, core, iface));
    if (core) begin
      rst_core_n = 1'b1;
      sb.core_release(if_cycle);
    end
    if (iface) begin
      rst_if_n = 1'b1;
      sb.if_release(if_cycle);
    end
  endtask

  // The shortest reset the interface allows: eight interface cycles
  task automatic pulse_reset(bit core, bit iface);
    assert_reset(core, iface);
    #(if_period * 8.0 + 0.05);
    release_reset(core, iface);
  endtask

  task automatic random_delay();
    #(real'($urandom_range(1, 19999)) / 1000.0);
  endtask

  task automatic wait_ready();
    while (if_cycle <= sb.ready_latest() + 2)
      @(posedge clk_if);
  endtask

  task automatic bring_up();
    wait_cycles(2);
    monitor_on = 1'b1;
    wait_cycles(9);
    random_delay();
    release_reset(1'b0, 1'b1);
    random_delay();
    release_reset(1'b1, 1'b0);
    wait_ready();
  endtask

  // CONFIGURATION ACCESS
  function automatic rx_item request_item(int op, int addr, logic [31:0] data, int length, int fcs_mode);
    rx_item item;
    item      = new();
    item.kind = ITEM_REQUEST;
    item.seq  = next_seq;
    next_seq  = (next_seq + 1) & 'hFF;
    build_request(item.bytes, item.seq, op, addr, data, length, fcs_mode);
    item.rate      = phy_rate[0];
    item.gap_after = 8;
    return item;
  endfunction

  // Requests that the engine must drop: sent, and no answer may follow
  task automatic send_request(int op, int addr, logic [31:0] data, int length = 64, int fcs_mode = 0);
    rx_item item;
    item = request_item(op, addr, data, length, fcs_mode);
    rx_queue[0].push_front(item);
    sb.cfg_drops++;
    wait_sent(item);
  endtask

  // Waits for the answer to one request and checks it
  task automatic await_answer(input rx_item item, input int op, input int addr,
                              output logic [31:0] value, output int status);
    tx_frame     answer;
    longint      start;
    int          found;
    int          between;
    logic [31:0] expected;
    int          expected_status;

    expected_status = (sb.regs.known(addr) && (op == OP_READ || op == OP_WRITE)) ? 0 : 1;
    start  = if_cycle;
    found  = -1;
    value  = 0;
    status = -1;
    while (found < 0) begin
      foreach (sb.answers[i])
        if (found < 0 && sb.answers[i].bytes.size() > 16 && sb.answers[i].bytes[16] == item.seq)
          found = i;
      if (found >= 0)
        break;
      if (if_cycle - start > 40000) begin
        fail($sformatf("no answer to request %0d (operation %0d, address %h)", item.seq, op, addr));
        return;
      end
      @(posedge clk_if);
    end
    for (int i = 0; i < found; i++)
      fail($sformatf("answer with sequence number %0d has no request waiting for it", sb.answers[i].bytes[16]));
    answer = sb.answers[found];
    for (int i = 0; i <= found; i++)
      void'(sb.answers.pop_front());

    // ahead of frames queued after the request
    between = 0;
    foreach (sb.data_starts0[i])
      if (sb.data_starts0[i] > item.end_cycle + 64 && sb.data_starts0[i] < answer.first())
        between++;
    if (between > 0)
      fail($sformatf("%0d frames left the uplink between request %0d and its answer", between, item.seq));
    sb.data_starts0 = {};

    if (answer.state != FCS_GOOD || answer.bytes.size() != 64)
      fail($sformatf("answer %0d has %0d bytes and FCS state %0d", item.seq, answer.bytes.size(), answer.state));
    for (int i = 0; i < 6; i++)
      if (answer.bytes[i] != item.bytes[i + 6] || answer.bytes[i + 6] != item.bytes[i])
        fail($sformatf("answer %0d does not swap the request's addresses", item.seq));
    if (tag_of(answer.bytes) != tag_control(TYPE_ANSWER, 0))
      fail($sformatf("answer %0d carries tag %h", item.seq, tag_of(answer.bytes)));
    if (answer.bytes[17] != op || answer.bytes[18] != byte'(addr))
      fail($sformatf("answer %0d echoes operation %0d address %h", item.seq, answer.bytes[17], answer.bytes[18]));
    for (int i = 24; i < 60 && i < answer.bytes.size(); i++)
      if (answer.bytes[i] != 0)
        fail($sformatf("answer %0d byte %0d is %h, not padding", item.seq, i, answer.bytes[i]));
    status = answer.bytes[19];
    value  = read_be32(answer.bytes, 20);
    if (status != expected_status)
      fail($sformatf("address %h operation %0d answered status %0d, expected %0d", addr, op, status, expected_status));
    if (expected_status == 0 && !sb.regs.dynamic(addr)) begin
      expected = sb.regs.value(addr);
      if (value !== expected)
        fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end
  endtask

  // Writes that reach the ports between frames wait stop_at every port has
  // surely taken them, so that later frames are judged on the new value.
  function automatic bit reaches_ports(int addr);
    return addr == REG_CONTROL || (addr >= 'h10 && ((addr & 'hF) == OFS_RATE || (addr & 'hF) == OFS_GAP));
  endfunction

  task automatic cfg_access(input int op, input int addr, input logic [31:0] data,
                            output logic [31:0] value, output int status);
    rx_item item;
    item = request_item(op, addr, data, 64, 0);
    rx_queue[0].push_front(item);
    wait_sent(item);
    if (op == OP_WRITE && sb.regs.known(addr))
      sb.register_written(item.end_cycle, addr, data);
    await_answer(item, op, addr, value, status);
    if (op == OP_WRITE && reaches_ports(addr) && settle)
      while (if_cycle < item.end_cycle + SETTLE)
        @(posedge clk_if);
  endtask

  task automatic cfg_read(input int addr, output logic [31:0] value);
    int status;
    cfg_access(OP_READ, addr, 0, value, status);
  endtask

  task automatic cfg_write(input int addr, input logic [31:0] data);
    logic [31:0] value;
    int          status;
    cfg_access(OP_WRITE, addr, data, value, status);
  endtask

  task automatic check_reg(int addr);
    logic [31:0] value;
    cfg_read(addr, value);
  endtask

  task automatic check_counter(int port, int offset);
    logic [31:0] value;
    int          low;
    int          high;
    cfg_read(port_reg(port, offset), value);
    sb.counter_range(port, offset, low, high);
    if (value > 16'hFFFF || int'(value) < low || int'(value) > high)
      fail($sformatf("port %0d counter %0d reads %0d, expected %0d to %0d", port, offset, value, low, high));
  endtask

  task automatic check_port_counters(int port);
    if (port != 0) begin
      check_counter(port, OFS_RX_FRAMES);
      check_counter(port, OFS_RX_DROPS);
    end
    check_counter(port, OFS_TX_FRAMES);
    check_counter(port, OFS_TX_ERRORS);
  endtask

  task automatic check_status(bit quiet);
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    if (!value[16])
      fail("STATUS does not show the switch ready");
    if ((value & ~32'h0007_03FF) != 0)
      fail($sformatf("STATUS has unlisted bits set: %h", value));
    if (quiet && value[9:0] != BUFFER_CELLS)
      fail($sformatf("STATUS shows %0d free cells with the switch idle, expected %0d", value[9:0], BUFFER_CELLS));
  endtask

  task automatic check_rx_rate(int port, int expected);
    logic [31:0] value;
    cfg_read(port_reg(port, OFS_RX_RATE), value);
    if (value != expected)
      fail($sformatf("port %0d RX_RATE reads %0d, expected %0d", port, value, expected));
  endtask

  // The uplink measures its own configuration requests as well
  task automatic check_rx_rate_model(int port);
    logic [31:0] value;
    int_queue_t  allowed;
    bit          found;
    cfg_read(port_reg(port, OFS_RX_RATE), value);
    sb.measured_span(port, if_cycle - 4 * SETTLE, if_cycle, allowed);
    found = 1'b0;
    foreach (allowed[i])
      if (value == allowed[i])
        found = 1'b1;
    if (!found)
      fail($sformatf("port %0d RX_RATE reads %0d, expected one of%s", port, value, sb.rates_text(allowed)));
  endtask

  // RUN END
  task automatic finish_run();
    if (sb.answers.size() > 0)
      fail($sformatf("%0d answers came without a request waiting", sb.answers.size()));
    $display("frames checked %0d, cut-through %0d, stored %0d", sb.frames_checked, sb.cut_frames, sb.stored_frames);
    $display("FIGURE cycles %0d", core_cycle);
    if (ref_model::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", ref_model::errors);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(time_limit);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, time_limit));
    $display("BENCH FAIL with %0d errors", ref_model::errors);
    $finish;
  end

  // TRAFFIC
  // Keeps a port's receive queue topped up stop_at the given cycle or stop_at
  // feeding stops. A negative mask picks one room at random per frame.
  task automatic feed(int port, longint stop_at, int low, int high, int mask, int idle = 8);
    rx_item item;
    int     room;
    while (if_cycle < stop_at && feeding) begin
      if (rx_queue[port].size() < 2) begin
        if (mask < 0) begin
          room = int'($urandom_range(1, 3));
          item = send(port, random_length(low, high), 1 << room);
        end else begin
          item = send(port, random_length(low, high), mask);
        end
        item.gap_after = idle + int'($urandom_range(0, idle / 4));
      end
      @(posedge clk_if);
    end
  endtask

  task automatic stop_traffic();
    feeding = 1'b0;
    @(posedge clk_if);
  endtask

  function automatic int mixed_length();
    int pick;
    pick = int'($urandom_range(0, 9));
    if (pick < 3)
      return random_length(64, 128);
    if (pick < 8)
      return random_length(129, 600);
    return random_length(601, 1000);
  endfunction

  task automatic feed_mixed(int port, longint stop_at, int mask);
    while (if_cycle < stop_at && feeding) begin
      if (rx_queue[port].size() < 2)
        void'(send(port, mixed_length(), mask));
      @(posedge clk_if);
    end
  endtask

  // RUN: SUSTAINED WORKLOAD
  // Every port at 400 Mb/s. Rooms oversubscribe the uplink three times over
  // and the uplink broadcasts to the rooms, whose egress needs GAP slots per
  // frame against eight idle cycles at the ingress, so every egress backs up.
  task automatic run_workload();
    longint load_start;
    longint window_from;
    longint window_to;
    real    share;
    real    lowest;
    real    used;
    real    offered;
    bring_up();
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);
    cfg_write(port_reg(0, OFS_QLIMIT), 64);
    cfg_write(REG_MCAST_LIMIT, 64);
    for (int q = 0; q <= NUM_PORTS; q++)
      sb.congested[q] = 1'b1;

    load_start  = if_cycle;
    window_from = load_start + 1500;
    window_to   = load_start + 6500;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    feeding = 1'b1;
    fork
      feed_mixed(0, window_to, 'hE);
      feed_mixed(1, window_to, 0);
      feed_mixed(2, window_to, 0);
      feed_mixed(3, window_to, 0);
    join
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    drain();

    lowest = 100.0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      share = sb.line_share(e, window_from, window_to, used, offered);
      $display("port %0d egress: %0.1f of %0.1f slots used while a frame waited (%0.2f%%)", e, used, offered, share);
      if (share < lowest)
        lowest = share;
    end
    $display("FIGURE line_rate_pct %0.2f", lowest);
    if (sb.cut_latency >= 0)
      $display("FIGURE cut_through_latency_ns %0d", longint'(real'(sb.cut_latency) * if_period));
    check_status(1'b1);
    for (int p = 1; p < NUM_PORTS; p++) begin
      check_counter(p, OFS_RX_FRAMES);
      check_counter(p, OFS_RX_DROPS);
    end
    check_counter(0, OFS_TX_FRAMES);
    check_counter(1, OFS_TX_ERRORS);
  endtask

  // RUN: BASIC FORWARDING
  task automatic run_basic();
    rx_item items[$];
    rx_item probe;
    int     lengths[$];
    bring_up();
    cfg_write(port_reg(1, OFS_RATE), 16);
    cfg_write(port_reg(2, OFS_RATE), 16);
    cfg_write(port_reg(3, OFS_RATE), 16);
    cfg_write(port_reg(2, OFS_GAP), 12);
    cfg_write(port_reg(3, OFS_GAP), 40);
    phy_rate[1] = 16;
    phy_rate[2] = 8;
    phy_rate[3] = 5;

    // upstream, with tags and new FCS
    lengths = '{64, 65, 200, 700, 1522, 127};
    foreach (lengths[i])
      void'(send(1, lengths[i]));
    lengths = '{64, 100, 400, 600};
    foreach (lengths[i])
      void'(send(2, lengths[i]));
    lengths = '{64, 128, 250};
    foreach (lengths[i])
      void'(send(3, lengths[i]));

    // downstream unicast and multicast interleaved, minimum sizes included
    void'(send(0, 64, 'h6));
    void'(send(0, 64, 'h2));
    void'(send(0, 64, 'h4));
    void'(send(0, 200, 'hE));
    void'(send(0, 65, 'h8));
    void'(send(0, 100, 'h2));
    void'(send(0, 64, 'hA));
    void'(send(0, 300, 'h4));
    void'(send(0, 64, 'hE));
    void'(send(0, 80, 'h8));
    void'(send(0, 66, 'h3));
    void'(send(0, 150, 'hC));
    void'(send(0, 64, 'h2));
    void'(send(0, 400, 'hE));
    void'(send(0, 64, 'h4));
    void'(send(0, 64, 'h8));
    drain();

    // Short frames pile up behind a long one at a slow egress, so each is
    // stored whole before its egress takes it. The lengths vary around one
    // cell in both directions.
    for (int p = 0; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), (p == 0) ? 8 : 4);
    void'(send(1, 300));
    lengths = '{64, 68, 66, 70, 65, 69, 67};
    foreach (lengths[i])
      void'(send(1, lengths[i]));
    for (int room = 1; room < NUM_PORTS; room++)
      void'(send(0, 200, 1 << room));
    lengths = '{64, 72, 66, 73, 70, 65, 80, 71};
    foreach (lengths[i])
      for (int room = 1; room < NUM_PORTS; room++)
        void'(send(0, lengths[i] + room - 1, 1 << room));
    drain();
    for (int p = 0; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);

    // a long frame into an idle uplink at an equal rate goes by cut-through
    probe = send(1, 900);
    drain();
    if (probe.record == null || !probe.record.cut_through[0])
      fail("a 900-byte frame from room 1 at 400 Mb/s did not go to the idle uplink by cut-through");
    else
      $display("cut-through latency, first byte in to first byte out: %0d ns",
               longint'(real'(probe.record.tx_start[0] - probe.record.rx_start) * if_period));
    probe = send(0, 900, 'h2);
    drain();
    if (probe.record == null || !probe.record.cut_through[1])
      fail("a 900-byte frame to idle room 1 did not go by cut-through");
    if (sb.cut_latency >= 0)
      $display("FIGURE cut_through_latency_ns %0d", longint'(real'(sb.cut_latency) * if_period));

    check_status(1'b1);
    for (int p = 0; p < NUM_PORTS; p++)
      check_port_counters(p);
  endtask

  // RUN: REGISTER RESET VALUES AND WRITES
  task automatic run_registers();
    logic [31:0] value;
    int          status;
    int          values[$];
    bring_up();
    settle = 1'b0;

    // reset values
    for (int addr = 0; addr <= REG_CFG_DROPS; addr++)
      if (addr != REG_STATUS && addr != REG_CFG_DROPS)
        check_reg(addr);
    check_status(1'b1);
    cfg_read(REG_CFG_DROPS, value);
    if (value != 0)
      fail($sformatf("CFG_DROPS reads %0d after reset", value));
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int offset = OFS_RATE; offset <= OFS_QLIMIT; offset++)
        check_reg(port_reg(p, offset));
      check_rx_rate_model(p);
      check_port_counters(p);
      if (p == 0) begin
        check_counter(0, OFS_RX_FRAMES);
        check_counter(0, OFS_RX_DROPS);
      end
    end

    // unknown addresses and operations
    cfg_access(OP_READ, 'h05, 0, value, status);
    cfg_access(OP_READ, 'h0F, 0, value, status);
    cfg_access(OP_WRITE, port_reg(0, 9), 32'h1234, value, status);
    cfg_access(OP_READ, 'h50, 0, value, status);
    cfg_access(OP_READ, 'hFF, 0, value, status);
    cfg_access(0, REG_ID, 0, value, status);
    cfg_access(3, REG_CONTROL, 32'h0, value, status);
    check_reg(REG_CONTROL);

    // read-only registers ignore writes
    cfg_write(REG_ID, 32'h0);
    cfg_access(OP_WRITE, REG_STATUS, 32'hFFFF_FFFF, value, status);
    if (value[9:0] != BUFFER_CELLS || !value[16])
      fail($sformatf("a write to STATUS answered %h", value));
    cfg_access(OP_WRITE, port_reg(1, OFS_RX_RATE), 32'h1F, value, status);
    if (value != 0)
      fail($sformatf("a write to RX_RATE answered %h", value));

    // fields and clamps
    cfg_write(REG_CONTROL, 32'hFFFF_FFF5);
    cfg_write(REG_CONTROL, 32'h0000_000F);
    cfg_write(REG_MCAST_LIMIT, 32'hFFFF_FFFF);
    cfg_write(REG_MCAST_LIMIT, 32'h0000_00AB);
    values = '{0, 3, 17, 31, 32'hFFFF_FFFF, 4, 16, 9};
    foreach (values[i])
      cfg_write(port_reg(1, OFS_RATE), values[i]);
    values = '{0, 7, 8, 9, 32'hFFFF_FFFF, 13};
    foreach (values[i])
      cfg_write(port_reg(2, OFS_THRESHOLD), values[i]);
    cfg_write(port_reg(1, OFS_GAP), 32'h0000_01FF);
    cfg_write(port_reg(3, OFS_QLIMIT), 32'hFFFF_FFFF);

    // bits above the field are ignored before the clamp
    values = '{32'h0000_0108, 32'h0000_0020, 32'h8000_002C};
    foreach (values[i])
      cfg_write(port_reg(1, OFS_RATE), values[i]);
    check_reg(port_reg(1, OFS_RATE));
    values = '{32'h0000_010C, 32'h0001_0005};
    foreach (values[i])
      cfg_write(port_reg(2, OFS_THRESHOLD), values[i]);
    check_reg(port_reg(2, OFS_THRESHOLD));

    // distinct values everywhere, then read back to find aliases
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 0)
        cfg_write(port_reg(p, OFS_RATE), 5 + 3 * p);
      cfg_write(port_reg(p, OFS_GAP), 24 + 7 * p);
      if (p != 2)
        cfg_write(port_reg(p, OFS_THRESHOLD), 10 + 5 * p);
      cfg_write(port_reg(p, OFS_QLIMIT), 100 + 11 * p);
    end
    cfg_write(port_reg(0, OFS_RATE), 12);
    for (int addr = REG_CONTROL; addr <= REG_MCAST_LIMIT; addr++)
      if (addr != REG_STATUS)
        check_reg(addr);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int offset = OFS_RATE; offset <= OFS_QLIMIT; offset++)
        check_reg(port_reg(p, offset));

    // a counter clears when written
    cfg_write(port_reg(0, OFS_TX_FRAMES), 32'hFFFF_FFFF);
    check_counter(0, OFS_TX_FRAMES);
    cfg_write(port_reg(0, OFS_RATE), 16);
  endtask

  // RUN: CONFIGURATION RULES
  task automatic run_config();
    logic [31:0] value;
    logic [31:0] answered;
    int          status;
    int          offsets[$];
    rx_item      request;
    rx_item      frame;
    longint      start;
    int          outcome[$];
    bring_up();
    next_seq = int'($urandom_range(0, 255));
    phy_rate[1] = 16;
    phy_rate[2] = 16;
    phy_rate[3] = 16;
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);

    // Requests while one is held or waiting for its answer are dropped and
    // counted, and only the first is answered. A long upstream frame keeps
    // the answer waiting, so that the later requests arrive and end while
    // the first is still unanswered.
    frame = send(1, 600);
    while (!tx_active[0])
      @(posedge clk_if);
    request = request_item(OP_READ, REG_ID, 0, 64, 0);
    rx_queue[0].push_back(request);
    rx_queue[0].push_back(request_item(OP_WRITE, REG_MCAST_LIMIT, 32'h55, 64, 0));
    rx_queue[0].push_back(request_item(OP_READ, REG_CONTROL, 0, 64, 0));
    await_answer(request, OP_READ, REG_ID, value, status);
    wait_rx_idle();
    wait_cycles(400);
    check_reg(REG_MCAST_LIMIT);
    cfg_read(REG_CFG_DROPS, value);
    if (value != 2)
      fail($sformatf("CFG_DROPS reads %0d after two requests behind a held one, expected 2", value));
    cfg_write(REG_CFG_DROPS, 0);

    // corrupted, short and long requests are dropped and counted
    send_request(OP_WRITE, REG_MCAST_LIMIT, 32'h66, 64, 2);
    wait_cycles(300);
    send_request(OP_WRITE, REG_MCAST_LIMIT, 32'h77, 64, 1);
    wait_cycles(300);
    send_request(OP_WRITE, REG_MCAST_LIMIT, 32'h88, 63, 0);
    wait_cycles(300);
    send_request(OP_WRITE, REG_MCAST_LIMIT, 32'h99, 1527, 0);
    wait_cycles(300);
    check_reg(REG_MCAST_LIMIT);
    cfg_read(REG_CFG_DROPS, value);
    if (value != 4)
      fail($sformatf("CFG_DROPS reads %0d after four bad requests, expected 4", value));

    // a longer request is a good one
    request = request_item(OP_WRITE, REG_MCAST_LIMIT, 32'h0A0, 300, 0);
    rx_queue[0].push_back(request);
    wait_sent(request);
    sb.register_written(request.end_cycle, REG_MCAST_LIMIT, 32'h0A0);
    await_answer(request, OP_WRITE, REG_MCAST_LIMIT, value, status);
    check_reg(REG_MCAST_LIMIT);

    // a burst of requests while the rooms oversubscribe the uplink
    sb.congested[0] = 1'b1;
    start = if_cycle;
    feeding = 1'b1;
    fork
      feed(1, start + 3000, 300, 500, 0);
      feed(2, start + 3000, 300, 500, 0);
      feed(3, start + 3000, 300, 500, 0);
      begin
        wait_cycles(600);
        cfg_write(port_reg(2, OFS_GAP), 30);
        check_reg(port_reg(1, OFS_GAP));
        send_request(OP_WRITE, port_reg(2, OFS_GAP), 40, 64, 2);
        check_reg(port_reg(2, OFS_GAP));
        cfg_read(REG_ID, value);
        cfg_write(port_reg(2, OFS_GAP), 20);
      end
    join
    drain();
    sb.congested[0] = 1'b0;
    cfg_read(REG_CFG_DROPS, value);
    if (value != 5)
      fail($sformatf("CFG_DROPS reads %0d after one more corrupted request, expected 5", value));

    // a clear that meets a counted event loses neither: the counter reads 0
    // when the event came first and 1 otherwise
    offsets = '{-60, -2, -1, 0, 1, 2, 60};
    foreach (offsets[k]) begin
      drain(100);
      request = request_item(OP_WRITE, port_reg(1, OFS_RX_FRAMES), 0, 64, 0);
      frame   = data_item(1, 64, 0, 0);
      frame.rate   = 16;
      request.rate = 16;
      @(posedge clk_if);
      if (offsets[k] < 0) begin
        rx_queue[1].push_back(frame);
        wait_cycles(-offsets[k]);
        rx_queue[0].push_back(request);
      end else begin
        rx_queue[0].push_back(request);
        wait_cycles(offsets[k]);
        rx_queue[1].push_back(frame);
      end
      wait_sent(request);
      sb.register_written(request.end_cycle, port_reg(1, OFS_RX_FRAMES), 0);
      await_answer(request, OP_WRITE, port_reg(1, OFS_RX_FRAMES), answered, status);
      drain(100);
      cfg_read(port_reg(1, OFS_RX_FRAMES), value);
      outcome.push_back(value);
      if (value > 1 || answered > value)
        fail($sformatf("clear %0d cycles from a counted frame: answer %0d, then %0d", offsets[k], answered, value));
      if (offsets[k] == -60 && value != 0)
        fail("a frame long before the clear was still counted");
      if (offsets[k] == 60 && value != 1)
        fail("a frame after the clear was not counted");
    end
    $write("clear against frame, counter by offset:");
    foreach (outcome[k])
      $write(" %0d:%0d", offsets[k], outcome[k]);
    $display("");
  endtask

  // RUN: ERRORS AND LIMITS
  task automatic run_errors();
    logic [31:0] value;
    rx_item      item;
    rx_item      upstream;
    rx_item      followers[$];
    longint      start;
    bring_up();
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);
    cfg_write(port_reg(0, OFS_THRESHOLD), 3);
    cfg_write(port_reg(1, OFS_THRESHOLD), 0);
    phy_rate[1] = 16;
    phy_rate[2] = 16;
    phy_rate[3] = 8;

    // bad FCS and bad lengths, with the egress idle for cut-through
    void'(send(1, 100, 0, 2));
    void'(send(1, 100));
    void'(send(1, 1000, 0, 2));
    void'(send(1, 200));
    void'(send(2, 63));
    void'(send(2, 64));
    void'(send(2, 20));
    void'(send(2, 1522));
    void'(send(2, 1523));
    void'(send(2, 62));
    void'(send(0, 800, 'h4, 2));
    void'(send(0, 64, 'h4));
    void'(send(0, 1526, 'h2));
    void'(send(0, 1527, 'h8));
    void'(send(0, 60, 'h8));
    void'(send(0, 63, 'h2));
    drain();
    // short frames with a good FCS at full rate into idle egress ports
    for (int length = 56; length < 64; length++) begin
      void'(send(1, length));
      void'(send(0, length, 'h8));
    end
    drain();
    check_status(1'b1);
    check_counter(1, OFS_RX_FRAMES);
    check_counter(1, OFS_RX_DROPS);
    check_counter(2, OFS_RX_FRAMES);
    check_counter(2, OFS_RX_DROPS);
    check_counter(0, OFS_TX_ERRORS);

    // endless strobe on room 2 while the uplink tries empty, disabled and
    // untagged masks
    item = send(2, 2000);
    void'(send(0, 100, 'h0));
    void'(send(0, 100, 'h1));
    item = send_tagged(0, 100, -1);
    item = send_tagged(0, 100, tag_control(TYPE_ANSWER, 'h2));
    item = send_tagged(0, 100, tag_control(TYPE_RESERVED, 'h2));
    void'(send(1, 300));
    wait_rx_idle();
    cfg_write(REG_CONTROL, 'h7);
    void'(send(0, 100, 'h8));
    void'(send(0, 100, 'hA));
    void'(send(3, 100));
    void'(send(3, 200));
    void'(send(2, 100));
    drain();
    cfg_write(REG_CONTROL, 'hF);
    void'(send(3, 100));
    void'(send(0, 100, 'h8));
    drain();
    check_status(1'b1);
    check_counter(2, OFS_RX_DROPS);
    check_counter(3, OFS_RX_FRAMES);
    check_counter(3, OFS_RX_DROPS);

    // oversubscription of the uplink queue
    cfg_write(port_reg(0, OFS_QLIMIT), 40);
    sb.congested[0] = 1'b1;
    phy_rate[3] = 16;
    for (int i = 0; i < 5; i++)
      for (int p = 1; p < NUM_PORTS; p++)
        void'(send(p, random_length(400, 600)));
    drain();
    sb.congested[0] = 1'b0;
    cfg_write(port_reg(0, OFS_QLIMIT), 160);
    check_status(1'b1);
    for (int p = 1; p < NUM_PORTS; p++) begin
      check_counter(p, OFS_RX_FRAMES);
      check_counter(p, OFS_RX_DROPS);
    end
    cfg_read(port_reg(1, OFS_RX_DROPS), value);

    // REFUSAL IN THE UPLINK PACKER'S LOAD CYCLE
    // A tag that names only room 3, which is disabled, is refused at
    // admission. Once the tag is read the uplink's packer takes the address
    // bytes in a burst and loads its first word eight core cycles after its
    // start entry, normally after the answer. A room 1 frame that reaches
    // its packer three core cycles earlier puts that room's admission and
    // spare-cell refill ahead in the queue manager, and the refusal lands on
    // the load cycle. Offset 15 gives that alignment, and the sweep around
    // it allows for the phase of the two clocks. The uplink's next frame
    // must leave intact every time.
    cfg_write(REG_CONTROL, 'h7);
    phy_rate[0] = 16;
    phy_rate[1] = 16;
    followers = {};
    for (int round = 0; round < 4; round++)
      for (int offset = 13; offset <= 17; offset++) begin
        start = if_cycle + 12 + longint'($urandom_range(0, 1));
        item = data_item(0, 64, 'h8, 0);
        item.not_before = start;
        rx_queue[0].push_back(item);
        item = data_item(0, random_length(64, 100), 'h2, 0);
        rx_queue[0].push_back(item);
        followers.push_back(item);
        upstream = data_item(1, 64, 0, 0);
        upstream.not_before = start + offset;
        rx_queue[1].push_back(upstream);
        wait_sent(item);
        wait_sent(upstream);
      end
    drain();
    foreach (followers[i])
      if (followers[i].record.good_mask != 'h2)
        fail($sformatf("uplink frame %h after a refused one left ports %04b, expected 0010",
                       followers[i].record.id, 4'(followers[i].record.good_mask)));
    cfg_write(REG_CONTROL, 'hF);
    check_status(1'b1);
    check_counter(1, OFS_RX_FRAMES);
    check_counter(1, OFS_RX_DROPS);
  endtask

  // Traffic in both directions that no queue limit refuses: rooms at half
  // rate with long pauses, and downstream frames spread over the rooms.
  task automatic start_traffic(longint stop_at);
    feeding = 1'b1;
    for (int p = 1; p < NUM_PORTS; p++)
      phy_rate[p] = 8;
    fork
      feed(0, stop_at, 200, 600, -1, 500);
      feed(1, stop_at, 200, 600, 0, 900);
      feed(2, stop_at, 200, 600, 0, 900);
      feed(3, stop_at, 200, 600, 0, 900);
    join_none
  endtask

  // A frame on every port whose first strobe lands in the given cycle
  task automatic frames_at(longint cycle, ref rx_item probes[$]);
    probes = {};
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_item item;
      item = data_item(p, random_length(64, 300), (p == 0) ? 'hE : 0, 0);
      item.rate       = 16;
      item.not_before = cycle;
      rx_queue[p].push_back(item);
      probes.push_back(item);
    end
  endtask

  function automatic void check_probes(ref rx_item probes[$], input longint cycle);
    foreach (probes[i]) begin
      if (probes[i].start_cycle != cycle)
        fail($sformatf("probe on port %0d started in cycle %0d, not %0d", i, probes[i].start_cycle, cycle));
      if (probes[i].record == null || probes[i].record.droppable || probes[i].record.must_drop)
        fail($sformatf("probe on port %0d was not expected to pass", i));
      else if (probes[i].record.good_mask != probes[i].record.egress_mask)
        fail($sformatf("frame in the first cycle after ready on port %0d left ports %b of %b", i,
                       probes[i].record.good_mask, probes[i].record.egress_mask));
    end
  endfunction

  task automatic abort_receive();
    for (int p = 0; p < NUM_PORTS; p++)
      rx_abort[p] = 1'b1;
    @(negedge clk_if);
    @(negedge clk_if);
  endtask

  // Frames that each egress holds when a reset comes, in its own and shared
  // queues alike
  frame_record held_at_reset[NUM_PORTS][$];

  function automatic void note_held();
    for (int e = 0; e < NUM_PORTS; e++) begin
      held_at_reset[e] = {};
      for (int s = 0; s < NUM_PORTS; s++)
        foreach (sb.streams[e][s][i])
          held_at_reset[e].push_back(sb.streams[e][s][i]);
    end
  endfunction

  // After the interface reset each port resumes its stored frames unprompted.
  // What is left of a frame that the reset cut, or that had entered the
  // port's transmit queue, is discarded first at one byte per cycle, so every
  // held frame that never left whole adds its length to the bound.
  function automatic void check_restart(longint release_at);
    frame_record first;
    int          discarded;
    longint      bound;
    for (int e = 0; e < NUM_PORTS; e++) begin
      first = null;
      foreach (held_at_reset[e][i])
        if (held_at_reset[e][i].tx_start[e] > release_at &&
            (first == null || held_at_reset[e][i].tx_start[e] < first.tx_start[e]))
          first = held_at_reset[e][i];
      if (first == null)
        continue;
      discarded = 0;
      foreach (held_at_reset[e][i])
        if (held_at_reset[e][i] != first && held_at_reset[e][i].tx_start[e] <= release_at)
          discarded += held_at_reset[e][i].body.size() + 1;
      bound = release_at + RESTART_CYCLES + discarded;
      $display("port %0d resumed %0d cycles after the interface release, %0d held bytes ahead",
               e, first.tx_start[e] - release_at, discarded);
      if (first.tx_start[e] > bound)
        fail($sformatf("port %0d resumed its stored frames %0d cycles after the interface release, bound %0d",
                       e, first.tx_start[e] - release_at, bound - release_at));
    end
  endfunction

  // RUN: INTERFACE RESET ALONE
  task automatic run_reset_if();
    rx_item      probes[$];
    longint      release_at;
    logic [31:0] value;
    bring_up();
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);
    cfg_write(port_reg(1, OFS_GAP), 30);

    for (int round = 0; round < 3; round++) begin
      start_traffic(if_cycle + 400 + 300 * round);
      wait_cycles(300 + 250 * round);
      random_delay();
      if (round == 1) begin
        // the PHYs keep sending through the reset, so the ports must
        // discard the rest of each frame
        note_held();
        pulse_reset(1'b0, 1'b1);
        release_at = if_cycle;
        drain();
        check_restart(release_at);
      end else begin
        stop_traffic();
        abort_receive();
        note_held();
        pulse_reset(1'b0, 1'b1);
        release_at = if_cycle;
        frames_at(release_at + 10, probes);
        for (int p = 0; p < NUM_PORTS; p++)
          phy_rate[p] = 16;
        drain();
        check_probes(probes, release_at + 10);
        check_restart(release_at);
      end
    end

    check_status(1'b1);
    check_reg(port_reg(1, OFS_GAP));
    check_reg(port_reg(2, OFS_RATE));
    cfg_read(REG_CONTROL, value);

    // Every egress holds stored frames when the reset comes, because it
    // sends at 100 Mb/s with a long gap, and the receive pins stay idle.
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg_write(port_reg(p, OFS_RATE), 4);
      cfg_write(port_reg(p, OFS_GAP), 100);
    end
    for (int i = 0; i < 4; i++)
      for (int room = 1; room < NUM_PORTS; room++) begin
        void'(send(room, random_length(100, 300)));
        void'(send(0, random_length(100, 300), 1 << room));
      end
    wait_rx_idle();
    wait_cycles(STORE_DELAY + int'($urandom_range(0, 400)));
    random_delay();
    note_held();
    pulse_reset(1'b0, 1'b1);
    release_at = if_cycle;
    // a gap of 100 slots at 100 Mb/s is 400 quiet cycles between frames
    drain(1000);
    check_restart(release_at);
    check_status(1'b1);
    check_reg(port_reg(0, OFS_GAP));
    check_reg(port_reg(3, OFS_RATE));
  endtask

  // RUN: CORE RESET ALONE
  task automatic run_reset_core();
    rx_item probe;
    longint stop_at;
    bring_up();
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);
    cfg_write(port_reg(1, OFS_GAP), 30);
    cfg_write(port_reg(2, OFS_THRESHOLD), 20);

    for (int round = 0; round < 2; round++) begin
      stop_at = if_cycle + 1200 + 200 * round + longint'(sb.build_if_cycles());
      start_traffic(stop_at);
      wait_cycles(400 + 300 * round);
      random_delay();
      pulse_reset(1'b1, 1'b0);
      drain();
      check_reg(port_reg(1, OFS_GAP));
      check_reg(port_reg(2, OFS_THRESHOLD));
      check_reg(port_reg(3, OFS_RATE));
      check_status(1'b1);
      for (int p = 1; p < NUM_PORTS; p++)
        cfg_write(port_reg(p, OFS_RATE), 16);
    end

    // a frame that starts right after readiness must pass
    pulse_reset(1'b1, 1'b0);
    wait_cycles(int'(sb.build_if_cycles()) - 40);
    for (int i = 0; i < 6; i++) begin
      probe = send(0, 64, 'h2);
      probe = send(1, 64);
    end
    drain();
    if (probe.record.good_mask == 0)
      fail("the last frame sent after readiness did not pass");
    check_status(1'b1);
    check_counter(1, OFS_RX_FRAMES);
    check_counter(1, OFS_RX_DROPS);
  endtask

  // RUN: BOTH RESETS, AND A SWEEP OVER QUEUE TRANSFERS
  task automatic run_reset_both();
    rx_item up;
    rx_item down;
    rx_item probes[$];
    bit     core;
    bit     iface;
    bring_up();
    cfg_write(port_reg(1, OFS_RATE), int'($urandom_range(8, 15)));
    cfg_write(port_reg(2, OFS_GAP), int'($urandom_range(10, 40)));
    cfg_write(port_reg(3, OFS_THRESHOLD), int'($urandom_range(9, 20)));

    // both resets together from a busy random state
    start_traffic(if_cycle + 1500);
    wait_cycles(int'($urandom_range(300, 1200)));
    random_delay();
    pulse_reset(1'b1, 1'b1);
    drain();
    for (int p = 1; p < NUM_PORTS; p++)
      phy_rate[p] = 16;
    check_reg(port_reg(1, OFS_RATE));
    check_reg(port_reg(2, OFS_GAP));
    check_reg(port_reg(3, OFS_THRESHOLD));
    check_status(1'b1);

    // The reset lands half an interface cycle later each time, from five to
    // twelve cycles after the last byte of a frame in each direction, which
    // covers the end of frame being found and its end mark crossing into
    // the other domain. The kind of reset rotates.
    for (int step = 0; step < 15; step++) begin
      core  = (step % 3) != 1;
      iface = (step % 3) != 2;
      up    = send(1, 80);
      down  = send(0, 80, 'h2);
      while (!up.done)
        @(negedge clk_if);
      #(if_period * (4.5 + 0.5 * real'(step)));
      pulse_reset(core, iface);
      wait_ready();
      probes = {};
      for (int p = 0; p < NUM_PORTS; p++)
        probes.push_back(send(p, 64, 'hE));
      drain(100);
      foreach (probes[i])
        if (probes[i].record.good_mask != probes[i].record.egress_mask)
          fail($sformatf("frame after reset step %0d from port %0d left ports %b of %b", step, i,
                         probes[i].record.good_mask, probes[i].record.egress_mask));
    end
    check_status(1'b1);
  endtask

  // RUN: RATES
  task automatic run_rates();
    rx_item      long_frame;
    rx_item      next_frame_item;
    rx_item      down;
    logic [31:0] value;
    bring_up();
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);

    // a rate write during a cut-through frame waits for the frame's end
    phy_rate[1] = 8;
    cfg_write(port_reg(0, OFS_RATE), 8);
    void'(send(1, 64));
    drain();
    check_rx_rate(1, 8);
    long_frame = send(1, 700);
    while (!tx_active[0])
      @(posedge clk_if);
    cfg_write(port_reg(0, OFS_RATE), 16);
    next_frame_item = send(1, 400);
    drain();
    if (long_frame.record.good_mask != 1 || long_frame.record.tx_rate[0] != 8 || !long_frame.record.cut_through[0])
      fail($sformatf("uplink sent the long frame at rate %0d, cut-through %0d, good %0d, expected rate 8 by cut-through",
                     long_frame.record.tx_rate[0], long_frame.record.cut_through[0], long_frame.record.good_mask));
    if (next_frame_item.record.tx_rate[0] != 16 || next_frame_item.record.cut_through[0])
      fail("the frame after the rate write did not go stored at rate 16");

    phy_rate[2] = 16;
    void'(send(2, 64));
    drain();
    long_frame = send(2, 600);
    while (!tx_active[0])
      @(posedge clk_if);
    cfg_write(port_reg(0, OFS_RATE), 4);
    next_frame_item = send(2, 200);
    drain();
    if (long_frame.record.tx_rate[0] != 16 || long_frame.record.good_mask != 1)
      fail("lowering the uplink rate disturbed the frame it was sending");
    if (next_frame_item.record.tx_rate[0] != 4)
      fail("the uplink did not take the lower rate at the next frame");
    cfg_write(port_reg(0, OFS_RATE), 16);

    // a room PHY retrains to a lower rate
    void'(send(2, 300));
    drain();
    check_rx_rate(2, 16);
    phy_rate[2] = 6;
    void'(send(2, 200));
    drain();
    check_rx_rate(2, 6);
    next_frame_item = send(2, 300);
    drain();
    if (next_frame_item.record.cut_through[0] || next_frame_item.record.good_mask != 1)
      fail("a frame from the retrained room went by cut-through to the faster uplink");
    down = send(0, 400, 'h4);
    drain();
    if (down.record.tx_rate[2] != 6 || !down.record.cut_through[2])
      fail($sformatf("room 2 sent at rate %0d (cut-through %0d) after retraining to 6",
                     down.record.tx_rate[2], down.record.cut_through[2]));
    phy_rate[2] = 12;
    void'(send(2, 200));
    drain();
    check_rx_rate(2, 12);
    down = send(0, 300, 'h4);
    drain();
    if (down.record.tx_rate[2] != 12)
      fail($sformatf("room 2 sent at rate %0d after retraining to 12", down.record.tx_rate[2]));

    // the configured rate caps the measured one
    cfg_write(port_reg(2, OFS_RATE), 7);
    wait_cycles(SETTLE);
    down = send(0, 300, 'h4);
    drain();
    if (down.record.tx_rate[2] != 7)
      fail($sformatf("room 2 sent at rate %0d with RATE 7 and a measured 12", down.record.tx_rate[2]));

    // measured rates on the other rooms
    phy_rate[1] = 4;
    phy_rate[3] = 11;
    void'(send(1, 100));
    void'(send(3, 100));
    drain();
    check_rx_rate(1, 4);
    check_rx_rate(3, 11);
    check_rx_rate(0, 16);

    // An interface reset alone keeps RX_RATE, and room 1 goes on sending at
    // the lower of RATE (16) and its last measurement (4). The uplink now
    // measures 8, so a downstream frame to room 1 goes by cut-through, and
    // would run dry at any rate above 8.
    phy_rate[0] = 8;
    void'(send(0, 100, 'h4));
    drain();
    check_rx_rate(0, 8);
    sb.measurement_kept = 1'b1;
    random_delay();
    pulse_reset(1'b0, 1'b1);
    wait_ready();
    check_rx_rate(1, 4);
    down = send(0, 600, 'h2);
    drain();
    if (down.record.tx_rate[1] != 4 || down.record.good_mask != 'h2)
      fail($sformatf("room 1 sent at rate %0d (good ports %04b) after an interface reset, with RATE 16 and a measured 4",
                     down.record.tx_rate[1], 4'(down.record.good_mask)));
    check_rx_rate(1, 4);

    check_status(1'b1);
    cfg_read(REG_CONTROL, value);
  endtask

  // RUN: MULTICAST AND BROADCAST
  task automatic run_multicast();
    rx_item long_frame;
    rx_item item;
    rx_item unicast[$];
    rx_item shared[$];
    rx_item own[$];
    longint settled_at;
    int     delivered;
    bring_up();
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);

    // Broadcast frames whose reservations add up to more than twice the
    // buffer: 48 frames of 24 cells each against 512
    for (int i = 0; i < 48; i++)
      void'(send(0, random_length(64, 100), 'hE));
    drain();
    check_status(1'b1);

    // Room 3 is slow and holds shared frames up to the multicast limit.
    // Room 1 gets no shared frames here, so its unicast frames stay on its
    // own list and must all pass. Frames for room 2 alone join the shared
    // list behind its shared frames and may be refused.
    cfg_write(REG_MCAST_LIMIT, 40);
    cfg_write(port_reg(3, OFS_RATE), 4);
    wait_cycles(SETTLE);
    sb.congested[NUM_PORTS] = 1'b1;
    for (int i = 0; i < 10; i++) begin
      shared.push_back(send(0, random_length(150, 200), 'hC));
      if (i % 2 == 1)
        unicast.push_back(send(0, random_length(64, 120), 'h2));
      if (i % 3 == 2)
        void'(send(0, random_length(64, 120), 'h4));
    end
    drain();
    sb.congested[NUM_PORTS] = 1'b0;
    delivered = 0;
    foreach (shared[i])
      if (shared[i].record.good_mask != 0)
        delivered++;
    if (delivered == shared.size())
      fail("the multicast limit never refused a frame behind the slow room");
    if (delivered == 0)
      fail("no shared frame passed behind the slow room");
    foreach (unicast[i])
      if (unicast[i].record.good_mask != 2)
        fail("a unicast frame to room 1 was held behind the slow room");
    check_counter(0, OFS_RX_DROPS);
    cfg_write(REG_MCAST_LIMIT, 160);
    cfg_write(port_reg(3, OFS_RATE), 16);
    check_status(1'b1);

    // room 2 is disabled while it sends a shared frame
    cfg_write(port_reg(2, OFS_RATE), 8);
    wait_cycles(SETTLE);
    long_frame = send(0, 600, 'hE);
    wait_sent(long_frame);
    wait_cycles(4);
    if (!tx_active[2])
      fail("room 2 was not sending the shared frame when it was disabled");
    cfg_write(REG_CONTROL, 'hB);
    if (!tx_active[2])
      fail("room 2 finished the shared frame before the disable took effect");
    shared = {};
    for (int i = 0; i < 4; i++)
      shared.push_back(send(0, random_length(64, 300), 'hE));
    item = send(0, 200, 'h4);
    drain();
    if (long_frame.record.good_mask != 'hE)
      fail($sformatf("the shared frame met by the disable left ports %b", long_frame.record.good_mask));
    foreach (shared[i])
      if (shared[i].record.good_mask != 'hA)
        fail($sformatf("a shared frame after the disable left ports %b, expected 1010", shared[i].record.good_mask));
    cfg_write(REG_CONTROL, 'hF);
    item = send(0, 150, 'hE);
    drain();
    if (item.record.good_mask != 'hE)
      fail("room 2 did not take shared frames again after it was enabled");
    check_status(1'b1);
    check_counter(2, OFS_TX_FRAMES);
    check_counter(2, OFS_TX_ERRORS);

    // ROOM DISABLED WITH A BACKLOG
    // Room 2 at 100 Mb/s holds two frames on its own list, then shared
    // frames and a frame for it alone that joined the shared list behind
    // them. It is disabled early in its first frame. Its own frames must
    // still leave, and none of the shared frames may start at room 2 once
    // the write has settled, while room 1 still sends them all.
    cfg_write(port_reg(2, OFS_RATE), 4);
    wait_cycles(SETTLE);
    own = {};
    shared = {};
    own.push_back(send(0, 600, 'h4));
    own.push_back(send(0, 100, 'h4));
    for (int i = 0; i < 4; i++)
      shared.push_back(send(0, random_length(100, 150), 'h6));
    item = send(0, 80, 'h4);
    wait_rx_idle();
    cfg_write(REG_CONTROL, 'hB);
    settled_at = if_cycle;
    if (!tx_active[2] || own[0].record.tx_start[2] >= 0)
      fail("room 2 was not sending its first frame when it was disabled");
    drain(400);
    foreach (own[i])
      if (own[i].record.good_mask != 'h4)
        fail($sformatf("a frame on room 2's own list left ports %04b after the room was disabled",
                       4'(own[i].record.good_mask)));
    foreach (shared[i]) begin
      if (shared[i].record.tx_start[2] > settled_at)
        fail($sformatf("room 2 started shared frame %h %0d cycles after it was disabled",
                       shared[i].record.id, shared[i].record.tx_start[2] - settled_at));
      if (!shared[i].record.good_mask[1])
        fail($sformatf("shared frame %h did not leave room 1", shared[i].record.id));
    end
    if (item.record.tx_start[2] > settled_at)
      fail("room 2 sent its frame from the shared list after it was disabled");
    cfg_write(REG_CONTROL, 'hF);
    cfg_write(port_reg(2, OFS_RATE), 16);
    check_status(1'b1);

    // UPLINK DISABLED WITH A BACKLOG
    // The uplink at 200 Mb/s holds frames from every room when it is
    // disabled. Room frames that start after the write has settled must be
    // refused, while the backlog still leaves. The uplink then refuses
    // requests as well, so a core reset ends the step.
    cfg_write(port_reg(0, OFS_RATE), 8);
    for (int i = 0; i < 3; i++)
      for (int room = 1; room < NUM_PORTS; room++)
        void'(send(room, 200));
    wait_rx_idle();
    cfg_write(REG_CONTROL, 'hE);
    for (int room = 1; room < NUM_PORTS; room++)
      void'(send(room, 100));
    drain();
    pulse_reset(1'b1, 1'b0);
    wait_ready();
    check_status(1'b1);
    check_reg(REG_CONTROL);
  endtask

  // RUN: COUNTERS
  task automatic check_all_counters();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int offset = OFS_RX_FRAMES; offset <= OFS_TX_ERRORS; offset++)
        check_counter(p, offset);
  endtask

  // The room is disabled during a long frame with a bad FCS. The queue
  // manager drops that frame at its end and the port refuses the next one at
  // its start. With an idle gap of 8 or 9 cycles between the frames the two
  // drop events reach RX_DROPS within a core cycle of each other, and a
  // random start moves the interface clock's phase, so some pairs meet in
  // one core cycle. Each event must still count.
  task automatic drops_together(int room);
    rx_item      errored;
    rx_item      refused;
    rx_item      request;
    logic [31:0] value;
    int          status;
    for (int pair = 0; pair < 8; pair++) begin
      wait_cycles(int'($urandom_range(0, 22)));
      errored = data_item(room, 300, 0, 2);
      errored.rate      = 16;
      errored.gap_after = 8 + pair % 2;
      refused = data_item(room, 64, 0, 0);
      refused.rate = 16;
      rx_queue[room].push_back(errored);
      rx_queue[room].push_back(refused);
      while (!errored.started)
        @(posedge clk_if);
      wait_cycles(10);
      request = request_item(OP_WRITE, REG_CONTROL, 'hF & ~(1 << room), 64, 0);
      rx_queue[0].push_back(request);
      wait_sent(request);
      sb.register_written(request.end_cycle, REG_CONTROL, 'hF & ~(1 << room));
      await_answer(request, OP_WRITE, REG_CONTROL, value, status);
      wait_sent(refused);
      if (refused.start_cycle < request.end_cycle + SETTLE + 4)
        fail($sformatf("room %0d frame refused by the disable started too early to be judged", room));
      cfg_write(REG_CONTROL, 'hF);
    end
    drain();
    check_counter(room, OFS_RX_DROPS);
  endtask

  task automatic run_counters();
    rx_item errored[$];
    rx_item item;
    bring_up();
    for (int p = 1; p < NUM_PORTS; p++)
      cfg_write(port_reg(p, OFS_RATE), 16);

    // drops at every ingress: frames refused by a disabled room, runts
    // that end before a byte is stored, and short and bad frames
    for (int p = 1; p < NUM_PORTS; p++) begin
      cfg_write(REG_CONTROL, 'hF & ~(1 << p));
      void'(send(p, 100));
      void'(send(p, 3));
      drain();
      cfg_write(REG_CONTROL, 'hF);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(send(p, 3, 'h2));
      void'(send(p, 4, 'h4));
      void'(send(p, 5, 'h8));
      void'(send(p, 40, 'h2));
      void'(send(p, 150, 'h4, 2));
      void'(send(p, 150, 'h8));
    end
    drain();
    check_all_counters();

    // every counter clears when written
    for (int p = 0; p < NUM_PORTS; p++)
      for (int offset = OFS_RX_FRAMES; offset <= OFS_TX_ERRORS; offset++)
        cfg_write(port_reg(p, offset), $urandom());
    check_all_counters();

    // drops from the port and the queue manager in one core cycle
    for (int room = 1; room < NUM_PORTS; room++)
      drops_together(room);

    // One event of every kind on every room after an interface reset, then
    // a second one with the pins idle, which must leave every count as it was
    pulse_reset(1'b0, 1'b1);
    wait_ready();
    errored = {};
    for (int room = 1; room < NUM_PORTS; room++) begin
      void'(send(room, 3));
      void'(send(0, 200, 1 << room));
      errored.push_back(send(0, 1000, 1 << room, 2));
      drain();
    end
    errored.push_back(send(1, 1000, 0, 2));
    drain();
    foreach (errored[i])
      if (errored[i].record.bad_mask != errored[i].record.egress_mask)
        fail($sformatf("a bad 1000-byte frame from port %0d did not leave by cut-through with an inverted FCS",
                       errored[i].record.ingress));
    pulse_reset(1'b0, 1'b1);
    wait_ready();
    wait_cycles(50);
    check_all_counters();
    check_status(1'b1);

    // TRANSMIT COUNTS AT THE PINS
    // From here TX_FRAMES and TX_ERRORS must match the pins exactly: every
    // answer counts on the uplink, a frame that runs dry counts as an error,
    // and a frame cut by an interface reset counts in neither.
    sb.exact_transmit_counts = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg_write(port_reg(p, OFS_TX_FRAMES), 0);
      cfg_write(port_reg(p, OFS_TX_ERRORS), 0);
    end
    check_counter(0, OFS_TX_FRAMES);

    // Room 2 was measured at 400 Mb/s and retrains to 150 Mb/s. Its next
    // frame starts into the uplink by cut-through on the old figure and runs
    // dry at the pins.
    phy_rate[2] = 16;
    void'(send(2, 100));
    drain();
    phy_rate[2] = 6;
    item = send(2, 600);
    drain();
    if (item.record.bad_mask != 'h1)
      fail("the frame after room 2 retrained did not run dry at the uplink");
    check_counter(0, OFS_TX_FRAMES);
    check_counter(0, OFS_TX_ERRORS);
    phy_rate[2] = 16;

    // An interface reset cuts a stored frame on room 1's pins at 100 Mb/s,
    // long after its ingress ended
    cfg_write(port_reg(1, OFS_RATE), 4);
    item = send(0, 1000, 'h2);
    wait_sent(item);
    wait_cycles(STORE_DELAY + 200);
    if (!tx_active[1])
      fail("room 1 was not sending when the interface reset came");
    random_delay();
    pulse_reset(1'b0, 1'b1);
    wait_ready();
    void'(send(0, 200, 'h2));
    drain();
    if (item.record.good_mask != 0 || item.record.bad_mask != 0)
      fail("the frame cut by the interface reset left room 1 whole");
    check_counter(1, OFS_TX_FRAMES);
    check_counter(1, OFS_TX_ERRORS);
    check_counter(0, OFS_TX_FRAMES);
    check_counter(0, OFS_TX_ERRORS);
    cfg_write(port_reg(1, OFS_RATE), 16);
  endtask

  // RUN: BIST
  // One March C- run from the release of both resets in bist. failing is the
  // mask of macros with a planted fault, and the pins must name the lowest.
  task automatic bist_pass(int failing);
    longint released;
    longint done_at;
    longint low;
    longint high;
    int     lowest;
    bit     wrong;
    lowest = 15;
    wrong  = 1'b0;
    for (int m = NUM_BANKS + 1; m >= 0; m--)
      if ((failing >> m) & 1)
        lowest = m;
    stuck_macros = failing;
    wait_cycles(11);
    random_delay();
    rst_if_n   = 1'b1;
    rst_core_n = 1'b1;
    released = core_cycle;
    low  = released + 8 * 512;
    high = released + 14 * 512 + 8;
    done_at = -1;
    while (core_cycle < high + 100) begin
      @(negedge clk_if);
      for (int p = 1; p < NUM_PORTS; p++)
        if (txv[p] !== 1'b0 || txd[p] !== 8'h00)
          fail($sformatf("port %0d transmit pins are not low in bist", p));
      if (txd[0][6:4] !== 3'b000)
        fail("uplink transmit bits 6:4 are not low in bist");
      if (done_at < 0 && txv[0] === 1'b1) begin
        done_at = core_cycle;
        if (done_at < low)
          fail($sformatf("BIST ended after %0d core cycles, too early for March C-", done_at - released));
        $display("BIST with faults %03h ended %0d core cycles after reset release, result %h",
                 failing, done_at - released, txd[0]);
      end
      if (done_at >= 0 && !wrong) begin
        wrong = txv[0] !== 1'b1 || txd[0][7] !== (failing == 0) || txd[0][3:0] !== 4'(lowest);
        if (wrong)
          fail($sformatf("BIST done pin %b and result %h with faults %03h, expected pass bit %0d and macro %0d",
                         txv[0], txd[0], failing, failing == 0, lowest));
      end
    end
    if (done_at < 0)
      fail($sformatf("BIST did not end within %0d core cycles", high - released));
    rst_if_n   = 1'b0;
    rst_core_n = 1'b0;
    stuck_macros = 0;
  endtask

  task automatic run_bist();
    // the scan modes pass the held resets straight to every flop
    wait_cycles(2);
    for (int mode = 2; mode <= 3; mode++) begin
      test_mode = 2'(mode);
      repeat (12) begin
        @(negedge test_clk);
        for (int p = 0; p < NUM_PORTS; p++)
          if (txv[p] !== 1'b0)
            fail($sformatf("port %0d transmit strobe is not low in test mode %0d with both resets asserted", p, mode));
      end
    end

    // a clean run, then a stuck read bit in each macro alone and in two
    test_mode = 2'b01;
    bist_pass(0);
    for (int m = 0; m < NUM_BANKS + 2; m++)
      bist_pass(1 << m);
    bist_pass((1 << (NUM_BANKS + 1)) | (1 << 6));
  endtask

  // RUN: LONGEST FRAMES INTO A NEARLY FULL BUFFER
  // The uplink and room 1 transmit at 100 Mb/s with the longest gap while
  // every port receives frames near the longest at 400 Mb/s, so those two
  // queues take the whole buffer. Frames for room 2 then go by cut-through
  // into an idle egress, each refused or admitted with about one reservation
  // free. A frame admitted with fewer cells than it needs would stall its
  // packer and leave with an inverted FCS.
  task automatic feed_room(int room, longint stop_at, int idle);
    rx_item item;
    while (if_cycle < stop_at && feeding) begin
      if (rx_queue[0].size() < 2) begin
        item = send(0, ($urandom_range(0, 1) == 0) ? MAX_WIRE_TAGGED : random_length(1300, MAX_WIRE_TAGGED),
                    1 << room);
        item.gap_after = idle;
      end
      @(posedge clk_if);
    end
  endtask

  task automatic run_banks();
    longint start_at;
    longint stop_at;
    longint first_refused;
    int     sent;
    int     passed;
    int     late_cuts;
    bring_up();
    $display("buffer of %0d cells of %0d bytes, %0d cells reserved per frame", BUFFER_CELLS, CELL_BYTES, RESERVE_CELLS);
    cfg_write(port_reg(0, OFS_RATE), 4);
    cfg_write(port_reg(0, OFS_GAP), 255);
    cfg_write(port_reg(1, OFS_GAP), 255);
    cfg_write(port_reg(2, OFS_RATE), 16);
    cfg_write(port_reg(3, OFS_RATE), 16);
    cfg_write(port_reg(0, OFS_QLIMIT), 'h3FF);
    cfg_write(port_reg(1, OFS_QLIMIT), 'h3FF);
    sb.congested[0] = 1'b1;
    sb.congested[1] = 1'b1;

    // Room 1 and the uplink queue fill the buffer. Then frames for room 2
    // follow each other with enough idle time for the cells of one to
    // return before the next asks for admission.
    start_at = if_cycle;
    stop_at  = if_cycle + 18000;
    feeding  = 1'b1;
    fork
      begin
        feed_room(1, start_at + 9000, 8);
        feed_room(2, stop_at, 200);
      end
      feed(1, start_at + 9000, 1300, MAX_WIRE, 0);
      feed(2, start_at + 9000, 1300, MAX_WIRE, 0);
      feed(3, start_at + 9000, 1300, MAX_WIRE, 0);
    join
    wait_rx_idle();

    // drain at full rate
    cfg_write(port_reg(0, OFS_RATE), 16);
    cfg_write(port_reg(0, OFS_GAP), 20);
    cfg_write(port_reg(1, OFS_RATE), 16);
    cfg_write(port_reg(1, OFS_GAP), 20);
    // The frame on the pins may still be followed by the old gap of 255
    // slots at 100 Mb/s, about 1000 quiet cycles.
    drain(1200, 60000);
    sb.congested[0] = 1'b0;
    sb.congested[1] = 1'b0;
    check_status(1'b1);
    check_all_counters();

    // A refusal shows the buffer full, since no queue limit was near. Frames
    // to room 2 must then still pass by cut-through.
    first_refused = -1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sent   = 0;
      passed = 0;
      foreach (sb.port_records[p][i])
        if (!sb.port_records[p][i].is_request && sb.port_records[p][i].rx_start >= start_at) begin
          sent++;
          if (sb.port_records[p][i].good_mask != 0)
            passed++;
          else if (first_refused < 0 || sb.port_records[p][i].rx_start < first_refused)
            first_refused = sb.port_records[p][i].rx_start;
        end
      $display("port %0d: %0d frames received, %0d passed", p, sent, passed);
    end
    late_cuts = 0;
    foreach (sb.port_records[0][i])
      if (first_refused >= 0 && sb.port_records[0][i].rx_start > first_refused &&
          sb.port_records[0][i].cut_through[2] && sb.port_records[0][i].good_mask == 'h4)
        late_cuts++;
    $display("frames to room 2 by cut-through after the first refusal: %0d", late_cuts);
    if (first_refused < 0)
      fail("no frame was refused, so the buffer never filled");
    else if (late_cuts < 3)
      fail($sformatf("%0d frames went to room 2 by cut-through once the buffer had filled, at least 3 expected", late_cuts));
  endtask

  // MAIN
  initial begin : main
    int verbose_level;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("verbose=%d", verbose_level))
      ref_model::verbose = verbose_level;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    sb = new(core_period / if_period);
    sb.core_asserts.push_back(0);
    sb.if_asserts.push_back(0);
    if (fcs_self_test() != 0)
      fail("CRC-32 of the check string is wrong");
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic int port = p;
      fork
        rx_driver(port);
      join_none
    end
    // draining a full buffer at 100 Mb/s takes longer
    if (test_name == "banks")
      time_limit = 2500000.0;
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":   run_workload();
      "basic":      run_basic();
      "registers":  run_registers();
      "config":     run_config();
      "errors":     run_errors();
      "reset_if":   run_reset_if();
      "reset_core": run_reset_core();
      "reset_both": run_reset_both();
      "rates":      run_rates();
      "multicast":  run_multicast();
      "counters":   run_counters();
      "bist":       run_bist();
      "banks":      run_banks();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  function automatic int fcs_self_test();
    byte_queue_t check;
    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    return (fcs_of(check, check.size()) == 32'hCBF43926) ? 0 : 1;
  endfunction

endmodule

`include "sram_models.sv"
