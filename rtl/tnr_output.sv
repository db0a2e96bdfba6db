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

  // The head register is one of the four FIFO places, and the tail holds the other three. The tail
  // has a fourth, spare entry, so the entry at the write pointer is always free.
  localparam int DEPTH = 4;
  localparam int TAIL = DEPTH - 1;
  localparam int ENTRIES = TAIL + 1;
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

  // WRITE-BACK STATE
  logic [BEAT_BITS-1:0]   head_q;          // beat on the stream, 0 while invalid
  logic                   head_valid_q;
  logic                   waiting_q;       // the head is a pending filler
  logic [1:0]             tail_count_q;
  logic [1:0]             read_ptr_q;
  logic [1:0]             write_ptr_q;
  logic [FILLER_BITS-1:0] fillers_q;       // pending fillers behind the head
  logic                   some_fillers_q;  // fillers_q is not 0
  logic [9:0]             filler_col_q;
  logic                   filler_first_q;
  logic [9:0]             width_q;

  // WRITE-BACK DECISION
  // A presented beat becomes a filler while fillers are pending after this edge's handshake or the
  // FIFO is full, else it enters the FIFO. Pending fillers reach the head one at a time from the
  // replay registers once the FIFO beats have left. A new frame drops the fillers behind the head,
  // but a filler in the head stays until it is accepted, because an AXI4-Stream beat can't be
  // withdrawn, and from then on it counts as a FIFO beat.
  logic tail_empty;
  logic queued;
  logic pop;
  logic pending;
  logic full;
  logic push;
  logic first_filler;
  logic to_filler;
  logic insert;
  logic take;
  logic head_load;
  logic to_head;
  logic to_tail;

  assign tail_empty = (tail_count_q == 2'd0);
  assign queued = some_fillers_q & ~frame_start;
  assign pop = head_valid_q & wb_tready;
  assign pending = queued | (waiting_q & ~pop & ~frame_start);
  assign full = (tail_count_q == 2'(TAIL)) & ~pop;
  assign push = present & ~pending & ~full;
  assign first_filler = present & ~pending & full;
  assign to_filler = present & ~push;
  assign insert = pop & tail_empty & queued;
  assign take = pop & ~tail_empty;
  assign head_load = pop | (present & ~head_valid_q);
  assign to_head = push & tail_empty & (pop | ~head_valid_q);
  assign to_tail = push & ~to_head;

  // TAIL ENTRIES
  // Every presented beat is written into the free entry at the write pointer before the handshake
  // is known, and only the pointer and count take it into the FIFO. This keeps wb_tready off the
  // entry clock gates, whose clock arrives ahead of the flip-flops' clock.
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] tail_beat;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry;

  assign beat = {ctl_s12.out_sof, ctl_s12.out_eol, s12_state, s12_pair};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [BEAT_BITS-1:0] beat_q;
    logic                 entry_clk;

    tnr_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (present & ~queued & (write_ptr_q == 2'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= beat;
    end

    assign entry[i] = beat_q;
  end

  assign tail_beat = entry[read_ptr_q];

  // HEAD REGISTER
  // The next beat is chosen from registered state and the stage-12 control alone, and wb_tready
  // only selects it at the D inputs. The head has no clock gate, and the ports are flip-flop outputs.
  logic                 filler_last;
  logic [BEAT_BITS-1:0] head_next;

  assign filler_last = (filler_col_q == width_q);

  always_comb begin
    if (!tail_empty) begin
      head_next = tail_beat;
    end else if (queued) begin
      head_next = {filler_first_q, filler_last, 56'd0};
    end else if (present) begin
      head_next = beat;
    end else begin
      head_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
    end else if (head_load) begin
      head_valid_q <= ~tail_empty | queued | present;
      head_q <= head_next;
    end
  end

  assign wb_tvalid = head_valid_q;
  assign wb_tuser = head_q[57];
  assign wb_tlast = head_q[56];
  assign wb_tdata = {8'd0, head_q[55:0]};

  // FIFO AND FILLER COUNTS
  // The filler count is stepped both ways ahead of the handshake, which then only selects, to keep
  // wb_tready out of the carry chain. Its zero test is kept in a register of its own for the same
  // reason, because it selects the head register's next beat. These registers depend on wb_tready
  // and have no clock gate. Their own logic holds them while no beat is presented or taken.
  logic [FILLER_BITS-1:0] fillers_kept;
  logic [FILLER_BITS-1:0] fillers_more;
  logic [FILLER_BITS-1:0] fillers_less;
  logic [FILLER_BITS-1:0] fillers_next;
  logic                   some_fillers_next;

  assign fillers_kept = frame_start ? '0 : fillers_q;
  assign fillers_more = fillers_kept + FILLER_BITS'(1);
  assign fillers_less = fillers_q - FILLER_BITS'(1);

  always_comb begin
    case ({to_filler, insert})
      2'b10: begin
        fillers_next = fillers_more;
        some_fillers_next = 1'b1;
      end
      2'b01: begin
        fillers_next = fillers_less;
        some_fillers_next = (fillers_q != FILLER_BITS'(1));
      end
      default: begin
        fillers_next = fillers_kept;
        some_fillers_next = some_fillers_q & ~frame_start;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count_q <= '0;
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      waiting_q <= 1'b0;
      fillers_q <= '0;
      some_fillers_q <= 1'b0;
    end else begin
      tail_count_q <= tail_count_q + 2'(to_tail) - 2'(take);
      read_ptr_q <= read_ptr_q + 2'(take);
      write_ptr_q <= write_ptr_q + 2'(to_tail);
      waiting_q <= head_load ? insert : (waiting_q & ~frame_start);
      fillers_q <= fillers_next;
      some_fillers_q <= some_fillers_next;
    end
  end

  // FILLER POSITION
  // Position of the next filler to reach the head, from which its tuser and tlast are replayed.
  // The first filler of a run and a filler leaving for the head never meet at one edge. Both
  // depend on wb_tready, so the register has no clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filler_col_q <= '0;
      filler_first_q <= 1'b0;
    end else if (insert) begin
      filler_col_q <= filler_last ? 10'd0 : filler_col_q + 10'd1;
      filler_first_q <= 1'b0;
    end else if (first_filler) begin
      filler_col_q <= ctl_s12.col;
      filler_first_q <= ctl_s12.out_sof;
    end
  end

  // Width of the output frame, taken at its first pair
  logic width_clk;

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
