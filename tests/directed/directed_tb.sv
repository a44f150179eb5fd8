`timescale 1ns/1ps

module directed_tb;
    import ref_model::*;

    // SETTINGS
    string test_name   = "";
    int    seed        = 1;
    int    offset      = 0;            // clk_if cycles, meaning set by the run
    real   core_period = 8.695;
    real   if_period   = 20.0;
    real   time_limit  = 3000000.0;    // ns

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

    // EXPECTED FRAMES
    class expected_frame;
        byte_queue_t bytes;         // as it must leave, FCS included
        int          egress;
        bit          forbidden;     // must never leave
        rx_item      item;
        int          copies;
        int          state;
        bit          content_ok;
        int          rate;
        int          length;
        longint      first;
        longint      last;

        function new();
            copies     = 0;
            state      = -1;
            content_ok = 1'b0;
            rate       = 0;
            length     = 0;
            first      = -1;
            last       = -1;
        endfunction
    endclass

    // BENCH STATE
    longint        if_cycle    = 0;
    bit            monitor_on  = 1'b0;
    bit            path_lost   = 1'b0;
    int            next_frame  = 1;
    int            next_seq    = 0;
    int            phy_rate    [NUM_PORTS] = '{default: 16};
    rx_item        rx_queue    [NUM_PORTS][$];
    bit            rx_active   [NUM_PORTS] = '{default: 1'b0};
    expected_frame expected    [longint];
    tx_frame       answers     [$];
    tx_frame       tx_current  [NUM_PORTS];
    bit            tx_active   [NUM_PORTS] = '{default: 1'b0};
    longint        last_strobe [NUM_PORTS] = '{default: 0};

    // CLOCKS
    // The interface clock starts at a seeded offset and carries a few
    // picoseconds of seeded jitter, as in the main testbench.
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
            #(if_period / 2.0);
            test_clk = ~test_clk;
        end
    end

    always @(posedge clk_if) begin
        if_cycle <= if_cycle + 1;
    end

    // RECEIVE DRIVERS
    // An item starts in the cycle named by not_before when its port is idle
    // then, and its accumulator starts full, so the first strobe falls in that
    // cycle. Cycle numbers are those of the sampling edge.
    task automatic rx_driver(int port);
        rx_item item;
        int     sum;
        int     index;
        int     idle_left;
        item      = null;
        sum       = 0;
        index     = 0;
        idle_left = 0;
        forever begin
            @(negedge clk_if);
            if (item == null) begin
                if (idle_left > 0) begin
                    idle_left--;
                end else if (rx_queue[port].size() > 0 && rx_queue[port][0].not_before <= if_cycle + 1) begin
                    item  = rx_queue[port].pop_front();
                    index = 0;
                    sum   = 16 - item.rate;
                end
            end
            rx_active[port] = item != null;
            rxv[port] = 1'b0;
            rxd[port] = 8'($urandom());
            if (item != null) begin
                sum += item.rate;
                if (sum >= 16) begin
                    sum -= 16;
                    rxv[port] = 1'b1;
                    rxd[port] = item.bytes[index];
                    if (index == 0) begin
                        item.started     = 1'b1;
                        item.start_cycle = if_cycle + 1;
                    end
                    index++;
                    if (index == item.bytes.size()) begin
                        item.done      = 1'b1;
                        item.end_cycle = if_cycle + 1;
                        idle_left      = item.gap_after;
                        item           = null;
                    end
                end
            end
        end
    endtask

    // TRANSMIT MONITOR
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
                end else if (tx_active[e] && if_cycle - last_strobe[e] >= 4) begin
                    tx_active[e] = 1'b0;
                    frame_left(tx_current[e]);
                end
            end
        end
    end

    function automatic longint key_of(int number, int egress);
        return longint'(number) * NUM_PORTS + egress;
    endfunction

    // Rate whose accumulator slots the strobes follow, 0 when none does
    function automatic int rate_of(tx_frame frame);
        for (int rate = 4; rate <= 16; rate++) begin
            if (slots_follow(frame.cycles, rate)) begin
                return rate;
            end
        end
        return 0;
    endfunction

    function automatic string state_text(int state);
        case (state)
            FCS_GOOD:     return "good";
            FCS_INVERTED: return "inverted";
            FCS_BAD:      return "bad";
            default:      return "-";
        endcase
    endfunction

    function automatic void frame_left(tx_frame frame);
        int            egress;
        int            length;
        int            position;
        int            number;
        int            tag;
        expected_frame record;

        egress      = frame.port;
        length      = frame.bytes.size();
        frame.state = fcs_state(frame.bytes);
        frame.rate  = rate_of(frame);
        tag         = tag_of(frame.bytes);
        if (egress == 0 && tag >= 0 && (tag >> 14) == TYPE_ANSWER) begin
            answers.push_back(frame);
            return;
        end

        position = (egress == 0) ? 18 : 14;
        if (length < position + 4 || frame.bytes[position] != ID_MARK) begin
            fail($sformatf("port %0d sent a %0d-byte frame that carries no bench frame number", egress, length));
            return;
        end
        number = read_be32(frame.bytes, position) & 'hFFFFFF;
        if (!expected.exists(key_of(number, egress))) begin
            fail($sformatf("port %0d sent frame %0d, which no ingress frame named", egress, number));
            return;
        end
        record = expected[key_of(number, egress)];
        record.copies++;
        record.state  = frame.state;
        record.rate   = frame.rate;
        record.length = length;
        record.first  = frame.first();
        record.last   = frame.last();
        record.content_ok = length == record.bytes.size();
        for (int i = 0; i < length && record.content_ok; i++) begin
            if (frame.bytes[i] != record.bytes[i]) begin
                record.content_ok = 1'b0;
            end
        end

        if (record.forbidden) begin
            fail($sformatf("port %0d forwarded frame %0d, which had to be dropped", egress, number));
        end else if (record.copies > 1) begin
            fail($sformatf("port %0d sent frame %0d a second time", egress, number));
        end else if (frame.state != FCS_GOOD) begin
            fail($sformatf("port %0d sent frame %0d (%0d bytes expected) with %0d bytes and a%s FCS", egress, number,
                           record.bytes.size(), length, (frame.state == FCS_INVERTED) ? "n inverted" : " bad"));
        end else if (!record.content_ok) begin
            fail($sformatf("port %0d sent frame %0d with a good FCS but not the expected %0d bytes (%0d sent)",
                           egress, number, record.bytes.size(), length));
        end
    endfunction

    // FRAMES
    function automatic void expect_frame(int number, int egress, byte_queue_t body, bit forbidden, rx_item item);
        expected_frame record;
        record           = new();
        record.bytes     = body;
        record.egress    = egress;
        record.forbidden = forbidden;
        record.item      = item;
        append_fcs(record.bytes, 1'b0);
        expected[key_of(number, egress)] = record;
    endfunction

    function automatic rx_item down_item(int mask, int length, bit forbidden = 1'b0);
        rx_item      item;
        byte_queue_t body;
        item = new();
        build_frame(item.bytes, length, frame_id(next_frame), tag_control(TYPE_DATA, mask), 0);
        item.rate      = phy_rate[0];
        item.gap_after = 8;
        downstream_body(body, item.bytes);
        for (int room = 1; room < NUM_PORTS; room++) begin
            if ((mask >> room) & 1) begin
                expect_frame(next_frame, room, body, forbidden, item);
            end
        end
        next_frame++;
        return item;
    endfunction

    function automatic rx_item up_item(int room, int length, bit forbidden = 1'b0);
        rx_item      item;
        byte_queue_t body;
        item = new();
        build_frame(item.bytes, length, frame_id(next_frame), -1, 0);
        item.rate      = phy_rate[room];
        item.gap_after = 8;
        upstream_body(body, item.bytes, room);
        expect_frame(next_frame, 0, body, forbidden, item);
        next_frame++;
        return item;
    endfunction

    function automatic expected_frame result_of(rx_item item, int egress);
        return expected[key_of(read_be32(item.bytes, (egress == 0) ? 14 : 18) & 'hFFFFFF, egress)];
    endfunction

    function automatic void send(int port, rx_item item, longint start_at = 0);
        item.not_before = start_at;
        rx_queue[port].push_back(item);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_if);
    endtask

    task automatic wait_done(rx_item item);
        while (!item.done) begin
            @(posedge clk_if);
        end
    endtask

    // Waits until every port has received its queue, every frame that must
    // leave has left and the transmit pins have been quiet for a while. A
    // frame that never comes is reported by finish_run.
    task automatic drain(int quiet_cycles = 200, int limit = 40000);
        longint start;
        longint idle_from;
        longint quiet;
        bit     busy;
        bit     pending;
        start = if_cycle;
        busy  = 1'b1;
        while (busy) begin
            @(posedge clk_if);
            busy = 1'b0;
            for (int p = 0; p < NUM_PORTS; p++) begin
                if (rx_queue[p].size() > 0 || rx_active[p]) begin
                    busy = 1'b1;
                end
            end
        end
        idle_from = if_cycle;
        forever begin
            @(posedge clk_if);
            quiet = if_cycle - idle_from;
            for (int e = 0; e < NUM_PORTS; e++) begin
                if (tx_active[e]) begin
                    quiet = 0;
                end else if (if_cycle - last_strobe[e] < quiet) begin
                    quiet = if_cycle - last_strobe[e];
                end
            end
            pending = 1'b0;
            foreach (expected[key]) begin
                if (!expected[key].forbidden && expected[key].copies == 0) begin
                    pending = 1'b1;
                end
            end
            if (quiet >= quiet_cycles && (!pending || quiet >= 2000)) begin
                break;
            end
            if (if_cycle - start > limit) begin
                fail($sformatf("transmit pins still busy %0d cycles into a drain", limit));
                break;
            end
        end
    endtask

    // CONFIGURATION ACCESS
    function automatic rx_item request_item(int op, int addr, logic [31:0] data);
        rx_item item;
        item      = new();
        item.kind = ITEM_REQUEST;
        item.seq  = next_seq;
        next_seq  = (next_seq + 1) & 'hFF;
        build_request(item.bytes, item.seq, op, addr, data, 64, 0);
        item.rate      = phy_rate[0];
        item.gap_after = 8;
        return item;
    endfunction

    // Every access of these runs is to a known register, so the status
    // must be 0.
    task automatic await_answer(input rx_item item, input int op, input int addr, input int limit,
                                output logic [31:0] value, output bit answered);
        longint  start;
        int      found;
        tx_frame answer;
        string   what;

        if (op == OP_WRITE) begin
            what = $sformatf("request %0d (write of %h to register %02h)", item.seq, read_be32(item.bytes, 20), addr);
        end else begin
            what = $sformatf("request %0d (read of register %02h)", item.seq, addr);
        end
        answered = 1'b0;
        value    = 'x;
        wait_done(item);
        start = if_cycle;
        found = -1;
        while (found < 0) begin
            foreach (answers[i]) begin
                if (found < 0 && answers[i].bytes.size() > 16 && answers[i].bytes[16] == item.seq) begin
                    found = i;
                end
            end
            if (found >= 0) begin
                break;
            end
            if (if_cycle - start > limit) begin
                fail($sformatf("no answer to %s within %0d cycles of its end", what, limit));
                path_lost = 1'b1;
                return;
            end
            @(posedge clk_if);
        end
        answer = answers[found];
        answers.delete(found);
        answered = 1'b1;
        value    = read_be32(answer.bytes, 20);

        if (answer.state != FCS_GOOD || answer.bytes.size() != 64) begin
            fail($sformatf("answer to %s has %0d bytes and a %s FCS", what, answer.bytes.size(), state_text(answer.state)));
            return;
        end
        for (int i = 0; i < 6; i++) begin
            if (answer.bytes[i] != item.bytes[i + 6] || answer.bytes[i + 6] != item.bytes[i]) begin
                fail($sformatf("answer to %s does not swap the request's addresses", what));
                break;
            end
        end
        if (tag_of(answer.bytes) != tag_control(TYPE_ANSWER, 0)) begin
            fail($sformatf("answer to %s carries tag %h", what, tag_of(answer.bytes)));
        end
        if (answer.bytes[17] != op || answer.bytes[18] != byte'(addr)) begin
            fail($sformatf("answer to %s echoes operation %0d address %h", what, answer.bytes[17], answer.bytes[18]));
        end
        if (answer.bytes[19] != 0) begin
            fail($sformatf("answer to %s has status %0d", what, answer.bytes[19]));
        end
        for (int i = 24; i < 60; i++) begin
            if (answer.bytes[i] != 0) begin
                fail($sformatf("answer to %s has %h in byte %0d of its padding", what, answer.bytes[i], i));
                break;
            end
        end
    endtask

    // Once a request went unanswered the rest of a run cannot be judged
    // through registers, so later accesses are skipped.
    task automatic access(input int op, input int addr, input logic [31:0] data,
                          output logic [31:0] value, output bit answered);
        rx_item item;
        answered = 1'b0;
        value    = 'x;
        if (path_lost) begin
            return;
        end
        item = request_item(op, addr, data);
        send(0, item);
        await_answer(item, op, addr, 3000, value, answered);
        if (answered && op == OP_WRITE && value != data) begin
            fail($sformatf("the write of %h to register %h reads back %h", data, addr, value));
        end
    endtask

    task automatic write_register(input int addr, input logic [31:0] data);
        logic [31:0] value;
        bit          answered;
        access(OP_WRITE, addr, data, value, answered);
    endtask

    task automatic read_register(input int addr, output logic [31:0] value);
        bit answered;
        access(OP_READ, addr, 0, value, answered);
    endtask

    task automatic expect_register(input int addr, input logic [31:0] wanted, input string meaning);
        logic [31:0] value;
        read_register(addr, value);
        if (!path_lost && value !== wanted) begin
            fail($sformatf("%s: register %h reads %0d, expected %0d", meaning, addr, value, wanted));
        end
    endtask

    // Every port's TX_ERRORS must read 0, and the egress's count is reported
    task automatic read_tx_errors(input int egress, output logic [31:0] count);
        logic [31:0] value;
        count = 'x;
        for (int p = 0; p < NUM_PORTS; p++) begin
            read_register(port_reg(p, OFS_TX_ERRORS), value);
            if (path_lost) begin
                return;
            end
            if (value != 0) begin
                fail($sformatf("TX_ERRORS of port %0d reads %0d", p, value));
            end
            if (p == egress) begin
                count = value;
            end
        end
    endtask

    // BRING-UP
    task automatic random_delay();
        #(real'($urandom_range(1, 19999)) / 1000.0);
    endtask

    // The switch is ready within 600 core cycles and 4 interface cycles of
    // the core release, about 265 interface cycles.
    task automatic bring_up();
        logic [31:0] value;
        wait_cycles(2);
        monitor_on = 1'b1;
        wait_cycles(9);
        random_delay();
        rst_if_n = 1'b1;
        random_delay();
        rst_core_n = 1'b1;
        wait_cycles(300);
        read_register(REG_STATUS, value);
        if (!path_lost && (value[16] != 1'b1 || value[9:0] != 10'd512)) begin
            fail($sformatf("STATUS reads %h after the core release, expected ready with 512 free cells", value));
        end
    endtask

    // RUN: CUT-THROUGH AFTER A RETRAIN
    // Room 2 transmits at 100 Mb/s (RATE 16, measured 4) when the uplink
    // starts a 1400-byte frame for it at 100 Mb/s. Room 2's PHY then sends a
    // 64-byte frame at 400 Mb/s whose last byte comes offset cycles after
    // the uplink frame's first, which raises room 2's transmit rate to 16.
    task automatic run_cut_through_rate();
        rx_item        ingress;
        rx_item        retrain;
        expected_frame result;
        logic [31:0]   measured;
        logic [31:0]   tx_errors;
        longint        start_at;
        int            spacing;
        string         path;

        bring_up();

        // SETUP
        phy_rate[0] = 4;
        phy_rate[2] = 4;
        write_register(port_reg(2, OFS_RATE), 16);
        send(2, up_item(2, 100));
        send(0, down_item('h8, 100));
        drain();
        expect_register(port_reg(2, OFS_RX_RATE), 4, "setup, room 2 measured at 100 Mb/s");
        expect_register(port_reg(0, OFS_RX_RATE), 4, "setup, uplink measured at 100 Mb/s");

        // FRAME AND RETRAIN
        start_at = if_cycle + 300;
        ingress  = down_item('h4, 1400);
        phy_rate[2] = 16;
        retrain  = up_item(2, 64);
        send(0, ingress, start_at);
        send(2, retrain, start_at + offset - 63);
        drain();

        // COUNTERS
        phy_rate[0] = 16;
        read_register(port_reg(2, OFS_RX_RATE), measured);
        read_tx_errors(2, tx_errors);

        // JUDGEMENT
        spacing = int'(retrain.end_cycle - ingress.start_cycle);
        if (spacing != offset) begin
            fail($sformatf("the bench placed room 2's last byte %0d cycles after the uplink frame's start, not %0d", spacing, offset));
        end
        if (!path_lost && measured != 16) begin
            fail($sformatf("RX_RATE of room 2 reads %0d after its 400 Mb/s frame, so the case was not set up", measured));
        end
        result = result_of(ingress, 2);
        path   = "-";
        if (result.copies == 0) begin
            fail("room 2 never sent the 1400-byte frame");
        end else begin
            path = (result.first < ingress.end_cycle) ? "cut-through" : "stored";
            if (path == "cut-through" && (result.rate == 0 || result.rate > 4)) begin
                fail($sformatf("room 2 started the frame by cut-through at rate %0d, while the ingress rate is 4", result.rate));
            end
        end
        $display("CASE spacing %0d path %s start_after_ingress_end %0d rate %0d fcs %s bytes %0d/%0d tx_errors %0s verdict %s",
                 spacing, path, (result.copies == 0) ? 0 : result.first - ingress.end_cycle, result.rate,
                 state_text(result.state), result.length, result.bytes.size(),
                 path_lost ? "-" : $sformatf("%0d", tx_errors), (ref_model::errors == 0) ? "pass" : "fail");
    endtask

    // RUN: RATE WRITTEN BETWEEN PICK AND START
    // Room 1 sends a 1400-byte frame to the uplink at 100 Mb/s while the
    // uplink transmits at 100 Mb/s (RATE 4, measured 16), so the uplink can
    // pick it for cut-through. A request that raises RATE of the uplink to
    // 16 ends offset cycles after the room frame's first byte.
    task automatic run_rate_write();
        rx_item        ingress;
        rx_item        request;
        expected_frame result;
        logic [31:0]   value;
        logic [31:0]   tx_errors;
        bit            answered;
        longint        start_at;
        int            spacing;
        string         path;

        bring_up();

        // SETUP
        phy_rate[0] = 16;
        phy_rate[1] = 4;
        send(0, down_item('h8, 100));
        send(1, up_item(1, 100));
        drain();
        write_register(port_reg(0, OFS_RATE), 4);
        wait_cycles(SETTLE);
        expect_register(port_reg(0, OFS_RX_RATE), 16, "setup, uplink measured at 400 Mb/s");
        expect_register(port_reg(1, OFS_RX_RATE), 4, "setup, room 1 measured at 100 Mb/s");

        // FRAME AND WRITE
        start_at = if_cycle + 300;
        ingress  = up_item(1, 1400);
        request  = request_item(OP_WRITE, port_reg(0, OFS_RATE), 16);
        send(1, ingress, start_at);
        send(0, request, start_at + offset - 63);
        await_answer(request, OP_WRITE, port_reg(0, OFS_RATE), 12000, value, answered);
        if (answered && value != 16) begin
            fail($sformatf("the write of 16 to RATE reads back %0d", value));
        end
        drain();

        // COUNTERS
        read_tx_errors(0, tx_errors);

        // JUDGEMENT
        spacing = int'(request.end_cycle - ingress.start_cycle);
        if (spacing != offset) begin
            fail($sformatf("the bench ended the request %0d cycles after the room frame's start, not %0d", spacing, offset));
        end
        result = result_of(ingress, 0);
        path   = "-";
        if (result.copies == 0) begin
            fail("the uplink never sent the 1400-byte frame");
        end else begin
            path = (result.first < ingress.end_cycle) ? "cut-through" : "stored";
            if (path == "cut-through" && (result.rate == 0 || result.rate > 4)) begin
                fail($sformatf("the uplink started the frame by cut-through at rate %0d, while the ingress rate is 4", result.rate));
            end
        end
        $display("CASE write_end %0d path %s start_after_ingress_end %0d rate %0d fcs %s bytes %0d/%0d tx_errors %0s answered %0d verdict %s",
                 spacing, path, (result.copies == 0) ? 0 : result.first - ingress.end_cycle, result.rate,
                 state_text(result.state), result.length, result.bytes.size(),
                 path_lost ? "-" : $sformatf("%0d", tx_errors), answered, (ref_model::errors == 0) ? "pass" : "fail");
    endtask

    // RUN: ROOM RATE WRITTEN BETWEEN PICK AND START
    // Room 2 sends a long frame at 100 Mb/s (RATE 4, measured 16) when a
    // write raises its RATE to 16, which reaches the port at that frame's
    // end. The next frame for room 2, 1400 bytes from the uplink at 100 Mb/s,
    // starts offset cycles before that end, so room 2 can pick it while it
    // still transmits at rate 4 and start it after the write has arrived.
    task automatic run_room_rate_write();
        rx_item        sending;
        rx_item        ingress;
        rx_item        request;
        expected_frame result;
        expected_frame long_frame;
        logic [31:0]   value;
        logic [31:0]   tx_errors;
        bit            answered;
        longint        end_at;
        int            lead;
        string         path;

        bring_up();

        // SETUP
        phy_rate[0] = 4;
        phy_rate[2] = 16;
        write_register(port_reg(2, OFS_RATE), 4);
        send(2, up_item(2, 100));
        send(0, down_item('h8, 100));
        drain();
        expect_register(port_reg(2, OFS_RX_RATE), 16, "setup, room 2 measured at 400 Mb/s");
        expect_register(port_reg(0, OFS_RX_RATE), 4, "setup, uplink measured at 100 Mb/s");

        // LONG FRAME AND WRITE
        // The frame after the long one takes the uplink's measurement back
        // to 100 Mb/s, whether or not requests are measured.
        phy_rate[0] = 16;
        sending = down_item('h4, 1500);
        send(0, sending);
        phy_rate[0] = 4;
        send(0, down_item('h8, 100));
        request = request_item(OP_WRITE, port_reg(2, OFS_RATE), 16);
        send(0, request);

        // NEXT FRAME
        while (!tx_active[2]) begin
            @(posedge clk_if);
        end
        end_at  = tx_current[2].cycles[0] + 4 * (result_of(sending, 2).bytes.size() - 1);
        ingress = down_item('h4, 1400);
        send(0, ingress, end_at - offset);
        await_answer(request, OP_WRITE, port_reg(2, OFS_RATE), 12000, value, answered);
        if (answered && value != 16) begin
            fail($sformatf("the write of 16 to RATE reads back %0d", value));
        end
        drain();

        // COUNTERS
        phy_rate[0] = 16;
        read_tx_errors(2, tx_errors);

        // JUDGEMENT
        long_frame = result_of(sending, 2);
        result = result_of(ingress, 2);
        lead   = int'(long_frame.last - ingress.start_cycle);
        if (long_frame.copies == 1 && long_frame.last != end_at) begin
            fail($sformatf("room 2 ended the long frame in cycle %0d, the bench expected %0d", long_frame.last, end_at));
        end
        path = "-";
        if (result.copies == 0) begin
            fail("room 2 never sent the 1400-byte frame");
        end else begin
            path = (result.first < ingress.end_cycle) ? "cut-through" : "stored";
            if (path == "cut-through" && (result.rate == 0 || result.rate > 4)) begin
                fail($sformatf("room 2 started the frame by cut-through at rate %0d, while the ingress rate is 4", result.rate));
            end
        end
        $display("CASE lead %0d path %s start_after_ingress_end %0d rate %0d fcs %s bytes %0d/%0d tx_errors %0s verdict %s",
                 lead, path, (result.copies == 0) ? 0 : result.first - ingress.end_cycle, result.rate,
                 state_text(result.state), result.length, result.bytes.size(),
                 path_lost ? "-" : $sformatf("%0d", tx_errors), (ref_model::errors == 0) ? "pass" : "fail");
    endtask

    // RUN: UPLINK ENABLE
    localparam int COUNTERS = 2 * NUM_PORTS + 1;

    function automatic int counter_address(int index);
        if (index < NUM_PORTS) begin
            return port_reg(index, OFS_RX_FRAMES);
        end
        if (index < 2 * NUM_PORTS) begin
            return port_reg(index - NUM_PORTS, OFS_RX_DROPS);
        end
        return REG_CFG_DROPS;
    endfunction

    function automatic string counter_name(int index);
        if (index < NUM_PORTS) begin
            return $sformatf("RX_FRAMES(%0d)", index);
        end
        if (index < 2 * NUM_PORTS) begin
            return $sformatf("RX_DROPS(%0d)", index - NUM_PORTS);
        end
        return "CFG_DROPS";
    endfunction

    task automatic read_counters(output int values [COUNTERS]);
        logic [31:0] value;
        for (int i = 0; i < COUNTERS; i++) begin
            read_register(counter_address(i), value);
            values[i] = int'(value[15:0]);
        end
    endtask

    // The reads themselves may count at the uplink (whether requests count
    // is not stated), so what a sweep of reads adds on its own is taken off.
    task automatic dropped_and_counted(input rx_item item, input int port, input string what,
                                       input int reads_alone [COUNTERS], inout int counts [COUNTERS]);
        int    after [COUNTERS];
        int    rise;
        string rose;
        bit    drop_rose;
        send(port, item);
        drain(300);
        read_counters(after);
        if (path_lost) begin
            return;
        end
        rose      = "";
        drop_rose = 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
            rise = ((after[i] - counts[i]) & 'hFFFF) - reads_alone[i];
            if (rise != 0) begin
                rose = {rose, $sformatf(" %s%s%0d", counter_name(i), (rise > 0) ? "+" : "", rise)};
                if (i >= NUM_PORTS && rise > 0) begin
                    drop_rose = 1'b1;
                end
            end
        end
        $display("ENABLE %s with bit 0 clear: counters that changed:%s", what, (rose == "") ? " none" : rose);
        if (!drop_rose) begin
            fail($sformatf("the %s sent with bit 0 clear raised no drop counter", what));
        end
        counts = after;
    endtask

    task automatic run_uplink_enable();
        rx_item      downstream;
        rx_item      upstream;
        int          first [COUNTERS];
        int          second [COUNTERS];
        int          reads_alone [COUNTERS];
        logic [31:0] value;
        bit          answered;
        string       rose;

        bring_up();

        // WRITES BACK TO BACK
        access(OP_WRITE, REG_CONTROL, 'hE, value, answered);
        $display("ENABLE write CONTROL 0xE: %s", answered ? $sformatf("answered, value %h", value) : "not answered");
        access(OP_WRITE, REG_CONTROL, 'hF, value, answered);
        $display("ENABLE write CONTROL 0xF: %s", answered ? $sformatf("answered, value %h", value) : "not answered");
        if (path_lost) begin
            return;
        end
        wait_cycles(SETTLE);

        // DATA BOTH WAYS
        downstream = down_item('h2, 200);
        upstream   = up_item(2, 200);
        send(0, downstream);
        send(2, upstream);
        drain();
        $display("ENABLE bit 0 set: downstream frame %s at room 1, room 2 frame %s at the uplink",
                 state_text(result_of(downstream, 1).state), state_text(result_of(upstream, 0).state));

        // UPLINK DISABLED
        write_register(REG_CONTROL, 'hE);
        wait_cycles(SETTLE);
        read_register(REG_CONTROL, value);
        $display("ENABLE read CONTROL with bit 0 clear: %s", path_lost ? "not answered" : $sformatf("answered, value %h", value));
        if (path_lost) begin
            return;
        end
        if (value != 'hE) begin
            fail($sformatf("CONTROL reads %h after the write of 0xE", value));
        end
        read_counters(first);
        read_counters(second);
        if (path_lost) begin
            return;
        end
        rose = "";
        for (int i = 0; i < COUNTERS; i++) begin
            reads_alone[i] = (second[i] - first[i]) & 'hFFFF;
            if (reads_alone[i] != 0) begin
                rose = {rose, $sformatf(" %s+%0d", counter_name(i), reads_alone[i])};
            end
        end
        $display("ENABLE %0d reads with bit 0 clear and no frames: counters that rose:%s", COUNTERS, (rose == "") ? " none" : rose);
        dropped_and_counted(down_item('h2, 200, 1'b1), 0, "downstream frame to room 1", reads_alone, second);
        dropped_and_counted(up_item(2, 200, 1'b1), 2, "room 2 frame to the uplink", reads_alone, second);

        // ENABLED AGAIN
        write_register(REG_CONTROL, 'hF);
        wait_cycles(SETTLE);
        expect_register(REG_CONTROL, 'hF, "after the write of 0xF");
        downstream = down_item('h2, 300);
        upstream   = up_item(2, 300);
        send(0, downstream);
        send(2, upstream);
        drain();
        $display("ENABLE bit 0 set again: downstream frame %s at room 1, room 2 frame %s at the uplink",
                 state_text(result_of(downstream, 1).state), state_text(result_of(upstream, 0).state));
        read_register(REG_STATUS, value);
        if (!path_lost && value[9:0] != 10'd512) begin
            fail($sformatf("STATUS shows %0d free cells at the end, expected 512", value[9:0]));
        end
        read_tx_errors(-1, value);
    endtask

    // RUN: CUT-THROUGH START
    // Each ingress in turn sends frames of several lengths at 400 Mb/s with
    // nothing else moving, so that its egress starts every one of them by
    // cut-through. Every cut-through start is timed from the core cycle in
    // which the packer's write of the word that brings the stored words up
    // to THRESHOLD is granted (cycle 0) to the core cycle in which the
    // frame's first byte enters the egress port's transmit queue.
    localparam int START_BOUND = 8;     // last core cycle of a start without contention

    typedef struct {
        int  source;
        bit  known;                     // the threshold word's grant was seen
        real grant_ns;
        bit  waiting;                   // egress followed the frame by the word's report
        real decide_ns;
    } start_decision_t;

    typedef struct {
        real        start_ns;
        int         read_wait;
        int         out_wait;
        bit         sent;
        real        out_ns;
        logic [7:0] data;
    } first_read_t;

    typedef struct {
        real        ns;
        int         refused;
        logic [7:0] data;
    } queue_write_t;

    real             word_grant_ns [NUM_PORTS][$];  // write grants of each packer's open frame
    real             follow_ns     [NUM_PORTS] = '{default: 0.0};
    start_decision_t decisions     [NUM_PORTS][$];
    first_read_t     first_reads   [NUM_PORTS][$];
    queue_write_t    queue_writes  [NUM_PORTS][$];

    // START MONITORS
    // Each samples the design on the gated clock of the block it watches, so
    // it sees the values that block's registers take in.
    always @(posedge dut.u_core.u_qm.clk) begin
        for (int r = 0; r < NUM_PORTS; r++) begin
            if (dut.u_core.u_qm.cmd_follow[r]) begin
                follow_ns[r] = $realtime;
            end

            // a start decided before the frame's end is known
            if (dut.u_core.u_qm.rst_n && dut.u_core.u_qm.follow_start[r] && !dut.u_core.u_qm.avail_final[r]) begin
                automatic start_decision_t decision;
                automatic int index = int'(dut.u_core.u_qm.threshold_eff[r]) - 1;
                decision.source    = int'(dut.u_core.u_qm.r_source[r]);
                decision.known     = index < word_grant_ns[decision.source].size();
                decision.grant_ns  = decision.known ? word_grant_ns[decision.source][index] : 0.0;
                decision.waiting   = decision.known && follow_ns[r] < decision.grant_ns + 1.5 * core_period;
                decision.decide_ns = $realtime;
                decisions[r].push_back(decision);
            end
        end
    end

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_start_monitor
        first_read_t  reading;
        bit           tracking = 1'b0;
        bit           issued;
        bit           read_granted;
        queue_write_t write;
        int           refused = 0;

        // word grants, counted from the frame's admission
        always @(posedge dut.u_core.g_path[p].u_pack.clk) begin
            if (!dut.u_core.g_path[p].u_pack.rst_n) begin
                word_grant_ns[p].delete();
            end else begin
                if (dut.u_core.admit_req[p] && dut.u_core.admit_ack[p] && dut.u_core.admit_ok[p]) begin
                    word_grant_ns[p].delete();
                end
                if (dut.u_core.g_path[p].u_pack.granted) begin
                    word_grant_ns[p].push_back($realtime);
                end
            end
        end

        // first read and first byte of each cut-through start
        always @(posedge dut.u_core.g_path[p].u_unpack.clk) begin
            if (tracking && !dut.u_core.g_path[p].u_unpack.rst_n) begin
                first_reads[p].push_back(reading);
                tracking = 1'b0;
            end

            if (tracking) begin
                if (dut.u_core.g_path[p].u_unpack.issue) begin
                    issued = 1'b1;
                end
                if (issued && !read_granted && dut.u_core.g_path[p].u_unpack.rd_req) begin
                    if (dut.u_core.g_path[p].u_unpack.rd_gnt) begin
                        read_granted = 1'b1;
                    end else begin
                        reading.read_wait++;
                    end
                end
                if (dut.u_core.g_path[p].u_unpack.out_valid && dut.u_core.g_path[p].u_unpack.first_out
                        && !dut.u_core.g_path[p].u_unpack.sending_end) begin
                    if (dut.u_core.g_path[p].u_unpack.out_ready) begin
                        reading.sent   = 1'b1;
                        reading.out_ns = $realtime;
                        reading.data   = dut.u_core.g_path[p].u_unpack.out_data;
                        first_reads[p].push_back(reading);
                        tracking = 1'b0;
                    end else begin
                        reading.out_wait++;
                    end
                end
            end

            if (dut.u_core.g_path[p].u_unpack.rst_n && dut.u_core.g_path[p].u_unpack.start
                    && dut.u_core.g_path[p].u_unpack.start_cut) begin
                if (tracking) begin
                    first_reads[p].push_back(reading);
                end
                reading          = '{default: 0};
                reading.start_ns = $realtime;
                tracking         = 1'b1;
                issued           = 1'b0;
                read_granted     = 1'b0;
            end
        end

        // Start entries (kind 1) of the transmit queue carry a frame's first
        // byte. The queue's write side runs on the core clock.
        always @(posedge dut.u_core.g_port[p].u_port.clk_core) begin
            if (dut.u_core.g_port[p].u_port.tx_valid && dut.u_core.g_port[p].u_port.tx_kind == 2'd1) begin
                if (dut.u_core.g_port[p].u_port.tx_full) begin
                    refused++;
                end else begin
                    write.ns      = $realtime;
                    write.refused = refused;
                    write.data    = dut.u_core.g_port[p].u_port.tx_data;
                    queue_writes[p].push_back(write);
                    refused = 0;
                end
            end
        end
    end

    // START JUDGEMENT
    // A start is paired with the unpacker start one cycle after its
    // decision, then with the first start entry of the same byte written
    // after the unpacker sent it. Starts that lost an arbitration, met a
    // full transmit queue or were followed only after the threshold word's
    // report are counted but not held to the bound.
    function automatic void judge_starts();
        int total;
        int clean_total;
        int worst_all;

        total       = 0;
        clean_total = 0;
        worst_all   = -1;
        for (int r = 0; r < NUM_PORTS; r++) begin
            int next_read;
            int next_write;
            int starts;
            int clean;
            int late;
            int lost;
            int worst;
            next_read  = 0;
            next_write = 0;
            starts     = 0;
            clean      = 0;
            late       = 0;
            lost       = 0;
            worst      = -1;
            for (int k = 0; k < decisions[r].size(); k++) begin
                start_decision_t decision;
                first_read_t     reading;
                queue_write_t    write;
                bit              read_found;
                bit              write_found;
                bit              uncontended;
                int              cycle;
                decision    = decisions[r][k];
                read_found  = 1'b0;
                write_found = 1'b0;
                while (next_read < first_reads[r].size()
                        && first_reads[r][next_read].start_ns < decision.decide_ns + 0.5 * core_period) begin
                    next_read++;
                end
                if (next_read < first_reads[r].size()
                        && first_reads[r][next_read].start_ns < decision.decide_ns + 1.5 * core_period) begin
                    reading    = first_reads[r][next_read];
                    read_found = reading.sent;
                end
                if (read_found) begin
                    while (next_write < queue_writes[r].size()
                            && (queue_writes[r][next_write].ns < reading.out_ns - 0.5 * core_period
                                || queue_writes[r][next_write].data !== reading.data)) begin
                        next_write++;
                    end
                    if (next_write < queue_writes[r].size()) begin
                        write       = queue_writes[r][next_write];
                        write_found = 1'b1;
                        next_write++;
                    end
                end
                starts++;
                if (!decision.known || !read_found || !write_found) begin
                    lost++;
                    fail($sformatf("port %0d: the cut-through start decided at %0.0f ns could not be followed (threshold word %0d, unpacker %0d, transmit queue %0d)",
                                   r, decision.decide_ns, decision.known, read_found, write_found));
                    continue;
                end

                cycle       = $rtoi((write.ns - decision.grant_ns) / core_period + 0.5);
                uncontended = decision.waiting && reading.read_wait == 0 && reading.out_wait == 0 && write.refused == 0;
                $display("START port %0d from %0d grant %0.0f ns queue %0.0f ns cycle %0d waiting %0d read_wait %0d out_wait %0d queue_full %0d %s",
                         r, decision.source, decision.grant_ns, write.ns, cycle, decision.waiting, reading.read_wait,
                         reading.out_wait, write.refused, uncontended ? "uncontended" : "contended");
                if (!uncontended) begin
                    continue;
                end
                clean++;
                worst = max_int(worst, cycle);
                if (cycle > START_BOUND) begin
                    late++;
                end
            end

            $display("EGRESS %0d %s cut-through starts %0d uncontended %0d worst_cycle %s late %0d",
                     r, (r == 0) ? "uplink" : $sformatf("room%0d", r), starts, clean,
                     (worst < 0) ? "-" : $sformatf("%0d", worst), late);
            if (clean == 0) begin
                fail($sformatf("port %0d made no cut-through start without contention", r));
            end
            if (late > 0) begin
                fail($sformatf("port %0d wrote the first byte of %0d of %0d cut-through starts into its transmit queue after cycle %0d, the latest in cycle %0d",
                               r, late, clean, START_BOUND, worst));
            end
            total       += starts;
            clean_total += clean;
            worst_all    = max_int(worst_all, worst);
        end
        $display("CASE cut_through_start starts %0d uncontended %0d worst_cycle %0d bound %0d verdict %s",
                 total, clean_total, worst_all, START_BOUND, (ref_model::errors == 0) ? "pass" : "fail");
    endfunction

    // One frame at a time, each left to drain, so that no start meets
    // another frame's traffic.
    task automatic cut_through_frame(int ingress_port, int room, int length);
        rx_item        ingress;
        expected_frame result;
        int            egress;
        string         path;

        egress  = (ingress_port == 0) ? room : 0;
        ingress = (ingress_port == 0) ? down_item(1 << room, length) : up_item(ingress_port, length);
        send(ingress_port, ingress);
        drain();

        result = result_of(ingress, egress);
        path   = "-";
        if (result.copies > 0) begin
            path = (result.first < ingress.end_cycle) ? "cut-through" : "stored";
        end
        $display("FRAME port %0d to port %0d length %0d path %s rate %0d fcs %s bytes %0d/%0d",
                 ingress_port, egress, length, path, result.rate, state_text(result.state),
                 result.length, result.bytes.size());
        if (path == "stored") begin
            fail($sformatf("port %0d started the %0d-byte frame from port %0d only once it was stored whole",
                           egress, length, ingress_port));
        end
    endtask

    task automatic run_cut_through_start();
        int          lengths [3] = '{300, 700, 1500};
        logic [31:0] tx_errors;

        bring_up();

        // SETUP
        // Rooms transmit at 400 Mb/s like the uplink, so every egress
        // sends at the ingress rate, the highest that cut-through allows.
        for (int room = 1; room < NUM_PORTS; room++) begin
            write_register(port_reg(room, OFS_RATE), 16);
        end
        wait_cycles(SETTLE);
        send(0, down_item('h2, 100));
        drain();
        for (int room = 1; room < NUM_PORTS; room++) begin
            send(room, up_item(room, 100));
            drain();
        end
        for (int p = 0; p < NUM_PORTS; p++) begin
            expect_register(port_reg(p, OFS_RX_RATE), 16, $sformatf("setup, port %0d measured at 400 Mb/s", p));
        end

        // FRAMES
        foreach (lengths[i]) begin
            for (int room = 1; room < NUM_PORTS; room++) begin
                cut_through_frame(room, room, lengths[i]);
            end
            for (int room = 1; room < NUM_PORTS; room++) begin
                cut_through_frame(0, room, lengths[i]);
            end
        end
        read_tx_errors(-1, tx_errors);
        judge_starts();
    endtask

    // END OF RUN
    task automatic finish_run();
        foreach (expected[key]) begin
            if (!expected[key].forbidden && expected[key].copies == 0) begin
                fail($sformatf("port %0d never sent frame %0d", expected[key].egress, key / NUM_PORTS));
            end
        end
        if (answers.size() > 0) begin
            fail($sformatf("%0d answers came with no request waiting", answers.size()));
        end
        if (ref_model::errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", ref_model::errors);
        end
        $finish;
    endtask

    initial begin : watchdog
        #1;
        #(time_limit);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, time_limit));
        $display("BENCH FAIL with %0d errors", ref_model::errors);
        $finish;
    end

    // MAIN
    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("offset=%d", offset));
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.695;
        end
        void'($urandom(seed));
        $timeformat(-9, 0, " ns", 0);
        $display("run %s, offset %0d, seed %0d, core period %0.3f ns", test_name, offset, seed, core_period);
        for (int p = 0; p < NUM_PORTS; p++) begin
            automatic int port = p;
            fork
                rx_driver(port);
            join_none
        end
        case (test_name)
            "cut_through_rate":  run_cut_through_rate();
            "rate_write":        run_rate_write();
            "room_rate_write":   run_room_rate_write();
            "uplink_enable":     run_uplink_enable();
            "cut_through_start": run_cut_through_start();
            default:             fail($sformatf("unknown run '%s'", test_name));
        endcase
        finish_run();
    end

endmodule

`include "sram_models.sv"
