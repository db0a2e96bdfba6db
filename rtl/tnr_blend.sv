// Temporal blend of each output pair and the update of its count and confidence.
module tnr_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s9_valid,
  input  logic [39:0] s9_cur,
  input  logic [39:0] s9_ref,
  input  logic [15:0] s9_state,
  input  logic [7:0]  s9_mask,
  input  logic [7:0]  motion_weight,
  input  logic [3:0]  count_max,
  input  logic [3:0]  reset_level,
  output logic [39:0] s12_pair,
  output logic [15:0] s12_state
);

  // Gains are in 1/256. Gain 0 serves Y0, gain 1 serves Y1 and gain 2 serves Cb and Cr.
  localparam int GAINS = 3;

  // 256 / (count + 1), rounded, nine bits for each count
  function automatic logic [143:0] base_gains();
    logic [143:0] table_values;
    for (int count = 0; count < 16; count++) begin
      table_values[9 * count +: 9] = 9'((256 + (count + 1) / 2) / (count + 1));
    end
    return table_values;
  endfunction

  localparam logic [143:0] BASE_GAIN = base_gains();

  function automatic logic [3:0] level_min(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [3:0] level_max(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  // STAGE 10: GAIN
  logic [3:0]            gain_count [GAINS];
  logic [3:0]            gain_mask [GAINS];
  logic [8:0]            gain [GAINS];
  logic [GAINS-1:0][8:0] gain_s10;
  logic [3:0][10:0]      diff_s10;
  logic [39:0]           ref_s10;
  logic [15:0]           state_s10;
  logic [7:0]            mask_s10;
  logic                  valid_s10;
  logic                  stage10_clk;

  assign gain_count[0] = s9_state[3:0];
  assign gain_count[1] = s9_state[11:8];
  assign gain_count[2] = level_min(s9_state[3:0], s9_state[11:8]);
  assign gain_mask[0] = s9_mask[3:0];
  assign gain_mask[1] = s9_mask[7:4];
  assign gain_mask[2] = level_max(s9_mask[3:0], s9_mask[7:4]);

  for (genvar g = 0; g < GAINS; g++) begin : g_gain
    logic [8:0]  base;
    logic [7:0]  room;      // 256 minus the base gain, at most 240
    logic [11:0] pull;      // motion pull before the limit at 256
    logic [16:0] weighted;

    assign base = BASE_GAIN[9 * gain_count[g] +: 9];
    assign room = 8'(9'd256 - base);
    assign pull = gain_mask[g] * motion_weight;

    // The base gain is added at weight 256, so that one sum gives base + floor(room * pull / 256).
    assign weighted = {base, 8'd0} + room * pull[7:0];
    assign gain[g] = (pull >= 12'd256) ? 9'd256 : weighted[16:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s10 <= 1'b0;
    end else begin
      valid_s10 <= s9_valid;
    end
  end

  tnr_clock_gate u_stage10_gate (
    .clk     (clk),
    .en      (s9_valid),
    .test_en (scan_en),
    .gclk    (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    for (int g = 0; g < GAINS; g++) begin
      gain_s10[g] <= gain[g];
    end
    for (int j = 0; j < 4; j++) begin
      diff_s10[j] <= {1'b0, s9_cur[10 * j +: 10]} - {1'b0, s9_ref[10 * j +: 10]};
    end
    ref_s10 <= s9_ref;
    state_s10 <= s9_state;
    mask_s10 <= s9_mask;
  end

  // STAGE 11: PRODUCTS
  logic [3:0][19:0] product_s11;
  logic [39:0]      ref_s11;
  logic [15:0]      state_s11;
  logic [7:0]       mask_s11;
  logic             valid_s11;
  logic             stage11_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s11 <= 1'b0;
    end else begin
      valid_s11 <= valid_s10;
    end
  end

  tnr_clock_gate u_stage11_gate (
    .clk     (clk),
    .en      (valid_s10),
    .test_en (scan_en),
    .gclk    (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    for (int j = 0; j < 4; j++) begin
      product_s11[j] <= $signed({1'b0, gain_s10[(j < 2) ? j : 2]}) * $signed(diff_s10[j]);
    end
    ref_s11 <= ref_s10;
    state_s11 <= state_s10;
    mask_s11 <= mask_s10;
  end

  // STAGE 12: ROUNDING AND STATE
  logic [39:0] pair;
  logic [15:0] state;
  logic        stage12_clk;

  // The result lies between ref and cur, so the rounded sum never leaves 0 to 1023.
  for (genvar j = 0; j < 4; j++) begin : g_round
    logic signed [19:0] total;

    assign total = $signed({2'b00, ref_s11[10 * j +: 10], 8'd128}) + $signed(product_s11[j]);
    assign pair[10 * j +: 10] = total[17:8];
  end

  for (genvar i = 0; i < 2; i++) begin : g_state
    logic [3:0] count;
    logic [3:0] conf;
    logic [3:0] mask;
    logic [4:0] count_next;
    logic [4:0] conf_sum;

    assign count = state_s11[8 * i +: 4];
    assign conf = state_s11[8 * i + 4 +: 4];
    assign mask = mask_s11[4 * i +: 4];
    assign count_next = (5'(count) + 5'd1 > 5'(count_max)) ? 5'(count_max) : 5'(count) + 5'd1;
    assign conf_sum = 5'(conf) + 5'(4'd15 - mask) + 5'd1;
    assign state[8 * i +: 4] = (mask >= reset_level) ? 4'd0 : count_next[3:0];
    assign state[8 * i + 4 +: 4] = conf_sum[4:1];
  end

  tnr_clock_gate u_stage12_gate (
    .clk     (clk),
    .en      (valid_s11),
    .test_en (scan_en),
    .gclk    (stage12_clk)
  );

  always_ff @(posedge stage12_clk) begin
    s12_pair <= pair;
    s12_state <= state;
  end

endmodule
