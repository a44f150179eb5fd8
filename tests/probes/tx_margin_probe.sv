package tx_margin;
    // one flag per port, set by the unpacker's probe, read by the pin side's
    bit waited_for_ingress [4];

    function automatic int port_of(string path);
        for (int i = 0; i + 7 < path.len(); i++) begin
            if (path.substr(i, i + 6) == "g_port[" || path.substr(i, i + 6) == "g_path[") begin
                return path.getc(i + 7) - "0";
            end
        end
        return -1;
    endfunction
endpackage

module tx_fill_probe (
    input logic       clk,
    input logic       start,
    input logic       send_data,
    input logic       close,
    input logic       end_at_head,
    input logic [4:0] level,
    input logic [4:0] rate,
    input logic [4:0] read_bin,
    input logic [9:0] entry [16]
);
    localparam int HEAD_BYTES = 16;

    int port = -1;
    int frame_rate;
    int frame_bytes;
    int frame_head;
    int frame_body;
    int frame_body_byte;
    longint frame_start_ns;
    int frames [32];
    int head_lowest [32];
    int body_lowest [32];
    int body_lowest_byte [32];
    longint body_lowest_ns [32];
    int dry [32];
    int dry_fed [32];
    bit end_seen;

    initial begin
        port = tx_margin::port_of($sformatf("%m"));
        foreach (head_lowest[r]) begin
            head_lowest[r] = 99;
            body_lowest[r] = 99;
        end
    end

    // A slot whose frame already has its end entry in view cannot run dry,
    // so the tail of every frame is left out of the fill.
    always @(posedge clk) begin
        end_seen = 1'b0;
        for (int i = 0; i < level; i++) begin
            if (entry[4'(read_bin + 5'(i))][9]) begin
                end_seen = 1'b1;
            end
        end

        if (start) begin
            frame_rate     = rate;
            frame_bytes    = 1;
            frame_head     = level;
            frame_body     = 99;
            frame_start_ns = longint'($realtime);
        end else if (send_data) begin
            if (!end_seen && frame_bytes < HEAD_BYTES && level < frame_head) begin
                frame_head = level;
            end
            if (!end_seen && frame_bytes >= HEAD_BYTES && level < frame_body) begin
                frame_body      = level;
                frame_body_byte = frame_bytes;
            end
            frame_bytes++;
        end

        if (close && !end_at_head) begin
            dry[frame_rate]++;
            if (!tx_margin::waited_for_ingress[port]) begin
                dry_fed[frame_rate]++;
            end
            $display("PROBE dry port %0d rate %0d frame from %0d ns ran dry at %0d ns after %0d bytes, unpacker %s",
                     port, frame_rate, frame_start_ns, longint'($realtime), frame_bytes,
                     tx_margin::waited_for_ingress[port] ? "waited for its ingress" : "had its words");
        end

        // a frame that ran dry is counted above, not in the fill
        if (close && end_at_head) begin
            frames[frame_rate]++;
            if (frame_head < head_lowest[frame_rate]) begin
                head_lowest[frame_rate] = frame_head;
            end
            if (frame_body < body_lowest[frame_rate]) begin
                body_lowest[frame_rate]      = frame_body;
                body_lowest_byte[frame_rate] = frame_body_byte;
                body_lowest_ns[frame_rate]   = frame_start_ns;
            end
        end
    end

    final begin
        for (int r = 0; r < 32; r++) begin
            if (frames[r] != 0 || dry[r] != 0) begin
                $display("PROBE fill port %0d rate %0d frames %0d head_lowest %0d body_lowest %0d at byte %0d of the frame from %0d ns, dry %0d dry_with_words %0d",
                         port, r, frames[r], head_lowest[r], body_lowest[r], body_lowest_byte[r],
                         body_lowest_ns[r], dry[r], dry_fed[r]);
            end
        end
    end
endmodule

module read_wait_probe (
    input logic clk,
    input logic start,
    input logic busy,
    input logic rd_req,
    input logic rd_gnt,
    input logic word_end,
    input logic rvalid,
    input logic starved            // could issue a read, but the word is not written yet
);
    int port = -1;
    int wait_cycles;
    int waits [8];
    int longest_wait;
    int gap_cycles;
    int longest_gap;
    bit in_gap;
    bit gap_starved;

    initial begin
        port = tx_margin::port_of($sformatf("%m"));
    end

    always @(posedge clk) begin
        if (start) begin
            tx_margin::waited_for_ingress[port] = 1'b0;
            in_gap = 1'b0;
        end else if (starved) begin
            tx_margin::waited_for_ingress[port] = 1'b1;
        end

        // arbitration wait of every read
        if (rd_req && !rd_gnt) begin
            wait_cycles++;
        end else if (rd_req && rd_gnt) begin
            waits[wait_cycles > 7 ? 7 : wait_cycles]++;
            if (wait_cycles > longest_wait) begin
                longest_wait = wait_cycles;
            end
            wait_cycles = 0;
        end

        // From a word's last byte to the next word in the buffer. A gap in
        // which the unpacker waited for its ingress is not the unpacker's own.
        if (in_gap) begin
            gap_cycles++;
            if (starved) begin
                gap_starved = 1'b1;
            end
        end
        if (rvalid && in_gap) begin
            if (!gap_starved && gap_cycles + 1 > longest_gap) begin
                longest_gap = gap_cycles + 1;
            end
            in_gap = 1'b0;
        end
        if (word_end && busy) begin
            in_gap      = 1'b1;
            gap_starved = 1'b0;
            gap_cycles  = 0;
        end
        if (!busy) begin
            in_gap = 1'b0;
        end
    end

    final begin
        $display("PROBE wait port %0d reads %0d waits %0d %0d %0d %0d %0d %0d %0d %0d longest_wait %0d longest_gap %0d",
                 port, waits.sum(), waits[0], waits[1], waits[2], waits[3], waits[4], waits[5], waits[6], waits[7],
                 longest_wait, longest_gap);
    end
endmodule

// Fill of the transmit queue as port_tx sees it, at every data slot of a frame.
bind port_if tx_fill_probe u_tx_fill_probe (
    .clk         (clk_if),
    .start       (u_tx.start),
    .send_data   (u_tx.send_data),
    .close       (u_tx.close),
    .end_at_head (u_tx.head_is_end),
    .level       (tx_level),
    .rate        (u_tx.slot_rate),
    .read_bin    (u_tx_queue.read_bin),
    .entry       (u_tx_queue.entry)
);

bind unpacker read_wait_probe u_read_wait_probe (
    .clk        (clk),
    .start      (start),
    .busy       (busy),
    .rd_req     (rd_req),
    .rd_gnt     (rd_gnt),
    .word_end   (word_end),
    .rvalid     (rd_rvalid),
    .starved    (busy && follow && !reads_done && !boundary && !readable && !b_used && !rd_req)
);
