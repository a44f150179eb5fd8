`timescale 1ns/1ps

package ref_model;

  // SIZES AND CODES
  // A bench built for another bank count defines MADIUN_BANKS.
`ifdef MADIUN_BANKS
  localparam int NUM_BANKS       = `MADIUN_BANKS;
`else
  localparam int NUM_BANKS       = 8;
`endif
  localparam int NUM_PORTS       = 4;
  localparam int CELL_BYTES      = 8 * NUM_BANKS;
  localparam int BUFFER_CELLS    = 512;
  localparam int MAX_STORED      = 1518;    // longest frame in the buffer, without FCS and tag
  localparam int RESERVE_CELLS   = (MAX_STORED + CELL_BYTES - 1) / CELL_BYTES;
  localparam int MIN_WIRE        = 64;
  localparam int MAX_WIRE        = 1522;
  localparam int MAX_WIRE_TAGGED = 1526;
  localparam int READY_CORE_CYCLES = 600;   // core cycles from the core release to ready, at most
  localparam int SETTLE          = 100;     // clk_if cycles for a write or a measurement to reach a port
  localparam int STORE_DELAY     = 48;      // clk_if cycles from an ingress end to a stored frame
  localparam int CORE_DOWN_SEEN  = 3;       // clk_if cycles for the interface side to see the core reset
  localparam int RESTART_CYCLES  = 32;      // clk_if cycles from an interface release to a stored frame, discards aside
  localparam int SHARE_MARGIN    = 32;      // clk_if cycles a room may still hold a shared frame after it left
  localparam int ID_MARK         = 8'h5A;

  localparam logic [15:0] TAG_ETHERTYPE = 16'h88B5;
  localparam int TYPE_DATA     = 0;
  localparam int TYPE_REQUEST  = 1;
  localparam int TYPE_ANSWER   = 2;
  localparam int TYPE_RESERVED = 3;

  localparam int REG_ID          = 'h00;
  localparam int REG_CONTROL     = 'h01;
  localparam int REG_STATUS      = 'h02;
  localparam int REG_MCAST_LIMIT = 'h03;
  localparam int REG_CFG_DROPS   = 'h04;
  localparam int OFS_RATE        = 0;
  localparam int OFS_GAP         = 1;
  localparam int OFS_THRESHOLD   = 2;
  localparam int OFS_QLIMIT      = 3;
  localparam int OFS_RX_RATE     = 4;
  localparam int OFS_RX_FRAMES   = 5;
  localparam int OFS_RX_DROPS    = 6;
  localparam int OFS_TX_FRAMES   = 7;
  localparam int OFS_TX_ERRORS   = 8;
  localparam logic [31:0] ID_VALUE = 32'h4D530001;

  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  localparam int FCS_GOOD     = 0;
  localparam int FCS_INVERTED = 1;
  localparam int FCS_BAD      = 2;

  typedef byte unsigned byte_queue_t[$];
  typedef int           int_queue_t[$];

  // REPORTING
  int errors  = 0;
  int verbose = 0;

  // PLANTED RAM FAULTS
  // Read by the bench's RAM models: bit m of stuck_macros holds one read bit
  // of macro m (its BIST index) at zero.
  int stuck_macros = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 50)
      $display("BENCH FAIL at %t: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    if (verbose != 0)
      $display("%t: %s", $realtime, text);
  endfunction

  // BIST index of a RAM from its instance path: banks by their generate
  // index, then the link RAM and the descriptor RAM
  function automatic int macro_of(string path);
    int number;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_bank") begin
        number = -1;
        for (int j = i + 6; j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9")
            number = ((number < 0) ? 0 : 10 * number) + (path[j] - "0");
          else if (number >= 0)
            break;
        end
        return number;
      end
      if (path.substr(i, i + 5) == "u_link")
        return NUM_BANKS;
      if (path.substr(i, i + 5) == "u_desc")
        return NUM_BANKS + 1;
    end
    return -1;
  endfunction

  function automatic int port_reg(int port, int offset);
    return 'h10 + 'h10 * port + offset;
  endfunction

  function automatic int popcount4(int value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // CRC-32 AND FCS
  function automatic logic [31:0] crc_step(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // FCS over the first count bytes, as a 32-bit value sent low byte first
  function automatic logic [31:0] fcs_of(ref byte_queue_t data, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      crc = crc_step(crc, data[i]);
    return ~crc;
  endfunction

  function automatic void append_word_le(ref byte_queue_t data, input logic [31:0] value);
    data.push_back(value[7:0]);
    data.push_back(value[15:8]);
    data.push_back(value[23:16]);
    data.push_back(value[31:24]);
  endfunction

  function automatic void append_fcs(ref byte_queue_t data, input bit invert);
    logic [31:0] fcs;
    fcs = fcs_of(data, data.size());
    append_word_le(data, invert ? ~fcs : fcs);
  endfunction

  function automatic int fcs_state(ref byte_queue_t data);
    logic [31:0] fcs;
    logic [31:0] seen;
    int          n;
    n = data.size();
    if (n < 5)
      return FCS_BAD;
    fcs  = fcs_of(data, n - 4);
    seen = {data[n-1], data[n-2], data[n-3], data[n-4]};
    if (seen == fcs)
      return FCS_GOOD;
    if (seen == ~fcs)
      return FCS_INVERTED;
    return FCS_BAD;
  endfunction

  // FRAME LAYOUT
  // Bench frames carry a 32-bit id after the EtherType (bytes 14 to 17, or
  // 18 to 21 behind a tag), so that every frame seen at an egress can be
  // traced to its ingress record.
  function automatic void push_be16(ref byte_queue_t data, input int value);
    data.push_back(byte'(value >> 8));
    data.push_back(byte'(value));
  endfunction

  function automatic void push_be32(ref byte_queue_t data, input int value);
    data.push_back(byte'(value >> 24));
    data.push_back(byte'(value >> 16));
    data.push_back(byte'(value >> 8));
    data.push_back(byte'(value));
  endfunction

  function automatic int read_be32(ref byte_queue_t data, input int offset);
    return {data[offset], data[offset+1], data[offset+2], data[offset+3]};
  endfunction

  function automatic int frame_id(int number);
    return (ID_MARK << 24) | (number & 'hFFFFFF);
  endfunction

  function automatic void push_address(ref byte_queue_t data, input bit unicast);
    data.push_back(unicast ? 8'h02 : 8'h03);
    for (int i = 0; i < 5; i++)
      data.push_back(byte'($urandom()));
  endfunction

  // Builds a frame of wire_length bytes on the pins, FCS included.
  // control < 0 leaves the tag out. fcs_mode 0 good, 1 inverted, 2 one bit flipped.
  function automatic void build_frame(ref byte_queue_t data, input int wire_length, input int id,
                                      input int control, input int fcs_mode);
    byte_queue_t body;
    int          body_length;
    body = {};
    push_address(body, ($urandom() % 4) != 0);
    push_address(body, 1);
    if (control >= 0) begin
      push_be16(body, TAG_ETHERTYPE);
      push_be16(body, control);
    end
    push_be16(body, 16'h0800);
    push_be32(body, id);
    body_length = (wire_length > 4) ? wire_length - 4 : 0;
    while (body.size() < body_length)
      body.push_back(byte'($urandom()));
    while (body.size() > body_length)
      void'(body.pop_back());
    data = body;
    if (wire_length >= 4) begin
      append_fcs(data, fcs_mode == 1);
      if (fcs_mode == 2)
        data[data.size()/2] = data[data.size()/2] ^ 8'h10;
    end else begin
      while (data.size() < wire_length)
        data.push_back(byte'($urandom()));
    end
  endfunction

  function automatic int tag_control(int kind, int ports);
    return (kind << 14) | (ports & 'hF);
  endfunction

  // Bytes 12 to 15 of a frame: -1 when there is no tag
  function automatic int tag_of(ref byte_queue_t data);
    if (data.size() < 16)
      return -1;
    if ({data[12], data[13]} != TAG_ETHERTYPE)
      return -1;
    return {data[14], data[15]};
  endfunction

  // Expected egress body (FCS excluded) of a frame from a room
  function automatic void upstream_body(ref byte_queue_t body, ref byte_queue_t received, input int room);
    body = {};
    for (int i = 0; i < 12; i++)
      body.push_back(received[i]);
    push_be16(body, TAG_ETHERTYPE);
    push_be16(body, tag_control(TYPE_DATA, 1 << room));
    for (int i = 12; i < received.size() - 4; i++)
      body.push_back(received[i]);
    while (body.size() < 60)
      body.push_back(8'h00);
  endfunction

  // Expected egress body of a tagged frame from the uplink
  function automatic void downstream_body(ref byte_queue_t body, ref byte_queue_t received);
    body = {};
    for (int i = 0; i < 12; i++)
      body.push_back(received[i]);
    for (int i = 16; i < received.size() - 4; i++)
      body.push_back(received[i]);
    while (body.size() < 60)
      body.push_back(8'h00);
  endfunction

  function automatic int cells_of(int bytes);
    return (bytes + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  // CONFIGURATION FRAMES
  function automatic void build_request(ref byte_queue_t data, input int seq, input int op,
                                        input int addr, input logic [31:0] value,
                                        input int wire_length, input int fcs_mode);
    byte_queue_t body;
    body = {};
    push_address(body, 1);
    push_address(body, 1);
    push_be16(body, TAG_ETHERTYPE);
    push_be16(body, tag_control(TYPE_REQUEST, 0));
    body.push_back(byte'(seq));
    body.push_back(byte'(op));
    body.push_back(byte'(addr));
    body.push_back(8'h00);
    push_be32(body, value);
    while (body.size() < wire_length - 4)
      body.push_back(8'h00);
    while (body.size() > wire_length - 4)
      void'(body.pop_back());
    data = body;
    append_fcs(data, fcs_mode == 1);
    if (fcs_mode == 2)
      data[20] = data[20] ^ 8'h01;
  endfunction

  // REGISTER MODEL
  class register_model;
    logic [31:0] control;
    logic [31:0] mcast_limit;
    logic [31:0] rate      [NUM_PORTS];
    logic [31:0] gap       [NUM_PORTS];
    logic [31:0] threshold [NUM_PORTS];
    logic [31:0] qlimit    [NUM_PORTS];

    function new();
      reset();
    endfunction

    function void reset();
      control     = 32'h0000000F;
      mcast_limit = 160;
      for (int p = 0; p < NUM_PORTS; p++) begin
        rate[p]      = (p == 0) ? 16 : 4;
        gap[p]       = 20;
        threshold[p] = 8;
        qlimit[p]    = 160;
      end
    endfunction

    function bit known(int addr);
      int offset;
      if (addr >= 0 && addr <= REG_CFG_DROPS)
        return 1;
      if (addr < 'h10 || addr > 'h48)
        return 0;
      offset = addr & 'hF;
      return offset <= OFS_TX_ERRORS;
    endfunction

    // Registers whose value the testbench predicts from traffic
    function bit dynamic(int addr);
      if (addr == REG_STATUS || addr == REG_CFG_DROPS)
        return 1;
      if (addr >= 'h10)
        return (addr & 'hF) >= OFS_RX_RATE;
      return 0;
    endfunction

    function logic [31:0] value(int addr);
      int port;
      int offset;
      if (addr == REG_ID)
        return ID_VALUE;
      if (addr == REG_CONTROL)
        return control;
      if (addr == REG_MCAST_LIMIT)
        return mcast_limit;
      port   = (addr >> 4) - 1;
      offset = addr & 'hF;
      if (addr >= 'h10 && port < NUM_PORTS) begin
        case (offset)
          OFS_RATE:      return rate[port];
          OFS_GAP:       return gap[port];
          OFS_THRESHOLD: return threshold[port];
          OFS_QLIMIT:    return qlimit[port];
          default:       return 0;
        endcase
      end
      return 0;
    endfunction

    // Bits above a field are dropped before the clamp
    function logic [31:0] clamp_field(logic [31:0] field, int low, int high);
      return (field < low) ? low : ((field > high) ? high : field);
    endfunction

    function void write(int addr, logic [31:0] data);
      int port;
      int offset;
      if (addr == REG_CONTROL)
        control = data & 32'hF;
      if (addr == REG_MCAST_LIMIT)
        mcast_limit = data & 32'h3FF;
      port   = (addr >> 4) - 1;
      offset = addr & 'hF;
      if (addr >= 'h10 && port < NUM_PORTS) begin
        case (offset)
          OFS_RATE:      rate[port] = clamp_field(data & 32'h1F, 4, 16);
          OFS_GAP:       gap[port] = data & 32'hFF;
          OFS_THRESHOLD: threshold[port] = clamp_field(data & 32'hFF, 8, 255);
          OFS_QLIMIT:    qlimit[port] = data & 32'h3FF;
          default:       ;
        endcase
      end
    endfunction
  endclass

  // VALUE HISTORY
  // A register or measurement as seen by a port, with the time of each
  // change, so that a frame near a change may show either value.
  class history;
    longint times [$];
    int     values[$];

    function new(int value);
      times.push_back(0);
      values.push_back(value);
    endfunction

    function void set(longint t, int value);
      times.push_back(t);
      values.push_back(value);
    endfunction

    function int at(longint t);
      int result;
      result = values[0];
      foreach (times[i])
        if (times[i] <= t)
          result = values[i];
      return result;
    endfunction

    function int latest();
      return values[values.size() - 1];
    endfunction

    // Every value in effect at some time in [from, to]
    function void span(longint from, longint to, ref int_queue_t result);
      result = {};
      result.push_back(at(from));
      foreach (times[i])
        if (times[i] > from && times[i] <= to)
          result.push_back(values[i]);
    endfunction
  endclass

  // FRAME RECORD
  class frame_record;
    int          id;
    int          ingress;
    int          egress_mask;       // egress ports that must or may send it
    int          optional_mask;     // egress ports where it may be missing alone
    int          shared;            // on the multicast list of the rooms
    bit          may_be_shared;     // for one room, but may have joined the multicast list
    byte_queue_t received;
    byte_queue_t body;              // expected egress bytes before the FCS
    int          stored_cells;
    int          phy_rate;
    bit          errored;           // bad at its ingress: never leaves with a good FCS
    bit          invert_exact;      // an inverted copy must carry the whole body
    bit          droppable;         // may be dropped as a whole
    bit          may_invert;        // may leave with an inverted FCS
    bit          may_cut;           // may leave cut short by an interface reset
    bit          partial_ok;        // a multicast copy may be missing at some rooms
    bit          count_ambiguous;   // counted as received or not
    bit          must_drop;         // never leaves
    bit          is_request;
    bit          reset_cut;         // in reception when a reset came
    bit          refused;           // not taken at its first strobe, so not measured
    bit          maybe_refused;
    bit          finalized;
    bit          released;
    longint      rx_start;
    longint      rx_end;
    bit          rx_done;
    int          good_mask;
    int          bad_mask;
    int          dropped_mask;
    longint      tx_start[NUM_PORTS];
    longint      tx_end  [NUM_PORTS];
    bit          cut_through[NUM_PORTS];
    int          tx_rate    [NUM_PORTS];

    function new();
      egress_mask     = 0;
      optional_mask   = 0;
      shared          = 0;
      may_be_shared   = 0;
      stored_cells    = 0;
      errored         = 0;
      invert_exact    = 0;
      droppable       = 0;
      may_invert      = 0;
      may_cut         = 0;
      partial_ok      = 0;
      count_ambiguous = 0;
      must_drop       = 0;
      is_request      = 0;
      reset_cut       = 0;
      finalized       = 0;
      released        = 0;
      rx_start        = 0;
      rx_end          = 0;
      rx_done         = 0;
      good_mask       = 0;
      bad_mask        = 0;
      dropped_mask    = 0;
      phy_rate        = 16;
      for (int e = 0; e < NUM_PORTS; e++) begin
        tx_start[e]    = -1;
        tx_end[e]      = -1;
        cut_through[e] = 0;
        tx_rate[e]     = 0;
      end
    endfunction

    function bit pending(int e);
      return ((egress_mask >> e) & 1) && !(((good_mask | bad_mask | dropped_mask) >> e) & 1);
    endfunction
  endclass

  // RECEIVE ITEM
  localparam int ITEM_DATA    = 0;
  localparam int ITEM_REQUEST = 1;

  class rx_item;
    byte_queue_t bytes;
    int          kind;
    int          rate;
    int          gap_after;
    frame_record record;
    int          seq;
    int          expect_drop;       // requests: dropped by the engine
    longint      not_before;        // earliest cycle for the first strobe
    bit          started;
    bit          done;
    longint      start_cycle;
    longint      end_cycle;

    function new();
      kind        = ITEM_DATA;
      rate        = 16;
      gap_after   = 8;
      record      = null;
      seq         = 0;
      expect_drop = 0;
      not_before  = 0;
      started     = 0;
      done        = 0;
      start_cycle = 0;
      end_cycle   = 0;
    endfunction
  endclass

  // TRANSMITTED FRAME
  class tx_frame;
    int          port;
    byte_queue_t bytes;
    longint      cycles[$];
    int          state;
    int          rate;              // rate whose slots the strobes follow, 0 when none
    bit          reset_hit;
    bit          core_reset_hit;

    function longint first();
      return cycles[0];
    endfunction

    function longint last();
      return cycles[cycles.size() - 1];
    endfunction
  endclass

  // Do the strobes of one frame fall exactly on the slots of an
  // accumulator at this rate, from some phase?
  function automatic bit slots_follow(ref longint cycles[$], input int rate);
    longint start;
    longint span;
    int     next;
    int     sum;
    bit     ok;
    start = cycles[0];
    span  = cycles[cycles.size() - 1] - start;
    for (int phase = 0; phase < rate; phase++) begin
      sum  = phase;
      next = 1;
      ok   = 1;
      for (longint t = 1; t <= span && ok; t++) begin
        sum += rate;
        if (sum >= 16) begin
          sum -= 16;
          if (next >= cycles.size() || cycles[next] - start != t)
            ok = 0;
          else
            next++;
        end else if (next < cycles.size() && cycles[next] - start == t) begin
          ok = 0;
        end
      end
      if (ok)
        return 1;
    end
    return 0;
  endfunction

  // Fewest cycles from the last strobe of a frame to the first of the next
  // with gap empty slots between them. The accumulator may restart at a
  // frame start, so the next frame may follow the last empty slot at once.
  function automatic int gap_cycles(int gap, int rate);
    return (16 * gap) / rate + 1;
  endfunction

  // SCOREBOARD
  class scoreboard;
    register_model regs;
    history        rate_reg [NUM_PORTS];
    history        gap_reg  [NUM_PORTS];
    history        enable   [NUM_PORTS];
    history        measured [NUM_PORTS];   // set of possible measurements, bit 0 for none
    frame_record   records[int];
    frame_record   active[$];
    frame_record   streams[NUM_PORTS][NUM_PORTS][$];
    longint        shared_until[NUM_PORTS];   // a room may hold shared frames until then
    frame_record   port_records[NUM_PORTS][$];
    tx_frame       answers[$];
    tx_frame       previous[NUM_PORTS];
    longint        data_starts0[$];
    real           if_per_core;             // clk_if cycles per core cycle

    // reset intervals, in clk_if cycles
    longint        core_asserts[$];
    longint        core_releases[$];
    longint        if_asserts[$];
    longint        if_releases[$];
    bit            core_in_reset;
    bit            if_in_reset;

    // counters since core reset or clear
    longint        rx_base     [NUM_PORTS];
    int            tx_good     [NUM_PORTS];
    int            tx_bad      [NUM_PORTS];
    int            tx_ambiguous[NUM_PORTS];
    int            answers_sent;
    int            cfg_drops;
    int            cfg_drops_ambiguous;

    // Readings of the Interface note that most runs leave open, held
    // exactly by the runs that test them
    bit            exact_transmit_counts;   // TX_FRAMES and TX_ERRORS follow the pins
    bit            measurement_kept;        // an interface reset alone keeps the measured rate

    // admission
    bit            congested[NUM_PORTS + 1];   // index 4 is the multicast list
    bit            check_admission;

    // line rate and cut-through figures
    longint        line_available[NUM_PORTS][$];
    longint        line_first    [NUM_PORTS][$];
    longint        line_last     [NUM_PORTS][$];
    int            line_strobes  [NUM_PORTS][$];
    int            line_rate     [NUM_PORTS][$];
    int            cut_latency;                 // clk_if cycles, first byte in to first byte out
    int            cut_frames;
    int            stored_frames;
    int            frames_checked;

    function new(real ratio);
      regs        = new();
      if_per_core = ratio;
      for (int p = 0; p < NUM_PORTS; p++) begin
        rate_reg[p]     = new(regs.rate[p]);
        gap_reg[p]      = new(regs.gap[p]);
        enable[p]       = new(1);
        measured[p]     = new(1);
        previous[p]     = null;
        rx_base[p]      = 0;
        tx_good[p]      = 0;
        tx_bad[p]       = 0;
        tx_ambiguous[p] = 0;
        congested[p]    = 0;
        shared_until[p] = -1;
      end
      congested[NUM_PORTS] = 0;
      core_in_reset        = 1;
      if_in_reset          = 1;
      answers_sent         = 0;
      cfg_drops            = 0;
      cfg_drops_ambiguous  = 0;
      check_admission      = 1;
      exact_transmit_counts = 0;
      measurement_kept     = 0;
      cut_latency          = -1;
      cut_frames           = 0;
      stored_frames        = 0;
      frames_checked       = 0;
    endfunction

    // READINESS
    function longint build_if_cycles();
      return longint'(real'(READY_CORE_CYCLES) * if_per_core) + 1;
    endfunction

    function longint last_core_release();
      return (core_releases.size() > 0) ? core_releases[core_releases.size() - 1] : 0;
    endfunction

    function longint last_if_release();
      return (if_releases.size() > 0) ? if_releases[if_releases.size() - 1] : 0;
    endfunction

    // The build time is left open, so a frame after the core release may be
    // taken or dropped until the stated bound
    function longint ready_earliest();
      return last_core_release();
    endfunction

    // Cycle from which every port must take a frame. After the interface
    // reset the receive side first sees an 8-cycle gap, so the first strobe
    // it takes comes on the tenth edge after the release.
    function longint ready_latest();
      return max_int(last_core_release() + build_if_cycles() + 4, last_if_release() + 10);
    endfunction

    // A frame must not start on a transmit pin in these cycles. The
    // interface side sees the core reset through its synchronizer, so a frame
    // already queued may still start just after the reset falls, and is then
    // closed like any frame that the reset met.
    function bit transmit_closed(longint t, int rate);
      // txv is registered, so a byte in the cycle in which the reset falls
      // left the pin before it
      for (int i = 0; i < if_asserts.size(); i++)
        if (t > if_asserts[i] && (i >= if_releases.size() || t <= if_releases[i] + 1))
          return 1;
      for (int i = 0; i < core_asserts.size(); i++)
        if (t > core_asserts[i] + CORE_DOWN_SEEN && (i >= core_releases.size() || t <= core_releases[i] + 1))
          return 1;
      return 0;
    endfunction

    function longint reset_within(ref longint asserts[$], input longint from, input longint to);
      foreach (asserts[i])
        if (asserts[i] >= from && asserts[i] <= to)
          return asserts[i];
      return -1;
    endfunction

    function bit reset_between(longint from, longint to);
      return reset_within(core_asserts, from, to) >= 0 || reset_within(if_asserts, from, to) >= 0;
    endfunction

    // REGISTER EFFECTS
    function void register_written(longint t, int addr, logic [31:0] data);
      int port;
      int offset;
      logic [31:0] enabled_before;
      enabled_before = regs.control;
      regs.write(addr, data);
      if (addr == REG_CONTROL)
        for (int p = 0; p < NUM_PORTS; p++) begin
          enable[p].set(t, regs.control[p]);
          if (enabled_before[p] && !regs.control[p] && p != 0)
            room_disabled(t, p);
        end
      port   = (addr >> 4) - 1;
      offset = addr & 'hF;
      if (addr >= 'h10 && port >= 0 && port < NUM_PORTS) begin
        if (offset == OFS_RATE)
          rate_reg[port].set(t, regs.rate[port]);
        if (offset == OFS_GAP)
          gap_reg[port].set(t, regs.gap[port]);
        if (offset == OFS_RX_FRAMES || offset == OFS_RX_DROPS) begin
          rx_base[port]    = t;
        end
        if (offset == OFS_TX_FRAMES) begin
          tx_good[port]      = 0;
          tx_ambiguous[port] = 0;
          if (port == 0)
            answers_sent = 0;
        end
        if (offset == OFS_TX_ERRORS)
          tx_bad[port] = 0;
      end
      if (addr == REG_CFG_DROPS) begin
        cfg_drops           = 0;
        cfg_drops_ambiguous = 0;
      end
    endfunction

    // A disabled room finishes its frame and then skips the shared list,
    // which holds every frame of its stream from the first shared one on,
    // frames for it alone included. Frames ahead of that are on its own list
    // and are still sent.
    function void room_disabled(longint t, int room);
      bit skipped;
      skipped = 0;
      foreach (streams[room][0][i]) begin
        if (streams[room][0][i].shared || streams[room][0][i].may_be_shared)
          skipped = 1;
        if (skipped) begin
          streams[room][0][i].optional_mask  |= 1 << room;
          streams[room][0][i].partial_ok      = 1;
          streams[room][0][i].count_ambiguous = 1;
        end
      end
    endfunction

    // The measured rate is kept as a set of possible values, because after a
    // reset a port may or may not keep its measurement, and may or may not
    // measure the tail of a frame that the reset cut.
    function void measured_span(int port, longint from, longint to, ref int_queue_t result);
      int_queue_t masks;
      measured[port].span(from, to, masks);
      result = {};
      foreach (masks[i])
        for (int v = 0; v <= 16; v++)
          if ((masks[i] >> v) & 1)
            result.push_back(v);
    endfunction

    function void measurement_may_be(longint t, int port, int value);
      measured[port].set(t, measured[port].latest() | (1 << value));
    endfunction

    // Highest ingress rate a cut-through decision on this port may assume now
    function int ingress_rate_now(int port);
      int mask;
      int high;
      mask = measured[port].latest();
      high = 0;
      for (int v = 1; v <= 16; v++)
        if ((mask >> v) & 1)
          high = v;
      if (mask & 1)
        high = max_int(high, regs.rate[port]);
      return high;
    endfunction

    // Transmit rates a frame starting at t may use
    function void tx_rates(int port, longint t, ref int_queue_t result);
      int_queue_t configured;
      int_queue_t seen;
      int         value;
      rate_reg[port].span(t - SETTLE, t, configured);
      measured_span(port, t - SETTLE, t, seen);
      result = {};
      foreach (configured[i])
        foreach (seen[j]) begin
          value = (seen[j] == 0) ? configured[i] : min_int(configured[i], seen[j]);
          result.push_back(value);
        end
    endfunction

    // Ingress rates that a cut-through decision may have used
    function int ingress_rate_high(int port, longint from, longint to);
      int_queue_t configured;
      int_queue_t seen;
      int         high;
      rate_reg[port].span(from - SETTLE, to, configured);
      measured_span(port, from - SETTLE, to, seen);
      high = 0;
      foreach (seen[j])
        if (seen[j] == 0) begin
          foreach (configured[i])
            high = max_int(high, configured[i]);
        end else begin
          high = max_int(high, seen[j]);
        end
      return high;
    endfunction

    // ADMISSION ESTIMATE
    // Frames in reception count with their reservation, and every frame stays
    // counted until its last copy has left the pins, so the estimate is never
    // below what the queue manager holds.
    function void release_done(longint now);
      frame_record record;
      frame_record kept[$];
      foreach (active[i]) begin
        record = active[i];
        if (record.rx_done) begin
          if ((record.good_mask | record.bad_mask | record.dropped_mask) == record.egress_mask)
            record.released = 1;
          if (record.errored && now > record.rx_end + 4000)
            record.released = 1;
        end
        if (!record.released)
          kept.push_back(record);
      end
      active = kept;
    endfunction

    function int queue_of(frame_record record);
      if (record.ingress != 0)
        return 0;
      if (record.shared)
        return NUM_PORTS;
      for (int room = 1; room < NUM_PORTS; room++)
        if ((record.egress_mask >> room) & 1)
          return room;
      return 1;
    endfunction

    // Shared frames that a room has not finished, or finished only just.
    // Frames for it alone that may have joined the shared list count too.
    function bit shared_waiting(int room, longint t);
      foreach (streams[room][0][i])
        if (streams[room][0][i].shared || streams[room][0][i].may_be_shared)
          return 1;
      return t <= shared_until[room];
    endfunction

    function void held_cells(longint now, ref int queue_cells[NUM_PORTS + 1], ref int total);
      int cells;
      int queue;
      release_done(now);
      total = 0;
      for (int q = 0; q <= NUM_PORTS; q++)
        queue_cells[q] = 0;
      foreach (active[i]) begin
        cells = active[i].rx_done ? active[i].stored_cells : RESERVE_CELLS;
        queue = queue_of(active[i]);
        queue_cells[queue] += cells;
        if (active[i].may_be_shared)
          queue_cells[NUM_PORTS] += cells;
        total += cells;
      end
    endfunction

    function bit enabled_sure(int port, longint t, ref bit mixed);
      int_queue_t values;
      bit         sure;
      enable[port].span(t - SETTLE, t + 4, values);
      sure  = 1;
      mixed = 0;
      foreach (values[i]) begin
        if (values[i] == 0)
          sure = 0;
        if (values[i] != values[0])
          mixed = 1;
      end
      return sure;
    endfunction

    // RECEIVE SIDE
    function frame_record rx_start(rx_item item, int port, longint t);
      frame_record record;
      int          tag;
      int          mask;
      int          n;
      int          limit;
      int          queue;
      int          queue_cells[NUM_PORTS + 1];
      int          total;
      bit          mixed;
      bit          sure;
      int          prior;

      record          = new();
      n               = item.bytes.size();
      record.ingress  = port;
      record.received     = item.bytes;
      record.rx_start = t;
      record.phy_rate = item.rate;
      record.id       = (n >= 22) ? read_be32(item.bytes, (port == 0 && tag_of(item.bytes) >= 0) ? 18 : 14) : -1;
      port_records[port].push_back(record);
      if (n >= 22)
        records[record.id] = record;

      // readiness and enable
      if (core_in_reset || if_in_reset || t <= ready_earliest() + 1 || t <= last_if_release() + 1) begin
        record.must_drop       = 1;
        record.count_ambiguous = 1;
        record.refused         = 1;
        return record;
      end
      if (t < ready_latest()) begin
        record.droppable       = 1;
        record.count_ambiguous = 1;
        record.maybe_refused   = 1;
      end
      sure = enabled_sure(port, t, mixed);
      if (!sure && !mixed) begin
        record.must_drop = 1;
        record.refused   = 1;
        return record;
      end
      if (mixed) begin
        record.droppable       = 1;
        record.count_ambiguous = 1;
        record.maybe_refused   = 1;
      end

      // errors found at the ingress
      if (n < MIN_WIRE) begin
        record.must_drop = 1;
        return record;
      end
      if (fcs_state(item.bytes) != FCS_GOOD || n > ((port == 0) ? MAX_WIRE_TAGGED : MAX_WIRE)) begin
        record.errored      = 1;
        record.may_invert   = 1;
        record.invert_exact = (n <= ((port == 0) ? MAX_WIRE_TAGGED : MAX_WIRE));
      end

      // A frame slower than the rate its port measured last may start by
      // cut-through on that old figure and run dry at its egress.
      prior = ingress_rate_now(port);
      if (item.rate < prior) begin
        record.may_invert      = 1;
        record.droppable       = 1;
        record.partial_ok      = 1;
        record.count_ambiguous = 1;
      end

      // forwarding
      if (port != 0) begin
        sure = enabled_sure(0, t, mixed);
        if (!sure && !mixed) begin
          record.must_drop = 1;
          return record;
        end
        if (mixed) begin
          record.droppable       = 1;
          record.count_ambiguous = 1;
        end
        upstream_body(record.body, item.bytes, port);
        record.egress_mask  = 1;
        record.stored_cells = cells_of(n - 4);
      end else begin
        tag = tag_of(item.bytes);
        if (tag < 0 || ((tag >> 14) & 3) != TYPE_DATA) begin
          record.must_drop = 1;
          return record;
        end
        mask          = tag & 'hE;
        record.shared = popcount4(mask) > 1;
        downstream_body(record.body, item.bytes);
        record.stored_cells = cells_of(n - 8);
        for (int room = 1; room < NUM_PORTS; room++) begin
          if (!((mask >> room) & 1))
            continue;
          sure = enabled_sure(room, t, mixed);
          if (sure || mixed)
            record.egress_mask |= 1 << room;
          if (mixed) begin
            record.optional_mask  |= 1 << room;
            record.partial_ok      = 1;
            record.count_ambiguous = 1;
          end
        end
        if (record.egress_mask == 0) begin
          record.must_drop = 1;
          return record;
        end
        if (record.egress_mask == record.optional_mask)
          record.droppable = 1;

        // a frame for one room joins the shared list behind its shared frames
        if (!record.shared)
          for (int room = 1; room < NUM_PORTS; room++)
            if (((mask >> room) & 1) && shared_waiting(room, t))
              record.may_be_shared = 1;
      end

      // admission, refused only near a limit
      queue = queue_of(record);
      limit = (queue == NUM_PORTS) ? regs.mcast_limit : regs.qlimit[queue];
      held_cells(t, queue_cells, total);
      if (congested[queue] || !check_admission ||
          queue_cells[queue] + 3 * RESERVE_CELLS > limit ||
          total + 3 * RESERVE_CELLS + 8 > BUFFER_CELLS)
        record.droppable = 1;
      if (record.may_be_shared &&
          (congested[NUM_PORTS] || queue_cells[NUM_PORTS] + 3 * RESERVE_CELLS > regs.mcast_limit))
        record.droppable = 1;

      active.push_back(record);
      for (int e = 0; e < NUM_PORTS; e++)
        if ((record.egress_mask >> e) & 1)
          streams[e][stream_of(record, e)].push_back(record);
      return record;
    endfunction

    function frame_record request_start(rx_item item, longint t);
      frame_record record;
      record            = new();
      record.ingress    = 0;
      record.is_request = 1;
      record.received       = item.bytes;
      record.rx_start   = t;
      record.must_drop  = 1;
      port_records[0].push_back(record);
      return record;
    endfunction

    function void rx_end(frame_record record, int port, longint t, int rate);
      if (record == null)
        return;
      record.rx_end  = t;
      record.rx_done = 1;
      if (record.received.size() < MIN_WIRE)
        return;
      if (core_in_reset || if_in_reset)
        return;
      if (record.refused)
        return;
      if (record.reset_cut || record.maybe_refused) begin
        measurement_may_be(t + 8, port, rate);
        return;
      end
      if (measured[port].latest() != (1 << rate))
        measured[port].set(t + 8, 1 << rate);
    endfunction

    // Frames on the receive pins when a reset comes are not measured
    function void cut_receptions(longint t);
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (port_records[p][i])
          if (!port_records[p][i].rx_done)
            port_records[p][i].reset_cut = 1;
    endfunction

    // One stream per ingress and egress pair. A room keeps arrival order
    // over its own and shared frames together.
    function int stream_of(frame_record record, int e);
      return record.ingress;
    endfunction

    // RESETS
    function void core_reset(longint t);
      frame_record record;
      core_asserts.push_back(t);
      core_in_reset = 1;
      cut_receptions(t);
      // the buffer is lost, only copies already on the pins are closed
      for (int e = 0; e < NUM_PORTS; e++)
        for (int s = 0; s < NUM_PORTS; s++) begin
          foreach (streams[e][s][i]) begin
            record = streams[e][s][i];
            record.dropped_mask   |= 1 << e;
            record.may_invert      = 1;
            record.may_cut         = 1;
            record.invert_exact    = 0;
            record.partial_ok      = 1;
            record.count_ambiguous = 1;
          end
          streams[e][s] = {};
        end
      foreach (active[i])
        active[i].released = 1;
      active = {};
      regs.reset();
      for (int p = 0; p < NUM_PORTS; p++) begin
        rate_reg[p].set(t, regs.rate[p]);
        gap_reg[p].set(t, regs.gap[p]);
        enable[p].set(t, 1);
        measurement_may_be(t, p, 0);
        rx_base[p]      = t;
        tx_good[p]      = 0;
        tx_bad[p]       = 0;
        tx_ambiguous[p] = 0;
      end
      answers_sent        = 0;
      cfg_drops           = 0;
      cfg_drops_ambiguous = 0;
    endfunction

    function void core_release(longint t);
      core_releases.push_back(t);
      core_in_reset = 0;
    endfunction

    // Frames in reception are lost, stored frames stay, and the next frame of
    // every stream may be the one cut on its way out.
    function void if_reset(longint t);
      frame_record record;
      if_asserts.push_back(t);
      if_in_reset = 1;
      cut_receptions(t);
      foreach (active[i]) begin
        record = active[i];
        if (!record.rx_done || record.rx_end + STORE_DELAY >= t) begin
          record.droppable       = 1;
          record.may_invert      = 1;
          record.may_cut         = 1;
          record.invert_exact    = 0;
          record.partial_ok      = 1;
          record.count_ambiguous = 1;
        end
      end
      // A room with nothing queued and no frame just ended keeps exact
      // transmit counts. The uplink may be sending an answer.
      for (int e = 0; e < NUM_PORTS; e++) begin
        bit busy;
        busy = (e == 0) || (previous[e] != null && previous[e].last() + 16 >= t);
        for (int s = 0; s < NUM_PORTS; s++) begin
          if (streams[e][s].size() > 0)
            busy = 1;
          for (int k = 0; k < 2 && k < streams[e][s].size(); k++) begin
            record = streams[e][s][k];
            record.optional_mask  |= 1 << e;
            record.may_invert      = 1;
            record.may_cut         = 1;
            record.invert_exact    = 0;
            record.partial_ok      = 1;
            record.count_ambiguous = 1;
          end
        end
        if (busy && !exact_transmit_counts)
          tx_ambiguous[e] += 2;
      end
      // the interface side may or may not keep its measurement
      if (!measurement_kept)
        for (int p = 0; p < NUM_PORTS; p++)
          measurement_may_be(t, p, 0);
    endfunction

    function void if_release(longint t);
      if_releases.push_back(t);
      if_in_reset = 0;
    endfunction

    // TRANSMIT SIDE
    function bit take_from_stream(frame_record record, int e, longint t);
      int          s;
      int          k;
      frame_record skipped;
      s = stream_of(record, e);
      k = -1;
      for (int i = 0; i < streams[e][s].size() && k < 0; i++)
        if (streams[e][s][i] == record)
          k = i;
      if (k < 0)
        return 0;
      for (int i = 0; i < k; i++) begin
        skipped = streams[e][s][i];
        if (!(skipped.droppable || skipped.errored || ((skipped.optional_mask >> e) & 1)))
          fail($sformatf("port %0d sent frame %h from port %0d ahead of frame %h, which it never sent",
                         e, record.id, record.ingress, skipped.id));
        skipped.dropped_mask |= 1 << e;
      end
      for (int i = 0; i <= k; i++)
        if ((streams[e][s][i].shared || streams[e][s][i].may_be_shared) && t + SHARE_MARGIN > shared_until[e])
          shared_until[e] = t + SHARE_MARGIN;
      for (int i = 0; i <= k; i++)
        void'(streams[e][s].pop_front());
      return 1;
    endfunction

    function bit prefix_matches(ref byte_queue_t seen, input int count, ref byte_queue_t expected);
      if (count > expected.size())
        return 0;
      for (int i = 0; i < count; i++)
        if (seen[i] !== expected[i])
          return 0;
      return 1;
    endfunction

    // The bytes before the FCS are a prefix of the expected frame, then zero
    // padding up to 60 bytes
    function bit closed_padded(ref byte_queue_t seen, ref byte_queue_t expected);
      int length;
      int matched;
      length  = seen.size() - 4;
      matched = 0;
      while (matched < length && matched < expected.size() && seen[matched] === expected[matched])
        matched++;
      if (length < 60)
        return 0;
      if (length > 60)
        return matched == length;
      for (int i = matched; i < length; i++)
        if (seen[i] != 8'h00)
          return 0;
      return 1;
    endfunction

    function string rates_text(ref int_queue_t rates);
      string text;
      text = "";
      foreach (rates[i])
        text = {text, $sformatf(" %0d", rates[i])};
      return text;
    endfunction

    // Checks one frame that left port e
    function void tx_done(tx_frame frame);
      int          e;
      int          n;
      int          tag;
      int          id;
      int          offset;
      int          gap;
      int          rate;
      int_queue_t  rates;
      int_queue_t  gaps;
      longint      core_hit;
      longint      if_hit;
      frame_record record;
      bit          in_stream;
      int          sent;
      bit          uncounted;

      e     = frame.port;
      n     = frame.bytes.size();
      frame.state = fcs_state(frame.bytes);
      core_hit = reset_within(core_asserts, frame.first() - CORE_DOWN_SEEN, frame.last() + 5);
      if_hit   = reset_within(if_asserts, frame.first() - 1, frame.last() + 5);
      frame.core_reset_hit = core_hit >= 0;
      frame.reset_hit      = core_hit >= 0 || if_hit >= 0;
      frames_checked++;

      // A fragment cut by an interface reset left with neither FCS, so the
      // exact counts take it as no frame at all.
      uncounted = exact_transmit_counts && core_hit < 0 && frame.state == FCS_BAD;

      // start and pacing
      if (transmit_closed(frame.first(), 16))
        fail($sformatf("port %0d started a frame at cycle %0d while in reset or before ready", e, frame.first()));
      tx_rates(e, frame.first(), rates);
      frame.rate = 0;
      foreach (rates[i])
        if (frame.rate == 0 && slots_follow(frame.cycles, rates[i]))
          frame.rate = rates[i];
      if (frame.rate == 0 && !frame.reset_hit) begin
        for (int r = 16; r >= 4 && frame.rate == 0; r--)
          if (slots_follow(frame.cycles, r))
            frame.rate = r;
        fail($sformatf("port %0d frame of %0d bytes at cycle %0d follows rate %0d, expected one of%s",
                       e, n, frame.first(), frame.rate, rates_text(rates)));
      end
      if (previous[e] != null && !frame.reset_hit && !previous[e].reset_hit &&
          !reset_between(previous[e].last(), frame.first())) begin
        gap_reg[e].span(previous[e].last() - SETTLE, frame.first(), gaps);
        gap = gaps[0];
        foreach (gaps[i])
          gap = min_int(gap, gaps[i]);
        rate = max_int(max_int(previous[e].rate, frame.rate), 4);
        if (previous[e].rate == 0 || frame.rate == 0)
          rate = 16;
        if (frame.first() - previous[e].last() < gap_cycles(gap, rate))
          fail($sformatf("port %0d gap of %0d cycles before cycle %0d, at least %0d needed for %0d slots at rate %0d",
                         e, frame.first() - previous[e].last() - 1, frame.first(),
                         gap_cycles(gap, rate) - 1, gap, rate));
      end
      previous[e] = frame;

      // A frame on the pins when the core reset comes is padded to 60 bytes
      // and closed with an inverted FCS without delay.
      if (core_hit >= 0 && if_hit < 0 && frame.state != FCS_GOOD) begin
        sent = 0;
        foreach (frame.cycles[i])
          if (frame.cycles[i] <= core_hit)
            sent++;
        rate = max_int(frame.rate, 4);
        if (frame.state != FCS_INVERTED || n < 64)
          fail($sformatf("port %0d frame of %0d bytes cut by the core reset does not end padded with an inverted FCS", e, n));
        if (frame.last() > core_hit + 8 + ((max_int(0, 60 - sent) + 10) * 16 + rate - 1) / rate)
          fail($sformatf("port %0d frame went on for %0d cycles after the core reset", e, frame.last() - core_hit));
      end

      // configuration answers
      tag = tag_of(frame.bytes);
      if (e == 0 && tag >= 0 && ((tag >> 14) & 3) == TYPE_ANSWER) begin
        if (frame.reset_hit)
          return;
        if (frame.state == FCS_GOOD)
          answers_sent++;
        answers.push_back(frame);
        return;
      end

      // which ingress frame is it
      offset = (e == 0) ? 18 : 14;
      record = null;
      if (n >= offset + 8) begin
        id = read_be32(frame.bytes, offset);
        if (records.exists(id))
          record = records[id];
      end
      if (record == null) begin
        if (!frame.reset_hit)
          fail($sformatf("port %0d sent a frame of %0d bytes at cycle %0d that no ingress frame explains",
                         e, n, frame.first()));
        if (!uncounted)
          tx_ambiguous[e]++;
        return;
      end
      if (e == 0 && tag != tag_control(TYPE_DATA, 1 << record.ingress) && !frame.reset_hit)
        fail($sformatf("port 0 frame %h carries tag %h, expected %h", record.id, tag,
                       tag_control(TYPE_DATA, 1 << record.ingress)));
      if (record.must_drop) begin
        fail($sformatf("port %0d sent frame %h from port %0d, which must be dropped", e, record.id, record.ingress));
        return;
      end

      // frames met by a reset
      if (frame.reset_hit && frame.state != FCS_GOOD) begin
        void'(take_from_stream(record, e, frame.last()));
        record.dropped_mask |= 1 << e;
        if (!uncounted)
          tx_ambiguous[e]++;
        if (core_hit >= 0 && if_hit < 0) begin
          if (!closed_padded(frame.bytes, record.body))
            fail($sformatf("port %0d frame %h closed by the core reset is not its ingress frame padded to 60 bytes (%0d bytes)",
                           e, record.id, n - 4));
        end else begin
          if (!prefix_matches(frame.bytes, min_int(n, record.body.size()), record.body))
            fail($sformatf("port %0d fragment of frame %h differs from its ingress frame", e, record.id));
        end
        return;
      end

      in_stream = take_from_stream(record, e, frame.last());
      if (!in_stream && !(frame.reset_hit && ((record.dropped_mask >> e) & 1))) begin
        fail($sformatf("port %0d sent frame %h from port %0d, which it must not send (again)",
                       e, record.id, record.ingress));
        return;
      end
      record.dropped_mask &= ~(1 << e);
      record.tx_start[e] = frame.first();
      record.tx_end[e]   = frame.last();
      record.tx_rate[e]  = frame.rate;

      case (frame.state)
        FCS_GOOD: begin
          if (record.errored)
            fail($sformatf("port %0d sent frame %h with a good FCS, but it was bad at port %0d",
                           e, record.id, record.ingress));
          else if (n - 4 != record.body.size() || !prefix_matches(frame.bytes, n - 4, record.body))
            fail($sformatf("port %0d frame %h from port %0d: %0d bytes differ from the %0d expected",
                           e, record.id, record.ingress, n - 4, record.body.size()));
          record.good_mask |= 1 << e;
          if (frame.reset_hit)
            tx_ambiguous[e]++;
          else
            tx_good[e]++;
        end
        FCS_INVERTED: begin
          if (!record.may_invert)
            fail($sformatf("port %0d sent frame %h from port %0d with an inverted FCS", e, record.id, record.ingress));
          else if (!prefix_matches(frame.bytes, n - 4, record.body) ||
                   (record.invert_exact && n - 4 != record.body.size()))
            fail($sformatf("port %0d frame %h with an inverted FCS differs from its ingress frame", e, record.id));
          record.bad_mask |= 1 << e;
          tx_bad[e]++;
        end
        default: begin
          fail($sformatf("port %0d frame %h of %0d bytes has neither a good nor an inverted FCS", e, record.id, n));
          record.bad_mask |= 1 << e;
        end
      endcase

      // cut-through only towards a rate not above the ingress rate
      if (!record.rx_done || frame.first() <= record.rx_end) begin
        record.cut_through[e] = 1;
        cut_frames++;
        rate = ingress_rate_high(record.ingress, record.rx_start, frame.first());
        if (frame.rate > rate)
          fail($sformatf("port %0d started frame %h by cut-through at rate %0d from port %0d at rate %0d",
                         e, record.id, frame.rate, record.ingress, rate));
        if (cut_latency < 0)
          cut_latency = int'(frame.first() - record.rx_start);
      end else begin
        stored_frames++;
      end

      // line rate bookkeeping
      line_available[e].push_back(record.cut_through[e] ? frame.first() :
                                  min_int(frame.first(), record.rx_end + STORE_DELAY));
      line_first[e].push_back(frame.first());
      line_last[e].push_back(frame.last());
      line_strobes[e].push_back(frame.cycles.size());
      line_rate[e].push_back(frame.rate);
      if (e == 0)
        data_starts0.push_back(frame.first());
    endfunction

    // Share of the slots between from and to that carried bytes or the
    // minimum gap while a frame was waiting
    function real line_share(int e, longint from, longint to, ref real used_out, ref real offered_out);
      real    used;
      real    offered;
      longint idle_from;
      longint idle_to;
      longint ready;
      int     count;
      int     gap;
      real    slots;
      used    = 0;
      offered = 0;
      count   = line_first[e].size();
      for (int i = 0; i < count; i++) begin
        if (line_last[e][i] < from || line_first[e][i] > to)
          continue;
        used    += line_strobes[e][i];
        offered += line_strobes[e][i];
        // waiting time before this frame
        ready = line_available[e][i];
        for (int j = i + 1; j < count; j++)
          if (line_available[e][j] < ready)
            ready = line_available[e][j];
        idle_from = (i > 0) ? line_last[e][i-1] + 1 : from;
        idle_from = (idle_from > ready) ? idle_from : ready;
        idle_from = (idle_from > from) ? idle_from : from;
        idle_to   = line_first[e][i] - 1;
        if (idle_to >= idle_from) begin
          slots   = real'(idle_to - idle_from + 1) * real'(max_int(line_rate[e][i], 4)) / 16.0;
          gap     = gap_reg[e].at(line_first[e][i]);
          offered += slots;
          used    += (slots < real'(gap)) ? slots : real'(gap);
        end
      end
      used_out    = used;
      offered_out = offered;
      return (offered > 0) ? 100.0 * used / offered : 100.0;
    endfunction

    // After a drain: what has not left by now never will
    function void finalize();
      frame_record record;
      int          must;
      int          seen;
      for (int e = 0; e < NUM_PORTS; e++)
        for (int s = 0; s < NUM_PORTS; s++) begin
          foreach (streams[e][s][i]) begin
            record = streams[e][s][i];
            if (!(record.droppable || record.errored || ((record.optional_mask >> e) & 1)))
              fail($sformatf("frame %h of %0d bytes from port %0d never left port %0d",
                             record.id, record.received.size(), record.ingress, e));
            record.dropped_mask |= 1 << e;
          end
          streams[e][s] = {};
        end
      foreach (records[id]) begin
        record = records[id];
        if (record.finalized || !record.rx_done)
          continue;
        record.finalized = 1;
        record.released  = 1;
        if (record.ingress == 0 && popcount4(record.egress_mask) > 1 && !record.partial_ok && !record.errored) begin
          must = record.egress_mask & ~record.optional_mask;
          seen = record.good_mask & must;
          if (seen != 0 && seen != must)
            fail($sformatf("multicast frame %h left ports %b of %b", record.id, seen, must));
        end
      end
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (port_records[p][i])
          if (port_records[p][i].rx_done || port_records[p][i].is_request)
            port_records[p][i].finalized = 1;
      active = {};
    endfunction

    // COUNTER EXPECTATIONS
    // Configuration requests are not data frames, and whether the uplink's
    // receive counters include them is left open, so they widen the range.
    function void counter_range(int port, int offset, ref int low, ref int high);
      frame_record record;
      bit          stored;
      low  = 0;
      high = 0;
      if (offset == OFS_RX_FRAMES || offset == OFS_RX_DROPS) begin
        foreach (port_records[port][i]) begin
          record = port_records[port][i];
          if (record.rx_start < rx_base[port])
            continue;
          if (record.is_request || !record.finalized || record.count_ambiguous) begin
            high++;
            continue;
          end
          stored = record.good_mask != 0;
          if ((offset == OFS_RX_FRAMES) == stored) begin
            low++;
            high++;
          end
        end
      end
      if (offset == OFS_TX_FRAMES) begin
        low  = tx_good[port];
        high = low + tx_ambiguous[port] + ((port == 0) ? answers_sent : 0);
        // Answers leave with a good FCS and count, except the one that
        // carries this value, which leaves after it was read.
        if (exact_transmit_counts && port == 0) begin
          low  = tx_good[0] + answers_sent - 1;
          high = low + tx_ambiguous[0];
        end
      end
      if (offset == OFS_TX_ERRORS) begin
        low  = tx_bad[port];
        high = low + tx_ambiguous[port];
      end
    endfunction
  endclass

endpackage
