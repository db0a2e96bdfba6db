// Zero-delay sky130hd clock gate that counts the cycles in which it passes the clock.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  longint unsigned cycles = 0;
  longint unsigned passed = 0;

  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;

  always @(posedge CLK) begin
    cycles <= cycles + 1;
    if (enable)
      passed <= passed + 1;
  end

  final $display("GATE %m %0d %0d", passed, cycles);
endmodule
