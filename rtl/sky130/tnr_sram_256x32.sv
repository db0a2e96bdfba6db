// 256x32 single-port RAM on port 0 of the OpenRAM macro, with read data registered at the pins.
module tnr_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_q;
  logic        capture_clk;

  // MACRO
  // Port 1 is never used. Its select, clock and address are tied inactive.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // READ CAPTURE
  // The macro drives dout after the falling edge and makes it unknown soon after the next rising
  // edge, so the data are taken at that rising edge and held here until the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= cs & ~we;
    end
  end

  tnr_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
