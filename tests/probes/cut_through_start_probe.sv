package cut_through_start;
    localparam int MAX_WORDS = 256;

    typedef struct {
        int  source;
        int  threshold;
        int  avail;
        bit  word_known;
        real word_load_ns;
        real word_grant_ns;
        real follow_ns;
        real hold_ns;
        real decide_ns;
    } decision_t;

    typedef struct {
        real     start_ns;
        real     issue_ns;
        real     grant_ns;
        real     return_ns;
        real     out_ns;
        int      read_wait;
        int      out_wait;
        bit      sent;
        logic [7:0] data;
    } reader_t;

    typedef struct {
        real        ns;
        int         refused;
        logic [7:0] data;
    } queue_write_t;

    // words of the open frame of each packer, by index from admission
    real word_load_ns  [4][MAX_WORDS];
    real word_grant_ns [4][MAX_WORDS];
    int  word_count    [4];

    decision_t    decisions [4][$];
    reader_t      readers   [4][$];
    queue_write_t writes    [4][$];

    real period_ns = 0.0;

    function automatic int port_of(string path);
        for (int i = 0; i + 7 < path.len(); i++) begin
            if (path.substr(i, i + 6) == "g_port[" || path.substr(i, i + 6) == "g_path[") begin
                return path.getc(i + 7) - "0";
            end
        end
        return -1;
    endfunction

    // cycle of an event sampled at edge_ns, counted from the cycle that starts at zero_ns
    function automatic int cycle_of(real edge_ns, real zero_ns);
        return $rtoi((edge_ns - zero_ns) / period_ns + 0.5) - 1;
    endfunction
endpackage

module packer_word_probe (
    input logic clk,
    input logic rst_n,
    input logic admitted,
    input logic loading,
    input logic granted
);
    int  port = -1;
    real load_ns;

    initial begin
        port = cut_through_start::port_of($sformatf("%m"));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_through_start::word_count[port] = 0;
        end else begin
            if (admitted) begin
                cut_through_start::word_count[port] = 0;
            end
            if (granted && cut_through_start::word_count[port] < cut_through_start::MAX_WORDS) begin
                cut_through_start::word_load_ns[port][cut_through_start::word_count[port]]  = load_ns;
                cut_through_start::word_grant_ns[port][cut_through_start::word_count[port]] = $realtime;
                cut_through_start::word_count[port]++;
            end

            // the word register holds the word from this edge on
            if (loading) begin
                load_ns = $realtime;
            end
        end
    end
endmodule

