// Noise sigma interpolated from one piecewise-linear table at a reference level.
module tnr_sigma_lut #(
  parameter int SEGMENTS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   s1_valid,
  input  logic                   s2_valid,
  input  logic [9:0]             s1_level,
  input  logic [32*SEGMENTS-1:0] table_words,
  output logic [15:0]            s3_sigma
);

  localparam int INDEX_BITS = $clog2(SEGMENTS);

  logic                  stage2_clk;
  logic                  stage3_clk;
  logic [16:0]           position;        // level x SEGMENTS, segment above bit 10
  logic [INDEX_BITS-1:0] segment;
  logic [31:0]           s2_word;
  logic [5:0]            s2_fraction;
  logic [23:0]           rows [8];
  logic [23:0]           sum1 [2];
  logic [23:0]           carry1 [2];
  logic [23:0]           sum2 [2];
  logic [23:0]           carry2 [2];
  logic [23:0]           sum3;
  logic [23:0]           carry3;
  logic [23:0]           sum4;
  logic [23:0]           carry4;
  logic [23:0]           sum5;
  logic [23:0]           carry5;
  logic [23:0]           scaled;          // 64 x base + slope x fraction
  logic [23:0]           scaled_less_one; // the same less 64
  logic                  below_one;
  logic                  above_max;

  function automatic logic [23:0] majority(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // STAGE 2: SEGMENT INDEX AND TABLE SELECT
  tnr_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  assign position = 17'(s1_level) * 17'(SEGMENTS);
  assign segment = position[10 +: INDEX_BITS];

  // The part-select gives a balanced mux tree on the segment bits. Indices at
  // SEGMENTS and above cannot occur, so their words are left undefined.
  always_ff @(posedge stage2_clk) begin
    s2_word <= table_words[32*segment +: 32];
    s2_fraction <= position[9:4];
  end

  // STAGE 3: INTERPOLATION AND CLAMP
  tnr_clock_gate u_stage3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (stage3_clk)
  );

  // Partial products
  // Each slope row carries its sign bit inverted, and the constant row adds
  // -63 x 2^15 in place of the sign extensions, so no row is wider than 16 bits.
  for (genvar k = 0; k < 6; k++) begin : g_row
    assign rows[k] = 24'({!(s2_fraction[k] && s2_word[31]), s2_word[30:16] & {15{s2_fraction[k]}}}) << k;
  end

  assign rows[6] = {2'b00, s2_word[15:0], 6'b000000};
  assign rows[7] = 24'he08000;

  // Carry-save tree
  for (genvar k = 0; k < 2; k++) begin : g_level1
    assign sum1[k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
    assign carry1[k] = majority(rows[3*k], rows[3*k+1], rows[3*k+2]) << 1;
  end

  assign sum2[0] = sum1[0] ^ carry1[0] ^ sum1[1];
  assign carry2[0] = majority(sum1[0], carry1[0], sum1[1]) << 1;
  assign sum2[1] = carry1[1] ^ rows[6] ^ rows[7];
  assign carry2[1] = majority(carry1[1], rows[6], rows[7]) << 1;
  assign sum3 = sum2[0] ^ carry2[0] ^ sum2[1];
  assign carry3 = majority(sum2[0], carry2[0], sum2[1]) << 1;
  assign sum4 = sum3 ^ carry3 ^ carry2[1];
  assign carry4 = majority(sum3, carry3, carry2[1]) << 1;

  // Clamp
  // The test for sigma' < 1 is the sign of a second sum, 64 less, taken
  // from the carry-save form so that it does not wait for the first adder.
  assign sum5 = sum4 ^ carry4 ^ 24'hffffc0;
  assign carry5 = majority(sum4, carry4, 24'hffffc0) << 1;
  assign scaled = sum4 + carry4;
  assign scaled_less_one = sum5 + carry5;
  assign below_one = scaled_less_one[23];
  assign above_max = !scaled[23] && scaled[22];

  always_ff @(posedge stage3_clk) begin
    if (below_one) begin
      s3_sigma <= 16'd1;
    end else if (above_max) begin
      s3_sigma <= 16'hffff;
    end else begin
      s3_sigma <= scaled[21:6];
    end
  end

endmodule
