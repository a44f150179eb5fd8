`timescale 1ns/1ps

package margin_record;
    localparam int PORTS      = 4;
    localparam int HEAD_BYTES = 16;

    int hold_mask    = 'hF;
    int hold_cycles  = 7;
    int slices_bound = 0;
    int ports_bound  = 0;

    // READS, BY EGRESS PORT
    int reads        [PORTS] = '{default: 0};
    int held_reads   [PORTS] = '{default: 0};
    int exact_waits  [PORTS] = '{default: 0};
    int longer_waits [PORTS] = '{default: 0};
    int shorter_waits[PORTS] = '{default: 0};
    int longest_wait [PORTS] = '{default: 0};

    // TRANSMIT QUEUE, BY PORT
    int frames           [PORTS] = '{default: 0};
    int head_lowest      [PORTS] = '{default: 99};
    int body_lowest      [PORTS] = '{default: 99};
    int body_lowest_byte [PORTS] = '{default: 0};
    int highest_fill     [PORTS] = '{default: 0};
    int full_cycles      [PORTS] = '{default: 0};
    int dry              [PORTS] = '{default: 0};

    function automatic int port_of(string path);
        for (int i = 0; i + 7 < path.len(); i++) begin
            if (path.substr(i, i + 6) == "g_port[") begin
                return path.getc(i + 7) - "0";
            end
        end
        return -1;
    endfunction
endpackage

// A held reader's request is taken away at the slice's arbiter input, so
// the real arbiter grants it hold_cycles late and the crossbar keeps its own
// grant, address and two-cycle read return. Delaying rd_gnt at the unpacker
// instead would need the bank read and the return select delayed with it.
// In the cycle in which a held read is due, the other requests of that bank
// are withheld, so that the grant comes exactly hold_cycles late. A writer
// then waits one cycle more, well inside its own word time.
module read_hold #(
    parameter int BANK = 0
) (
    input logic            clk,
    input logic            rst_n,
    input logic [3:0]      wr_req,
    input logic [3:0][3:0] wr_bank,
    input logic [3:0]      rd_req,
    input logic [3:0][3:0] rd_bank,
    input logic [3:0]      rd_gnt
);
    logic [3:0] writing;
    logic [3:0] asking;
    logic [3:0] held;
    logic [3:0] due;
    logic [3:0] writers_open;
    logic [3:0] readers_open;
    int         age [4] = '{default: 0};    // cycles since the request rose

    initial begin
        margin_record::slices_bound++;
    end

    for (genvar p = 0; p < 4; p++) begin : g_requester
        assign writing[p] = wr_req[p] & (wr_bank[p] == 4'(BANK));
        assign asking[p]  = rd_req[p] & (rd_bank[p] == 4'(BANK));
        assign held[p]    = ((margin_record::hold_mask >> p) & 1) != 0 && age[p] < margin_record::hold_cycles;
        assign due[p]     = asking[p] && ((margin_record::hold_mask >> p) & 1) != 0 && age[p] >= margin_record::hold_cycles;
    end

    assign writers_open = (due != 4'd0) ? 4'd0 : 4'hF;
    assign readers_open = (due != 4'd0) ? due : ~held;

    // The force is made again whenever its operands change, because the
    // simulator (Verilator 5.046) does not follow them after a force made
    // once in an initial block.
    always_comb begin
        force bank_slice.request = {asking & readers_open, writing & writers_open};
    end

    always @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!rst_n || !asking[p]) begin
                age[p] <= 0;
            end else if (rd_gnt[p]) begin
                age[p] <= 0;
                margin_record::reads[p]++;
                if (age[p] > margin_record::longest_wait[p]) begin
                    margin_record::longest_wait[p] = age[p];
                end
                if (((margin_record::hold_mask >> p) & 1) != 0) begin
                    margin_record::held_reads[p]++;
                    if (age[p] == margin_record::hold_cycles) begin
                        margin_record::exact_waits[p]++;
                    end else if (age[p] > margin_record::hold_cycles) begin
                        margin_record::longer_waits[p]++;
                    end else begin
                        margin_record::shorter_waits[p]++;
                    end
                end
            end else begin
                age[p] <= age[p] + 1;
            end
        end
    end
endmodule

// Fill of the transmit queue as port_tx sees it, at each data slot. Slots
// at which the frame's end entry is already in the queue are left out,
// because the fill falls to zero there by design.
module fill_monitor (
    input logic       clk_if,
    input logic       clk_core,
    input logic       start,
    input logic       send_data,
    input logic       close,
    input logic       end_at_head,
    input logic [4:0] level,
    input logic [4:0] read_bin,
    input logic [9:0] entry [16],
    input logic       push,
    input logic       full
);
    int  port       = -1;
    int  bytes      = 0;
    int  head       = 99;
    int  body       = 99;
    int  body_byte  = 0;
    bit  end_seen   = 1'b0;
    longint started = 0;

    initial begin
        port = margin_record::port_of($sformatf("%m"));
        margin_record::ports_bound++;
    end

    always @(posedge clk_if) begin
        end_seen = 1'b0;
        for (int i = 0; i < 16; i++) begin
            if (i < level && entry[4'(read_bin + 5'(i))][9]) begin
                end_seen = 1'b1;
            end
        end

        if (start) begin
            bytes   = 1;
            head    = level;
            body    = 99;
            started = longint'($realtime);
        end else if (send_data) begin
            if (!end_seen && bytes < margin_record::HEAD_BYTES && level < head) begin
                head = level;
            end
            if (!end_seen && bytes >= margin_record::HEAD_BYTES && level < body) begin
                body      = level;
                body_byte = bytes;
            end
            bytes++;
        end
        if ((start || send_data) && level > margin_record::highest_fill[port]) begin
            margin_record::highest_fill[port] = level;
        end

        if (close) begin
            margin_record::frames[port]++;
            if (!end_at_head) begin
                margin_record::dry[port]++;
                head = 0;
                body = 0;
                $display("TXMARGIN dry port %0d frame from %0d ns ran dry after %0d bytes", port, started, bytes);
            end
            if (head < margin_record::head_lowest[port]) begin
                margin_record::head_lowest[port] = head;
            end
            if (body < margin_record::body_lowest[port]) begin
                margin_record::body_lowest[port]      = body;
                margin_record::body_lowest_byte[port] = end_at_head ? body_byte : bytes;
            end
        end
    end

    always @(posedge clk_core) begin
        if (push && full) begin
            margin_record::full_cycles[port]++;
        end
    end
endmodule

module tx_margin_tb;
    import ref_model::*;

    localparam int UP_WINDOW   = 4;     // upstream frames in flight
    localparam int DOWN_WINDOW = 3;     // downstream frames in flight per room
    localparam int MIN_FRAMES  = 4;     // frames measured at each held port

    // SETTINGS
    int  seed          = 1;
    real core_period   = 8.695;
    real if_period     = 20.0;
    real time_limit    = 2000000.0;     // ns
    int  up_frames     = 5;             // per room
    int  down_frames   = 15;
    int  hold_optional = 0;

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

    // BENCH STATE
    class expected_frame;
        byte_queue_t bytes;
        int          ingress;
    endclass

    longint        if_cycle         = 0;
    int            next_frame       = 1;
    int            next_seq         = 0;
    rx_item        rx_queue [NUM_PORTS][$];
    expected_frame pending [longint];            // by frame number and egress port
    int            up_in_flight     = 0;
    int            down_in_flight [NUM_PORTS] = '{default: 0};
    int            last_number [NUM_PORTS][NUM_PORTS] = '{default: '{default: 0}};
    tx_frame       answers [$];
    tx_frame       tx_current [NUM_PORTS];
    bit            tx_active  [NUM_PORTS] = '{default: 1'b0};
    longint        last_strobe[NUM_PORTS] = '{default: 0};
    int            frames_sent      = 0;
    int            frames_good      = 0;
    int            frames_dry       = 0;
    int            frames_bad       = 0;
    int            feeders_left     = 0;

    // CLOCKS
    // The interface clock starts at a seeded offset and carries a few
    // picoseconds of seeded jitter, so the crossing phase at each frame start
    // differs from run to run and from frame to frame.
    task automatic core_clock();
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    endtask

    task automatic interface_clock();
        real jitter;
        #(real'($urandom_range(0, 19999)) / 1000.0 + 1.0);
        forever begin
            jitter = real'(int'($urandom_range(0, 16)) - 8) / 1000.0;
            #(if_period / 2.0);
            clk_if = 1'b1;
            #(if_period / 2.0 + jitter);
            clk_if = 1'b0;
        end
    endtask

    task automatic scan_clock();
        forever begin
            #(if_period / 2.0);
            test_clk = ~test_clk;
        end
    endtask

    always @(posedge clk_if) begin
        if_cycle <= if_cycle + 1;
    end

    // RECEIVE DRIVER
    // Every port receives at 400 Mb/s, a byte in every cycle.
    task automatic rx_driver(int port);
        rx_item item;
        int     index;
        int     idle;
        item  = null;
        index = 0;
        idle  = 0;
        forever begin
            @(negedge clk_if);
            rxv[port] = 1'b0;
            rxd[port] = 8'($urandom());
            if (item == null) begin
                if (idle > 0) begin
                    idle--;
                end else if (rx_queue[port].size() > 0) begin
                    item  = rx_queue[port].pop_front();
                    index = 0;
                end
            end
            if (item != null) begin
                rxv[port] = 1'b1;
                rxd[port] = item.bytes[index];
                index++;
                if (index == item.bytes.size()) begin
                    idle      = item.gap_after;
                    item      = null;
                end
            end
        end
    endtask

    // TRANSMIT MONITOR
    always @(negedge clk_if) begin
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
            end else if (tx_active[e] && if_cycle - last_strobe[e] >= 4) begin
                tx_active[e] = 1'b0;
                frame_left(tx_current[e]);
            end
        end
    end

    function automatic longint key_of(int number, int egress);
        return longint'(number) * NUM_PORTS + egress;
    endfunction

    function automatic void frame_left(tx_frame frame);
        int            egress;
        int            length;
        int            offset;
        int            number;
        int            ingress;
        expected_frame expected;

        egress = frame.port;
        length = frame.bytes.size();
        frame.state = fcs_state(frame.bytes);
        if (frame.last() - frame.first() + 1 != length) begin
            fail($sformatf("port %0d sent %0d bytes over %0d cycles, not at 400 Mb/s", egress, length, frame.last() - frame.first() + 1));
        end
        if (egress == 0 && tag_of(frame.bytes) == tag_control(TYPE_ANSWER, 0)) begin
            answers.push_back(frame);
            return;
        end

        offset = (egress == 0) ? 18 : 14;
        if (length < offset + 4) begin
            fail($sformatf("port %0d sent a %0d-byte fragment", egress, length));
            frames_bad++;
            return;
        end
        number = read_be32(frame.bytes, offset) & 'hFFFFFF;
        if (!pending.exists(key_of(number, egress))) begin
            fail($sformatf("port %0d sent frame %0d, which it was not to send", egress, number));
            frames_bad++;
            return;
        end
        expected = pending[key_of(number, egress)];
        pending.delete(key_of(number, egress));
        ingress = expected.ingress;
        if (egress == 0) begin
            up_in_flight--;
        end else begin
            down_in_flight[egress]--;
        end

        if (number <= last_number[ingress][egress]) begin
            fail($sformatf("port %0d sent frame %0d from port %0d after frame %0d", egress, number, ingress, last_number[ingress][egress]));
        end
        last_number[ingress][egress] = number;

        if (frame.state == FCS_INVERTED) begin
            frames_dry++;
            fail($sformatf("port %0d frame %0d of %0d bytes left after %0d bytes with an inverted FCS", egress, number, expected.bytes.size(), length));
            return;
        end
        if (frame.state != FCS_GOOD) begin
            frames_bad++;
            fail($sformatf("port %0d frame %0d left with a bad FCS after %0d bytes", egress, number, length));
            return;
        end
        if (length != expected.bytes.size()) begin
            frames_bad++;
            fail($sformatf("port %0d frame %0d has %0d bytes, expected %0d", egress, number, length, expected.bytes.size()));
            return;
        end
        for (int i = 0; i < length; i++) begin
            if (frame.bytes[i] != expected.bytes[i]) begin
                frames_bad++;
                fail($sformatf("port %0d frame %0d differs at byte %0d", egress, number, i));
                return;
            end
        end
        frames_good++;
    endfunction

    // FRAMES
    function automatic int long_length();
        case ($urandom_range(0, 2))
            0:       return int'($urandom_range(256, 600));
            1:       return int'($urandom_range(601, 1200));
            default: return int'($urandom_range(1201, 1500));
        endcase
    endfunction

    function automatic void expect_at(int number, int egress, int ingress, byte_queue_t body);
        expected_frame expected;
        expected         = new();
        expected.bytes   = body;
        expected.ingress = ingress;
        append_fcs(expected.bytes, 1'b0);
        pending[key_of(number, egress)] = expected;
        frames_sent++;
    endfunction

    task automatic send_up(int room, int length);
        rx_item      item;
        byte_queue_t body;
        item = new();
        build_frame(item.bytes, length, frame_id(next_frame), -1, 0);
        item.gap_after = 8 + int'($urandom_range(0, 24));
        upstream_body(body, item.bytes, room);
        expect_at(next_frame, 0, room, body);
        next_frame++;
        up_in_flight++;
        rx_queue[room].push_back(item);
    endtask

    task automatic send_down(int mask, int length);
        rx_item      item;
        byte_queue_t body;
        item = new();
        build_frame(item.bytes, length + 4, frame_id(next_frame), tag_control(TYPE_DATA, mask), 0);
        item.gap_after = 8 + int'($urandom_range(0, 24));
        downstream_body(body, item.bytes);
        for (int room = 1; room < NUM_PORTS; room++) begin
            if ((mask >> room) & 1) begin
                expect_at(next_frame, room, 0, body);
                down_in_flight[room]++;
            end
        end
        next_frame++;
        rx_queue[0].push_back(item);
    endtask

    // TRAFFIC
    // Three rooms load the uplink three times over, so frames wait in its
    // queue. The uplink sends mostly broadcast frames to the rooms. The
    // windows keep every queue under its cell limit, so no frame is refused.
    task automatic feed_up(int room);
        for (int i = 0; i < up_frames; i++) begin
            while (up_in_flight >= UP_WINDOW) begin
                @(posedge clk_if);
            end
            send_up(room, long_length());
            wait_cycles(int'($urandom_range(1, 40)));
        end
    endtask

    task automatic feed_down();
        int  masks[$];
        int  mask;
        bit  room_free;
        masks = '{'hE, 'hE, 'hE, 'h2, 'h4, 'h8, 'h6, 'hA, 'hC};
        for (int i = 0; i < down_frames; i++) begin
            mask = masks[$urandom_range(0, masks.size() - 1)];
            room_free = 1'b0;
            while (!room_free) begin
                room_free = 1'b1;
                for (int room = 1; room < NUM_PORTS; room++) begin
                    if (((mask >> room) & 1) && down_in_flight[room] >= DOWN_WINDOW) begin
                        room_free = 1'b0;
                    end
                end
                if (!room_free) begin
                    @(posedge clk_if);
                end
            end
            send_down(mask, long_length());
            while (rx_queue[0].size() > 0) begin
                @(posedge clk_if);
            end
        end
    endtask

    task automatic feed(int port);
        if (port == 0) begin
            feed_down();
        end else begin
            feed_up(port);
        end
        feeders_left--;
    endtask

    task automatic run_traffic();
        longint start;
        feeders_left = NUM_PORTS;
        for (int p = 0; p < NUM_PORTS; p++) begin
            automatic int port = p;
            fork
                feed(port);
            join_none
        end
        wait (feeders_left == 0);

        // every frame out, then quiet pins
        start = if_cycle;
        while (pending.size() > 0 && if_cycle - start < 40000) begin
            @(posedge clk_if);
        end
        if (pending.size() > 0) begin
            fail($sformatf("%0d frames never left", pending.size()));
        end
        wait_cycles(100);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_if);
    endtask

    // BRING-UP AND CONFIGURATION
    task automatic bring_up();
        wait_cycles(11);
        #(real'($urandom_range(1, 19999)) / 1000.0);
        rst_if_n = 1'b1;
        #(real'($urandom_range(1, 19999)) / 1000.0);
        rst_core_n = 1'b1;
        wait_cycles(500);    // free list built, ready seen at every port
    endtask

    task automatic write_register(int addr, int value);
        rx_item  item;
        tx_frame answer;
        longint  start;
        item = new();
        build_request(item.bytes, next_seq, OP_WRITE, addr, value, 64, 0);
        item.gap_after = 8;
        rx_queue[0].push_back(item);
        start = if_cycle;
        while (answers.size() == 0) begin
            if (if_cycle - start > 4000) begin
                fail($sformatf("no answer to the write of %0d to register %h", value, addr));
                return;
            end
            @(posedge clk_if);
        end
        answer = answers.pop_front();
        if (answer.state != FCS_GOOD || answer.bytes[16] != next_seq || answer.bytes[17] != OP_WRITE
            || answer.bytes[18] != addr || answer.bytes[19] != 0 || read_be32(answer.bytes, 20) != value) begin
            fail($sformatf("the write of %0d to register %h was answered wrongly", value, addr));
        end
        next_seq++;
    endtask

    // RESULTS
    function automatic bit is_held(int port);
        return ((margin_record::hold_mask >> port) & 1) != 0;
    endfunction

    function automatic void report_results();
        int lowest;
        int head_lowest;
        int body_lowest;
        int held_ports;

        $display("TXMARGIN frames %0d good %0d ran_dry %0d bad %0d", frames_sent, frames_good, frames_dry, frames_bad);
        if (margin_record::slices_bound != NUM_BANKS || margin_record::ports_bound != NUM_PORTS) begin
            $display("TXMARGIN hold not attached (%0d of %0d bank slices, %0d of %0d ports), only the pins were checked",
                     margin_record::slices_bound, NUM_BANKS, margin_record::ports_bound, NUM_PORTS);
            if (hold_optional == 0) begin
                fail("the read hold and the fill monitor found no bank slice or port in this build");
            end
            return;
        end

        held_ports = 0;
        for (int p = 0; p < NUM_PORTS; p++) begin
            held_ports += is_held(p);
        end
        head_lowest = 99;
        body_lowest = 99;
        for (int p = 0; p < NUM_PORTS; p++) begin
            $display("TXMARGIN port %0d %s reads %0d waited_%0d %0d longer %0d frames %0d head_lowest %0d body_lowest %0d at_byte %0d highest %0d full_cycles %0d dry %0d",
                     p, is_held(p) ? "held" : "free", margin_record::reads[p], margin_record::hold_cycles,
                     margin_record::exact_waits[p], margin_record::longer_waits[p], margin_record::frames[p],
                     margin_record::head_lowest[p], margin_record::body_lowest[p], margin_record::body_lowest_byte[p],
                     margin_record::highest_fill[p], margin_record::full_cycles[p], margin_record::dry[p]);
            if (held_ports != 0 && !is_held(p)) begin
                continue;
            end
            head_lowest = min_int(head_lowest, margin_record::head_lowest[p]);
            body_lowest = min_int(body_lowest, margin_record::body_lowest[p]);
            if (!is_held(p)) begin
                continue;
            end

            // Two held readers due in one cycle at one bank cannot both be
            // granted, so a wait over the hold is allowed only then.
            if (margin_record::exact_waits[p] == 0 || margin_record::shorter_waits[p] != 0
                || (held_ports == 1 && margin_record::longer_waits[p] != 0)) begin
                fail($sformatf("port %0d: of %0d reads %0d waited %0d cycles, %0d less and %0d more", p,
                               margin_record::held_reads[p], margin_record::exact_waits[p], margin_record::hold_cycles,
                               margin_record::shorter_waits[p], margin_record::longer_waits[p]));
            end
            if (margin_record::frames[p] < MIN_FRAMES) begin
                fail($sformatf("port %0d sent %0d frames with its reads held, at least %0d expected", p,
                               margin_record::frames[p], MIN_FRAMES));
            end
            if (margin_record::full_cycles[p] == 0) begin
                fail($sformatf("port %0d: the transmit queue never filled, so backpressure was not tested", p));
            end
        end
        lowest = min_int(head_lowest, body_lowest);
        $display("TXMARGIN lowest_fill %0d head %0d body %0d, reads held %0d cycles", lowest, head_lowest, body_lowest,
                 held_ports == 0 ? 0 : margin_record::hold_cycles);
    endfunction

    initial begin : watchdog
        #1;
        #(time_limit);
        fail($sformatf("watchdog: still running after %0.0f ns", time_limit));
        $display("BENCH FAIL with %0d errors", ref_model::errors);
        $finish;
    end

    // MAIN
    initial begin : main
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("hold=%h", margin_record::hold_mask));
        void'($value$plusargs("hold_cycles=%d", margin_record::hold_cycles));
        void'($value$plusargs("hold_optional=%d", hold_optional));
        void'($value$plusargs("up_frames=%d", up_frames));
        void'($value$plusargs("down_frames=%d", down_frames));
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.695;
        end
        void'($urandom(seed));
        $timeformat(-9, 0, " ns", 0);
        $display("run tx_margin, seed %0d, core period %0.3f ns", seed, core_period);

        fork
            core_clock();
            interface_clock();
            scan_clock();
        join_none
        for (int p = 0; p < NUM_PORTS; p++) begin
            automatic int port = p;
            fork
                rx_driver(port);
            join_none
        end

        bring_up();
        for (int room = 1; room < NUM_PORTS; room++) begin
            write_register(port_reg(room, OFS_RATE), 16);
        end
        wait_cycles(SETTLE);

        run_traffic();

        report_results();
        if (ref_model::errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", ref_model::errors);
        end
        $finish;
    end

endmodule

// READ HOLD AND FILL MONITOR
bind bank_slice read_hold #(
    .BANK (BANK)
) u_read_hold (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_req  (wr_req),
    .wr_bank (wr_bank),
    .rd_req  (rd_req),
    .rd_bank (rd_bank),
    .rd_gnt  (rd_gnt)
);

bind port_if fill_monitor u_fill_monitor (
    .clk_if      (clk_if),
    .clk_core    (clk_core),
    .start       (u_tx.start),
    .send_data   (u_tx.send_data),
    .close       (u_tx.close),
    .end_at_head (u_tx.head_is_end),
    .level       (tx_level),
    .read_bin    (u_tx_queue.read_bin),
    .entry       (u_tx_queue.entry),
    .push        (tx_valid),
    .full        (tx_full)
);

`include "sram_models.sv"