module start_decision_probe (
    input logic            clk,
    input logic            rst_n,
    input logic [3:0]      cmd_follow,
    input logic [3:0]      follow_hold,
    input logic [3:0]      follow_start,
    input logic [3:0]      avail_final,
    input logic [3:0][7:0] avail,
    input logic [3:0][1:0] r_source,
    input logic [3:0][7:0] threshold_eff
);
    real last_edge_ns = -1.0;
    real follow_ns [4];
    real hold_ns   [4];
    bit  hold_seen [4];

    always @(posedge clk) begin
        if (last_edge_ns >= 0.0) begin
            cut_through_start::period_ns = $realtime - last_edge_ns;
        end
        last_edge_ns = $realtime;

        for (int r = 0; r < 4; r++) begin
            if (!rst_n || cmd_follow[r]) begin
                hold_seen[r] = 1'b0;
            end
            if (cmd_follow[r]) begin
                follow_ns[r] = $realtime;
            end
            if (follow_hold[r] && !hold_seen[r]) begin
                hold_ns[r]   = $realtime;
                hold_seen[r] = 1'b1;
            end

            // cut-through start: the waiting frame starts before its end is known
            if (rst_n && follow_start[r] && !avail_final[r]) begin
                automatic cut_through_start::decision_t d;
                automatic int source = int'(r_source[r]);
                automatic int index  = int'(threshold_eff[r]) - 1;
                d.source     = source;
                d.threshold  = threshold_eff[r];
                d.avail      = avail[r];
                d.word_known = index < cut_through_start::word_count[source];
                if (d.word_known) begin
                    d.word_load_ns  = cut_through_start::word_load_ns[source][index];
                    d.word_grant_ns = cut_through_start::word_grant_ns[source][index];
                end
                d.follow_ns = follow_ns[r];
                d.hold_ns   = hold_ns[r];
                d.decide_ns = $realtime;
                cut_through_start::decisions[r].push_back(d);
                hold_seen[r] = 1'b0;
            end
        end
    end

    // One line per start, with every step as a cycle from the threshold word's
    // cycle 0. The unpacker record is found by its start edge, one cycle after
    // the decision, so a start lost to a reset does not shift the pairing.
    final begin
        automatic real period = cut_through_start::period_ns;
        for (int r = 0; r < 4; r++) begin
            automatic int next_reader = 0;
            automatic int next_write  = 0;
            foreach (cut_through_start::decisions[r][k]) begin
                automatic cut_through_start::decision_t d = cut_through_start::decisions[r][k];
                automatic cut_through_start::reader_t   u;
                automatic cut_through_start::queue_write_t w;
                automatic bit  found_reader = 1'b0;
                automatic bit  found_write  = 1'b0;
                automatic real zero;
                automatic int  write_wait;
                automatic int  follow_cycle;
                automatic bit  waiting;
                automatic bit  uncontended;

                while (next_reader < cut_through_start::readers[r].size()
                        && cut_through_start::readers[r][next_reader].start_ns < d.decide_ns + 0.5 * period) begin
                    next_reader++;
                end
                if (next_reader < cut_through_start::readers[r].size()
                        && cut_through_start::readers[r][next_reader].start_ns < d.decide_ns + 1.5 * period) begin
                    u = cut_through_start::readers[r][next_reader];
                    found_reader = u.sent;
                end
                if (found_reader) begin
                    while (next_write < cut_through_start::writes[r].size()
                            && (cut_through_start::writes[r][next_write].ns < u.out_ns - 0.5 * period
                                || cut_through_start::writes[r][next_write].data !== u.data)) begin
                        next_write++;
                    end
                    if (next_write < cut_through_start::writes[r].size()) begin
                        w = cut_through_start::writes[r][next_write];
                        found_write = 1'b1;
                        next_write++;
                    end
                end

                if (!d.word_known || !found_reader || !found_write) begin
                    $display("PROBE start port %0d from %0d threshold %0d decided %0.0f ns incomplete word %0d reader %0d queue %0d",
                             r, d.source, d.threshold, d.decide_ns, d.word_known, found_reader, found_write);
                    continue;
                end

                zero         = d.word_load_ns;
                write_wait   = cut_through_start::cycle_of(d.word_grant_ns, zero);
                follow_cycle = cut_through_start::cycle_of(d.follow_ns, zero);
                waiting      = follow_cycle <= write_wait + 1;
                uncontended  = waiting && write_wait == 0 && u.read_wait == 0 && u.out_wait == 0 && w.refused == 0;
                $display("PROBE start port %0d from %0d threshold %0d avail %0d decided %0.0f ns grant %0d hold %0d decide %0d unpacker %0d issue %0d read %0d return %0d first_out %0d queue %0d write_wait %0d waiting %0d read_wait %0d out_wait %0d queue_full %0d %s",
                         r, d.source, d.threshold, d.avail, d.decide_ns,
                         write_wait,
                         cut_through_start::cycle_of(d.hold_ns, zero),
                         cut_through_start::cycle_of(d.decide_ns, zero),
                         cut_through_start::cycle_of(u.start_ns, zero),
                         cut_through_start::cycle_of(u.issue_ns, zero),
                         cut_through_start::cycle_of(u.grant_ns, zero),
                         cut_through_start::cycle_of(u.return_ns, zero),
                         cut_through_start::cycle_of(u.out_ns, zero),
                         cut_through_start::cycle_of(w.ns, zero),
                         write_wait, waiting, u.read_wait, u.out_wait, w.refused,
                         !waiting ? "late" : uncontended ? "uncontended" : "contended");
            end
        end
    end
