// 512x32 single-port RAM on port A of the IHP two-port macro, with read data registered.
module tnr_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_q;
  logic        capture_clk;

  // MACRO
  // Port B and both BIST ports are never used and are held inactive. The kit requires both
  // delay settings tied to 1.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (cs),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (1'b0),
    .B_MEN       (1'b0),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_ADDR      ('0),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // READ CAPTURE
  // The macro has its data out within the cycle of the read. Taking them at the next rising edge
  // gives the same latency as the sky130 wrapper.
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
