// Motion levels of the two previous rows and their 3x3 dilation.
module tnr_mask import tnr_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  ctl_t       ctl_s7,
  input  logic [7:0] s7_motion,
  output logic [7:0] s9_mask
);

  // Word w holds the levels of pairs 4w to 4w+3, with pixel p of the word in bits 4p+3:4p.
  // Row r is written to bank r mod 2, over row r-2, and the other bank holds row r-1.

  function automatic logic [3:0] level_max(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  // Larger of the two banks for one pixel, with rows outside the frame at 0.
  function automatic logic [3:0] rows_above(input logic [3:0] bank0, input logic [3:0] bank1,
                                            input logic row_first, input logic row_second,
                                            input logic parity);
    logic [3:0] older;
    logic [3:0] newer;
    newer = parity ? bank0 : bank1;
    older = parity ? bank1 : bank0;
    if (row_first) begin
      return 4'd0;
    end
    if (row_second) begin
      return newer;
    end
    return level_max(newer, older);
  endfunction

  // STAGE 7
  logic       take_s7;
  logic       out_s7;
  logic [7:0] row_levels_s7;  // row r of this pair, 0 where nothing was taken

  assign take_s7 = ctl_s7.valid & ~ctl_s7.virt;
  assign out_s7 = ctl_s7.valid & ctl_s7.out;
  assign row_levels_s7 = take_s7 ? s7_motion : 8'd0;

  // SLOT SCHEDULE
  // Relative to the edge e that takes pair 4w, both banks read word w+1 at e+9, and the bank of
  // row r writes word w at e+12, after its read at e+5. At a line end the last word is written one
  // edge after its last pair leaves stage 7, and one edge later both banks read word 0 for the
  // next line. That word waits in the capture registers through the horizontal blanking.
  logic       read_next;
  logic       write_word;
  logic       read_first;
  logic [1:0] cs_q;
  logic [1:0] we_q;
  logic [7:0] addr_q;
  logic [7:0] next_addr;
  logic       control_clk;
  logic       valid_s8;
  logic       line_last_s8;

  assign read_next = out_s7 & (ctl_s7.col[1:0] == 2'd0) & ~ctl_s7.line_last;
  assign write_word = take_s7 & ((ctl_s7.col[1:0] == 2'd3) | ctl_s7.line_last);
  assign read_first = valid_s8 & line_last_s8;

  always_comb begin
    if (write_word) begin
      next_addr = ctl_s7.col[9:2];
    end else if (read_next) begin
      next_addr = ctl_s7.col[9:2] + 8'd1;
    end else begin
      next_addr = 8'd0;
    end
  end

  tnr_clock_gate u_control_gate (
    .clk     (clk),
    .en      (read_next | write_word | read_first | (|cs_q)),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_q <= 2'b00;
      we_q <= 2'b00;
      addr_q <= '0;
    end else begin
      cs_q[0] <= read_next | read_first | (write_word & ~ctl_s7.parity);
      cs_q[1] <= read_next | read_first | (write_word & ctl_s7.parity);
      we_q[0] <= write_word & ~ctl_s7.parity;
      we_q[1] <= write_word & ctl_s7.parity;
      addr_q <= next_addr;
    end
  end

  // BANKS
  logic [31:0] rdata [2];
  logic [31:0] wdata;

  for (genvar j = 0; j < 4; j++) begin : g_assembly
    logic [7:0] levels_q;
    logic       assembly_clk;

    tnr_clock_gate u_assembly_gate (
      .clk     (clk),
      .en      (take_s7 & (ctl_s7.col[1:0] == 2'(j))),
      .test_en (scan_en),
      .gclk    (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      levels_q <= s7_motion;
    end

    assign wdata[8 * j +: 8] = levels_q;
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    tnr_sram_256x32 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .cs      (cs_q[k]),
      .we      (we_q[k]),
      .addr    (addr_q),
      .wdata   (wdata),
      .rdata   (rdata[k])
    );
  end

  // ROWS ABOVE
  // Word w moves out of the capture registers when its first pair reaches stage 7, as the larger
  // of rows r-1 and r-2 for each pixel. The capture registers then take word w+1.
  logic [31:0] above_q;
  logic        above_clk;

  tnr_clock_gate u_above_gate (
    .clk     (clk),
    .en      (out_s7 & (ctl_s7.col[1:0] == 2'd0)),
    .test_en (scan_en),
    .gclk    (above_clk)
  );

  always_ff @(posedge above_clk) begin
    for (int p = 0; p < 8; p++) begin
      above_q[4 * p +: 4] <= rows_above(rdata[0][4 * p +: 4], rdata[1][4 * p +: 4], ctl_s7.row_first,
                                        ctl_s7.row_second, ctl_s7.parity);
    end
  end

  // STAGE 8
  // The pair waits here for the row-r levels of its right-hand neighbour, which are at stage 7.
  logic       out_s8;
  logic [1:0] slot_s8;       // position of the pair in its word
  logic       first_s8;      // column 0
  logic       row_first_s8;
  logic       row_second_s8;
  logic       parity_s8;
  logic [7:0] row_levels_s8;
  logic       stage8_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s8 <= 1'b0;
      out_s8 <= 1'b0;
    end else begin
      valid_s8 <= ctl_s7.valid;
      out_s8 <= out_s7;
    end
  end

  tnr_clock_gate u_stage8_gate (
    .clk     (clk),
    .en      (ctl_s7.valid),
    .test_en (scan_en),
    .gclk    (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    slot_s8 <= ctl_s7.col[1:0];
    first_s8 <= (ctl_s7.col == 10'd0);
    line_last_s8 <= ctl_s7.line_last;
    row_first_s8 <= ctl_s7.row_first;
    row_second_s8 <= ctl_s7.row_second;
    parity_s8 <= ctl_s7.parity;
    row_levels_s8 <= row_levels_s7;
  end

  // DILATION
  logic [3:0] above_pixel [8];
  logic [3:0] above_left;
  logic [3:0] above_right;
  logic [3:0] above_beside;
  logic [3:0] above_next;   // pixel 0 of the next word, still in the capture registers
  logic [3:0] column0;
  logic [3:0] column1;
  logic [3:0] column_right;
  logic [3:0] column_left;
  logic [3:0] left_q;       // column maximum of the pixel left of this pair
  logic [7:0] dilated;
  logic       output_clk;

  for (genvar p = 0; p < 8; p++) begin : g_pixel
    assign above_pixel[p] = above_q[4 * p +: 4];
  end

  assign above_next = rows_above(rdata[0][3:0], rdata[1][3:0], row_first_s8, row_second_s8, parity_s8);
  assign above_left = above_pixel[{slot_s8, 1'b0}];
  assign above_right = above_pixel[{slot_s8, 1'b1}];
  assign above_beside = (slot_s8 == 2'd3) ? above_next : above_pixel[{slot_s8 + 2'd1, 1'b0}];

  assign column0 = level_max(above_left, row_levels_s8[3:0]);
  assign column1 = level_max(above_right, row_levels_s8[7:4]);

  assign column_right = line_last_s8 ? 4'd0 : level_max(above_beside, row_levels_s7[3:0]);

  assign column_left = first_s8 ? 4'd0 : left_q;
  assign dilated[3:0] = level_max(level_max(column_left, column0), column1);
  assign dilated[7:4] = level_max(level_max(column0, column1), column_right);

  tnr_clock_gate u_output_gate (
    .clk     (clk),
    .en      (out_s8),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    left_q <= column1;
    s9_mask <= dilated;
  end

endmodule
