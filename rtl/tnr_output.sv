// Output port registers and the write-back stream with its FIFO and fillers.
module tnr_output import tnr_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  ctl_t        ctl_s12,
  input  logic [39:0] s12_pair,
  input  logic [15:0] s12_state,
  input  logic [9:0]  width_m1,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eof,
  output logic [39:0] pix_out_data,
  output logic [63:0] wb_tdata,
  output logic        wb_tvalid,
  output logic        wb_tlast,
  output logic        wb_tuser,
  input  logic        wb_tready,
  output logic        ev_wb_overflow
);

  localparam int DEPTH = 4;
  localparam int BEAT_BITS = 58;   // {tuser, tlast, state, pair}

  // A frame has at most 1024 x 2047 output pairs, and every one of them can become a filler.
  localparam int FILLER_BITS = 21;

  logic present;
  logic frame_start;

  assign present = ctl_s12.valid & ctl_s12.out;
  assign frame_start = present & ctl_s12.out_sof;

  // PIXEL OUTPUT
  logic pixel_clk;

  tnr_clock_gate u_pixel_gate (
    .clk     (clk),
    .en      (present | pix_out_valid),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_eof <= 1'b0;
      pix_out_data <= '0;
    end else begin
      pix_out_valid <= present;
      pix_out_sof <= present & ctl_s12.out_sof;
      pix_out_eol <= present & ctl_s12.out_eol;
      pix_out_eof <= present & ctl_s12.out_eof;
      pix_out_data <= present ? s12_pair : '0;
    end
  end

  // WRITE-BACK DECISION
  // At an edge that presents a pair: with fillers pending after this edge's handshake the beat
  // becomes one more filler, else it enters the FIFO if there is room, else it is the first filler.
  // Pending fillers enter the FIFO one at a time whenever it is empty, and the one on the stream
  // stays pending until it is accepted. A new frame drops the pending fillers, except that one,
  // which stays on the stream until it is accepted because an AXI4-Stream beat can't be withdrawn.
  logic [2:0]             count_q;
  logic [1:0]             read_ptr_q;
  logic [1:0]             write_ptr_q;
  logic [FILLER_BITS-1:0] fillers_q;       // pending fillers not yet in the FIFO
  logic                   waiting_q;       // a pending filler is in the FIFO
  logic [9:0]             filler_col_q;
  logic                   filler_first_q;
  logic [9:0]             width_q;

  logic       pop;
  logic [2:0] count_after;
  logic       queued;
  logic       pending;
  logic       push;
  logic       first_filler;
  logic       insert;
  logic       filler_last;
  logic       to_filler;

  assign pop = wb_tvalid & wb_tready;
  assign count_after = count_q - 3'(pop);
  assign queued = (fillers_q != '0) & ~frame_start;
  assign pending = queued | (waiting_q & ~pop & ~frame_start);
  assign push = present & ~pending & (count_after != 3'(DEPTH));
  assign first_filler = present & ~pending & (count_after == 3'(DEPTH));
  assign insert = queued & (count_after == 3'd0);
  assign to_filler = present & ~push;
  assign filler_last = (filler_col_q == width_q);

  // FIFO
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] head;

  assign beat = insert ? {filler_first_q, filler_last, 56'd0}
                       : {ctl_s12.out_sof, ctl_s12.out_eol, s12_state, s12_pair};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [BEAT_BITS-1:0] beat_q;
    logic                 entry_clk;

    tnr_clock_gate u_entry_gate (
      .clk     (clk),
      .en      ((push | insert) & (write_ptr_q == 2'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= beat;
    end

    assign entry[i] = beat_q;
  end

  logic fifo_clk;

  tnr_clock_gate u_fifo_gate (
    .clk     (clk),
    .en      (pop | push | insert),
    .test_en (scan_en),
    .gclk    (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      read_ptr_q <= '0;
      write_ptr_q <= '0;
    end else begin
      count_q <= count_after + 3'(push | insert);
      read_ptr_q <= read_ptr_q + 2'(pop);
      write_ptr_q <= write_ptr_q + 2'(push | insert);
    end
  end

  // While a pending filler is in the FIFO, nothing else is, so the next pop takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= insert | (waiting_q & ~pop & ~frame_start);
    end
  end

  assign head = entry[read_ptr_q];
  assign wb_tvalid = (count_q != 3'd0);
  assign wb_tuser = wb_tvalid & head[57];
  assign wb_tlast = wb_tvalid & head[56];
  assign wb_tdata = {8'd0, wb_tvalid ? head[55:0] : 56'd0};

  // FILLERS
  logic filler_clk;
  logic position_clk;
  logic width_clk;

  tnr_clock_gate u_filler_gate (
    .clk     (clk),
    .en      (present | insert),
    .test_en (scan_en),
    .gclk    (filler_clk)
  );

  // A new frame drops the pending fillers of the one before.
  always_ff @(posedge filler_clk or negedge rst_n) begin
    if (!rst_n) begin
      fillers_q <= '0;
    end else begin
      fillers_q <= (frame_start ? '0 : fillers_q) + FILLER_BITS'(to_filler) - FILLER_BITS'(insert);
    end
  end

  // Position of the next filler to enter the FIFO, from which its tuser and tlast are replayed
  tnr_clock_gate u_position_gate (
    .clk     (clk),
    .en      (first_filler | insert),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      filler_col_q <= '0;
      filler_first_q <= 1'b0;
    end else if (first_filler) begin
      filler_col_q <= ctl_s12.col;
      filler_first_q <= ctl_s12.out_sof;
    end else begin
      filler_col_q <= filler_last ? 10'd0 : filler_col_q + 10'd1;
      filler_first_q <= 1'b0;
    end
  end

  // Width of the output frame, taken at its first pair
  tnr_clock_gate u_width_gate (
    .clk     (clk),
    .en      (frame_start),
    .test_en (scan_en),
    .gclk    (width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= '0;
    end else begin
      width_q <= width_m1;
    end
  end

  // OVERFLOW EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_wb_overflow <= 1'b0;
    end else begin
      ev_wb_overflow <= first_filler;
    end
  end

endmodule
