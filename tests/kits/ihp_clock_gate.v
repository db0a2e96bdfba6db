// Zero-delay model of the IHP SG13G2 clock gate with test enable, which the Liberty describes only by a state table.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