endmodule

module first_read_probe (
    input logic       clk,
    input logic       rst_n,
    input logic       start,
    input logic       start_cut,
    input logic       issue,
    input logic       rd_req,
    input logic       rd_gnt,
    input logic       rd_rvalid,
    input logic       offer,          // the frame's first byte is offered
    input logic       out_ready,
    input logic [7:0] out_data
);
    int port = -1;
    bit tracking;
    bit issued;
    bit granted;
    bit returned;
    cut_through_start::reader_t record;

    initial begin
        port = cut_through_start::port_of($sformatf("%m"));
    end

    always @(posedge clk) begin
        if (!rst_n && tracking) begin
            cut_through_start::readers[port].push_back(record);
            tracking = 1'b0;
        end

        if (tracking) begin
            if (issue && !issued) begin
                record.issue_ns = $realtime;
                issued = 1'b1;
            end
            if (issued && rd_req && !granted) begin
                if (rd_gnt) begin
                    record.grant_ns = $realtime;
                    granted = 1'b1;
                end else begin
                    record.read_wait++;
                end
            end
            if (granted && rd_rvalid && !returned) begin
                record.return_ns = $realtime;
                returned = 1'b1;
            end
            if (offer && out_ready) begin
                record.out_ns = $realtime;
                record.data   = out_data;
                record.sent   = 1'b1;
                cut_through_start::readers[port].push_back(record);
                tracking = 1'b0;
            end else if (offer) begin
                record.out_wait++;
            end
        end

        if (rst_n && start && start_cut) begin
            if (tracking) begin
                cut_through_start::readers[port].push_back(record);
            end
            record          = '{default: 0};
            record.start_ns = $realtime;
            tracking        = 1'b1;
            issued          = 1'b0;
            granted         = 1'b0;
            returned        = 1'b0;
        end
    end
endmodule

module tx_queue_start_probe (
    input logic       clk,
    input logic       push,
    input logic       full,
    input logic [1:0] kind,
    input logic [7:0] data
);
    int port = -1;
    int refused;

    initial begin
        port = cut_through_start::port_of($sformatf("%m"));
    end

    always @(posedge clk) begin
        if (push && kind == 2'd1) begin
            if (full) begin
                refused++;
            end else begin
                cut_through_start::writes[port].push_back('{ns: $realtime, refused: refused, data: data});
                refused = 0;
            end
        end
    end
endmodule

// Words of each packer's open frame: the edge that loads the word register
// and the grant of its write.
bind packer packer_word_probe u_cut_through_word (
    .clk      (clk),
    .rst_n    (rst_n),
    .admitted (frame_state == F_ASK && admit_ack && admit_ok),
    .loading  ((load_fill || (end_now && fill_count != 4'd0)) && !rejected),
    .granted  (granted)
);

bind queue_manager start_decision_probe u_cut_through_decision (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_follow    (cmd_follow),
    .follow_hold   (follow_hold),
    .follow_start  (follow_start),
    .avail_final   (avail_final),
    .avail         (avail),
    .r_source      (r_source),
    .threshold_eff (threshold_eff)
);

bind unpacker first_read_probe u_cut_through_read (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .start_cut (start_cut),
    .issue     (issue),
    .rd_req    (rd_req),
    .rd_gnt    (rd_gnt),
    .rd_rvalid (rd_rvalid),
    .offer     (out_valid && first_out && !sending_end),
    .out_ready (out_ready),
    .out_data  (out_data)
);

// The transmit queue's write side runs on the core clock.
bind port_if tx_queue_start_probe u_cut_through_queue (
    .clk  (clk_core),
    .push (tx_valid),
    .full (tx_full),
    .kind (tx_kind),
    .data (tx_data)
);
