// Input register, raster rules, line timer, last-row flush and the control word pipeline.
module tnr_raster import tnr_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic [39:0] pix_in_data,
  output logic        s0_valid,
  output logic        s0_sof,
  output logic        s0_eol,
  output logic        s0_eof,
  output logic [39:0] s0_data,
  output logic        sof_ok,
  output ctl_t        ctl_s1,
  output ctl_t        ctl_s7,
  output ctl_t        ctl_s9,
  output ctl_t        ctl_s12,
  output logic [9:0]  width_m1,
  output logic        ev_raster_error
);

  localparam int LAST_STAGE = 12;
  localparam logic [16:0] PERIOD_OVER = 17'h10000;  // a line period above 65,535 cycles
  localparam logic [3:0]  BLANK_MIN = 4'd9;         // edges from an eol to the next line
  localparam logic [4:0]  SOF_GAP = 5'd17;          // edges after the last pipeline input, less one

  // INPUT REGISTER
  logic data_gclk;

  tnr_clock_gate u_data_gate (
    .clk     (clk),
    .en      (pix_in_valid),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    s0_data <= pix_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sof <= 1'b0;
      s0_eol <= 1'b0;
      s0_eof <= 1'b0;
    end else begin
      s0_valid <= pix_in_valid;
      s0_sof <= pix_in_valid & pix_in_sof;
      s0_eol <= pix_in_valid & pix_in_eol;
      s0_eof <= pix_in_valid & pix_in_eof;
    end
  end

  // RASTER STATE
  logic        frame_open;      // between an accepted sof and its eof or an abort
  logic        in_line;         // a line of the open frame has started and not ended
  logic [1:0]  row_index;       // row of the frame, saturating at 2
  logic        parity;
  logic [9:0]  col;             // column of the last pair taken
  logic [16:0] line_timer;      // edges since the first pair of the current row
  logic [15:0] line_period;     // period of the last row start, T_last at the eof
  logic [3:0]  since_eol;
  logic [4:0]  since_input;
  logic        virt_wait;       // frame complete, virtual row not yet started
  logic        virt_run;
  logic [9:0]  virt_col;
  logic        sof_accept;      // sof_ok of the edge before: a sof in the input register is accepted

  // RULES
  logic       line_start;
  logic [9:0] pair_col;
  logic [1:0] pair_row;
  logic [1:0] row_after;
  logic       pair_parity;
  logic       first_line;
  logic       col_error;
  logic       error;
  logic       take;
  logic       virt_issue;
  logic       virt_done;
  logic       issue;

  assign line_start = s0_sof | ~in_line;
  assign pair_col = line_start ? 10'd0 : col + 10'd1;
  assign pair_row = s0_sof ? 2'd0 : row_index;
  assign pair_parity = s0_sof ? 1'b0 : parity;
  assign first_line = (pair_row == 2'd0);
  assign row_after = (pair_row == 2'd2) ? 2'd2 : pair_row + 2'd1;

  always_comb begin
    col_error = 1'b0;
    if (s0_eof & ~s0_eol) begin
      col_error = 1'b1;
    end else if (first_line) begin
      if (s0_eol) begin
        col_error = s0_eof | (pair_col < 10'd7);
      end else begin
        col_error = (pair_col == 10'd1023);
      end
    end else begin
      col_error = s0_eol ^ (pair_col == width_m1);
    end
  end

  always_comb begin
    error = 1'b0;
    if (s0_valid) begin
      if (s0_sof) begin
        error = ~sof_accept | s0_eol | s0_eof;
      end else if (~frame_open) begin
        error = 1'b1;
      end else if (~in_line) begin
        error = (since_eol < BLANK_MIN) | (line_timer >= PERIOD_OVER) | col_error;
      end else begin
        error = col_error;
      end
    end else begin
      error = frame_open & in_line;
    end
  end

  assign take = s0_valid & ~error;
  assign virt_issue = virt_run | (virt_wait & (line_timer[15:0] == line_period));
  assign virt_done = virt_issue & (virt_col == width_m1);
  assign issue = take | virt_issue;

  // STATE UPDATE
  logic        frame_open_next;
  logic        virt_wait_next;
  logic        virt_run_next;
  logic [16:0] line_timer_next;
  logic [4:0]  since_input_next;

  always_comb begin
    frame_open_next = frame_open;
    if (error) begin
      frame_open_next = 1'b0;
    end else if (take & s0_sof) begin
      frame_open_next = 1'b1;
    end else if (take & s0_eof) begin
      frame_open_next = 1'b0;
    end
  end

  assign virt_wait_next = (virt_wait & ~virt_issue) | (take & s0_eof);
  assign virt_run_next = virt_issue & ~virt_done;

  always_comb begin
    line_timer_next = line_timer;
    if (take & line_start) begin
      line_timer_next = 17'd1;
    end else if (line_timer != PERIOD_OVER) begin
      line_timer_next = line_timer + 17'd1;
    end
  end

  always_comb begin
    since_input_next = since_input;
    if (issue) begin
      since_input_next = 5'd0;
    end else if (since_input != SOF_GAP) begin
      since_input_next = since_input + 5'd1;
    end
  end

  // SOF LOOK-AHEAD
  // Before edge n, sof_ok must say whether a sof taken at edge n will be accepted, while the
  // pair on the pins is still to be judged, so it is formed from the next state and that pair.
  // A sof needs 17 idle edges after the pins' pair. An open frame is then between lines with
  // its blanking counted out, and the pins' pair can close it only by breaking a rule.
  logic sof_ok_next;
  logic pins_abort;
  logic pins_start;
  logic pins_markers;

  assign pins_markers = pix_in_sof | pix_in_eol | pix_in_eof;
  assign pins_abort = pix_in_valid & (pins_markers | (line_timer_next == PERIOD_OVER));
  assign pins_start = pix_in_valid & pix_in_sof & ~pix_in_eol & ~pix_in_eof
                    & (since_input_next >= SOF_GAP);
  assign sof_ok_next = ~virt_wait_next & ~virt_run_next & (since_input_next >= SOF_GAP - 5'd1)
                     & (frame_open_next ? pins_abort : ~pins_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      in_line <= 1'b0;
      row_index <= 2'd0;
      parity <= 1'b0;
      col <= 10'd0;
      width_m1 <= 10'd0;
      line_timer <= 17'd0;
      line_period <= 16'd0;
      since_eol <= BLANK_MIN;
      since_input <= SOF_GAP;
      virt_wait <= 1'b0;
      virt_run <= 1'b0;
      virt_col <= 10'd0;
      sof_ok <= 1'b1;
      sof_accept <= 1'b1;
      ev_raster_error <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      virt_wait <= virt_wait_next;
      virt_run <= virt_run_next;
      ev_raster_error <= error;
      sof_ok <= sof_ok_next;
      sof_accept <= sof_ok;
      line_timer <= line_timer_next;
      since_input <= since_input_next;

      // line and column
      if (error) begin
        in_line <= 1'b0;
      end else if (take) begin
        in_line <= ~s0_eol;
        col <= pair_col;
        row_index <= s0_eol ? row_after : pair_row;
        parity <= pair_parity ^ s0_eol;
        if (s0_eol & first_line) begin
          width_m1 <= pair_col;
        end
      end

      // line period
      if (take & line_start & ~first_line) begin
        line_period <= line_timer[15:0];
      end

      // blanking counters
      if (take & s0_eol) begin
        since_eol <= 4'd1;
      end else if (since_eol != BLANK_MIN) begin
        since_eol <= since_eol + 4'd1;
      end

      // virtual row
      if (virt_issue) begin
        virt_col <= virt_done ? 10'd0 : virt_col + 10'd1;
      end
    end
  end

  // CONTROL WORD
  ctl_t ctl_next;

  always_comb begin
    ctl_next = '0;
    if (take) begin
      ctl_next.valid = 1'b1;
      ctl_next.col = pair_col;
      ctl_next.row_first = (pair_row == 2'd0);
      ctl_next.row_second = (pair_row == 2'd1);
      ctl_next.line_last = s0_eol;
      ctl_next.out = (pair_row != 2'd0);
      ctl_next.out_sof = (pair_row == 2'd1) & line_start;
      ctl_next.out_eol = (pair_row != 2'd0) & s0_eol;
      ctl_next.parity = pair_parity;
    end else if (virt_issue) begin
      ctl_next.valid = 1'b1;
      ctl_next.virt = 1'b1;
      ctl_next.col = virt_col;
      ctl_next.line_last = virt_done;
      ctl_next.out = 1'b1;
      ctl_next.out_eol = virt_done;
      ctl_next.out_eof = virt_done;
      ctl_next.parity = parity;
    end
  end

  // CONTROL PIPELINE
  // Each stage loads on a new word and once more to clear, so that every field is 0 while
  // the stage holds no pair. The row fields and virt are read up to the mask at stage 7 only,
  // so later stages carry them as 0.
  localparam int LAST_ROW_STAGE = 7;

  ctl_t ctl_stage [LAST_STAGE+1];

  assign ctl_stage[0] = ctl_next;

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_stage
    ctl_t trimmed;
    logic gclk;
    ctl_t word;

    always_comb begin
      trimmed = ctl_stage[stage-1];
      if (stage > LAST_ROW_STAGE) begin
        trimmed.virt = 1'b0;
        trimmed.row_first = 1'b0;
        trimmed.row_second = 1'b0;
        trimmed.line_last = 1'b0;
        trimmed.parity = 1'b0;
      end
    end

    tnr_clock_gate u_gate (
      .clk     (clk),
      .en      (trimmed.valid | word.valid),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= trimmed;
      end
    end

    assign ctl_stage[stage] = word;
  end

  assign ctl_s1 = ctl_stage[1];
  assign ctl_s7 = ctl_stage[7];
  assign ctl_s9 = ctl_stage[9];
  assign ctl_s12 = ctl_stage[LAST_STAGE];

endmodule
