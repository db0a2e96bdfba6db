// Zero-delay models of the sky130hd clock gates, which the Liberty describes only by a state table.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 clock_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 clock_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule
