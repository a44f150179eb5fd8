(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
endmodule
