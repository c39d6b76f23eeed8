// Kit cell stand-ins for the simulator
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_dfrbpq_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  always_ff @(posedge CLK or negedge RESET_B) if (!RESET_B) Q <= 1'b0; else Q <= D;
endmodule
