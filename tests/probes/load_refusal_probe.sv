module load_refusal_probe (
    input logic clk,
    input logic refused_at_load
);
    int count = 0;

    always @(posedge clk) begin
        if (refused_at_load) begin
            count++;
            $display("PROBE refusal in the load cycle %0d at %0t in %m", count, $realtime);
        end
    end
endmodule

// An admission refusal that arrives while the fill register is full and the
// word register empty, which is the cycle of the first word load. The probe
// is bound from a build outside the bench, because the bench may not reach
// inside the design.
bind packer load_refusal_probe u_load_refusal_probe (
    .clk             (clk),
    .refused_at_load (frame_state == F_ASK && admit_ack && !admit_ok && fill_count == 4'd8 && word_state == W_EMPTY)
);
