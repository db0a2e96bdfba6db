// Motion level of each pixel from its differences normalized by the noise sigma.
module tnr_motion #(
  parameter int SEGMENTS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   s1_valid,
  input  logic [39:0]            s1_ref,
  input  logic [39:0]            s1_diff,
  input  logic [32*SEGMENTS-1:0] luma_table,
  input  logic [32*SEGMENTS-1:0] chroma_table,
  input  logic [7:0]             motion_gain,
  output logic [7:0]             s7_motion
);

  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic       s5_valid;
  logic       s6_valid;
  logic       stage2_clk;
  logic       stage3_clk;
  logic       stage4_clk;
  logic       stage5_clk;
  logic       stage6_clk;
  logic       stage7_clk;
  logic [3:0] level [4];       // q of Y0, Y1, Cb, Cr

  // STAGE VALID FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // STAGE CLOCK GATES
  tnr_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  tnr_clock_gate u_stage3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (stage3_clk)
  );

  tnr_clock_gate u_stage4_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (scan_en),
    .gclk    (stage4_clk)
  );

  tnr_clock_gate u_stage5_gate (
    .clk     (clk),
    .en      (s4_valid),
    .test_en (scan_en),
    .gclk    (stage5_clk)
  );

  tnr_clock_gate u_stage6_gate (
    .clk     (clk),
    .en      (s5_valid),
    .test_en (scan_en),
    .gclk    (stage6_clk)
  );

  tnr_clock_gate u_stage7_gate (
    .clk     (clk),
    .en      (s6_valid),
    .test_en (scan_en),
    .gclk    (stage7_clk)
  );

  function automatic logic [17:0] majority(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // PER COMPONENT: Y0, Y1, CB, CR
  for (genvar j = 0; j < 4; j++) begin : g_component
    logic [9:0]  s2_difference;
    logic [15:0] s3_sigma;
    logic [17:0] rows [8];
    logic [17:0] sum1 [2];
    logic [17:0] carry1 [2];
    logic [17:0] sum2 [2];
    logic [17:0] carry2 [2];
    logic [17:0] sum3;
    logic [17:0] carry3;
    logic [17:0] sum4;
    logic [17:0] carry4;
    logic [17:0] s3_product;     // n = d x gain
    logic [16:0] trial3;
    logic        s4_saturated;
    logic        s4_bit3;
    logic [17:0] s4_remainder;
    logic [15:0] s4_sigma;
    logic [16:0] trial2;
    logic        s5_saturated;
    logic        s5_bit3;
    logic        s5_bit2;
    logic [17:0] s5_remainder;
    logic [15:0] s5_sigma;
    logic [17:0] trial1;
    logic [16:0] remainder1;
    logic        s6_saturated;
    logic [3:0]  s6_quotient;

    // Stages 2 and 3: sigma lookup
    if (j < 2) begin : g_luma
      tnr_sigma_lut #(
        .SEGMENTS (SEGMENTS)
      ) u_sigma_lut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .s1_valid    (s1_valid),
        .s2_valid    (s2_valid),
        .s1_level    (s1_ref[10*j +: 10]),
        .table_words (luma_table),
        .s3_sigma    (s3_sigma)
      );
    end else begin : g_chroma
      tnr_sigma_lut #(
        .SEGMENTS (SEGMENTS)
      ) u_sigma_lut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .s1_valid    (s1_valid),
        .s2_valid    (s2_valid),
        .s1_level    (s1_ref[10*j +: 10]),
        .table_words (chroma_table),
        .s3_sigma    (s3_sigma)
      );
    end

    // Stage 2: difference
    always_ff @(posedge stage2_clk) begin
      s2_difference <= s1_diff[10*j +: 10];
    end

    // Stage 3: n = d x gain
    // A carry-save tree, because the generic multiplier maps to a deeper
    // array of adders.
    for (genvar k = 0; k < 8; k++) begin : g_row
      assign rows[k] = 18'(s2_difference & {10{motion_gain[k]}}) << k;
    end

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

    always_ff @(posedge stage3_clk) begin
      s3_product <= sum4 + carry4;
    end

    // Stage 4: saturation test and quotient bit 3
    // Each step compares the remainder with sigma shifted left by k as the
    // remainder's bits above k against sigma, so the subtractors stay 16 bits
    // wide and the low k bits pass unchanged.
    assign trial3 = {2'b00, s3_product[17:3]} - {1'b0, s3_sigma};

    always_ff @(posedge stage4_clk) begin
      s4_saturated <= {2'b00, s3_product[17:4]} >= s3_sigma;
      s4_bit3 <= !trial3[16];
      s4_remainder <= trial3[16] ? s3_product : {trial3[14:0], s3_product[2:0]};
      s4_sigma <= s3_sigma;
    end

    // Stage 5: quotient bit 2
    assign trial2 = {1'b0, s4_remainder[17:2]} - {1'b0, s4_sigma};

    always_ff @(posedge stage5_clk) begin
      s5_saturated <= s4_saturated;
      s5_bit3 <= s4_bit3;
      s5_bit2 <= !trial2[16];
      s5_remainder <= trial2[16] ? s4_remainder : {trial2[15:0], s4_remainder[1:0]};
      s5_sigma <= s4_sigma;
    end

    // Stage 6: quotient bits 1 and 0
    assign trial1 = {1'b0, s5_remainder[17:1]} - {2'b00, s5_sigma};
    assign remainder1 = trial1[17] ? s5_remainder[16:0] : {trial1[15:0], s5_remainder[0]};

    always_ff @(posedge stage6_clk) begin
      s6_saturated <= s5_saturated;
      s6_quotient <= {s5_bit3, s5_bit2, !trial1[17], remainder1 >= {1'b0, s5_sigma}};
    end

    // Quantized level, min(15, n / sigma)
    assign level[j] = s6_saturated ? 4'd15 : s6_quotient;
  end

  // STAGE 7: PIXEL MAXIMUM
  function automatic logic [3:0] maximum(input logic [3:0] first, input logic [3:0] second);
    return first > second ? first : second;
  endfunction

  always_ff @(posedge stage7_clk) begin
    s7_motion[3:0] <= maximum(level[0], maximum(level[2], level[3]));
    s7_motion[7:4] <= maximum(level[1], maximum(level[2], level[3]));
  end

endmodule
