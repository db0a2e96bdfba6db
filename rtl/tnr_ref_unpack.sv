// Reference stream skid FIFO, beat matching by position, substitution and differences.
module tnr_ref_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic        ref_tlast,
  input  logic        ref_tuser,
  output logic        ref_tready,
  input  logic        s0_valid,
  input  logic        s0_sof,
  input  logic        s0_eol,
  input  logic        s0_eof,
  input  logic [39:0] s0_data,
  input  logic        s1_valid,
  input  logic        s1_virt,
  input  logic        enable_s1,
  output logic [39:0] s1_cur,
  output logic [39:0] s1_ref,
  output logic [15:0] s1_state,
  output logic [39:0] s1_diff,
  output logic        s1_ref_ok
);

  localparam int DEPTH = 4;
  localparam logic [9:0]  COL_MAX = 10'd1023;
  localparam logic [10:0] LINE_MAX = 11'd2047;

  typedef struct packed {
    logic [1:0]  frame;
    logic [10:0] line;
    logic [9:0]  col;
  } position_t;

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [15:0] state;
    logic [39:0] pair;
  } beat_t;

  // SKID FIFO
  beat_t      entry [DEPTH];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic       push;
  logic       pop;
  beat_t      head;
  logic       head_valid;

  assign push = ref_tvalid & ref_tready;
  assign head = entry[read_ptr];
  assign head_valid = (count != 3'd0);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic  load;
    logic  gclk;
    beat_t word;

    assign load = push & (write_ptr == index);

    tnr_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {ref_tuser, ref_tlast, ref_tdata[55:0]};
    end

    assign entry[index] = word;
  end

  logic [2:0] count_next;

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
      ref_tready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {1'b0, push};
      read_ptr <= read_ptr + {1'b0, pop};
      count <= count_next;
      ref_tready <= (count_next < 3'd4);
    end
  end

  // POSITIONS
  // beat_next is where the next beat stands unless it carries tuser.
  position_t   beat_next;
  position_t   pair_next;
  logic        pair_open;
  logic        skip_next;                   // the next tuser beat starts the frame after next
  position_t   head_pos;
  position_t   target;
  logic        frame_start;

  assign frame_start = s0_sof | ~pair_open;
  assign head_pos = head.tuser ? {beat_next.frame + {skip_next, ~skip_next}, 11'd0, 10'd0} : beat_next;
  assign target = frame_start ? {pair_next.frame + 2'd1, 11'd0, 10'd0} : pair_next;

  function automatic position_t advance(position_t pos, logic line_end);
    position_t result;
    result = pos;
    if (line_end) begin
      result.line = (pos.line == LINE_MAX) ? LINE_MAX : pos.line + 11'd1;
      result.col = 10'd0;
    end else begin
      result.col = (pos.col == COL_MAX) ? COL_MAX : pos.col + 10'd1;
    end
    return result;
  endfunction

  // MATCHING
  logic [1:0] frame_diff;
  logic       same_place;
  logic       earlier_place;
  logic       behind;
  logic       at_target;
  logic       in_frame;
  logic       matched;

  assign frame_diff = head_pos.frame - target.frame;
  assign same_place = ({head_pos.line, head_pos.col} == {target.line, target.col});
  assign earlier_place = ({head_pos.line, head_pos.col} < {target.line, target.col});
  assign behind = head_valid & (frame_diff[1] | ((frame_diff == 2'd0) & earlier_place));
  assign at_target = head_valid & (frame_diff == 2'd0) & same_place;
  assign in_frame = s0_valid & (s0_sof | pair_open);
  assign matched = in_frame & at_target & (head.tlast == s0_eol);

  // A pair outside a frame counts as a cycle without a pair.
  assign pop = behind | (in_frame & at_target);

  // REALIGNMENT
  logic        beats_moved;
  logic        s1_taken;
  logic        clean_count;                 // the beat count started at a reset or at a line end served
  logic        before_ok;                   // the last tuser beat followed whole lines of it
  logic [10:0] lines_before;
  logic        tuser_lost;
  logic stray_served;

  assign beats_moved = pop | (beat_next.line != 11'd0) | (beat_next.col != 10'd0);
  assign s1_taken = s1_valid & ~s1_virt;
  logic [10:0] height;

  assign height = (target.line == LINE_MAX) ? LINE_MAX : target.line + 11'd1;
  // A tuser beat that leaves at this edge is judged with the values that its pop stores. The pop
  // only selects the result, to keep it off the comparisons.
  logic        tuser_pop;
  logic        lost_now;
  logic        lost_before;

  assign tuser_pop = pop & head.tuser;
  assign lost_now = clean_count & (beat_next.col == 10'd0) & (head_pos.frame == target.frame)
                    & (beat_next.line == height);
  assign lost_before = before_ok & (beat_next.frame == target.frame) & (lines_before == height);
  assign tuser_lost = tuser_pop ? lost_now : lost_before;
  logic stray_wait;                          // a reference frame waited at every stray pair
  logic stray_waiting;

  assign stray_waiting = stray_wait & at_target & head.tuser;
  assign stray_served = s0_valid & s0_eof & ~in_frame & stray_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_next <= '0;
      pair_next <= '0;
      pair_open <= 1'b0;
      skip_next <= 1'b0;
      clean_count <= 1'b1;
      before_ok <= 1'b0;
      lines_before <= 11'd0;
      stray_wait <= 1'b0;
    end else begin
      if (pop) begin
        beat_next <= advance(head_pos, head.tlast);
      end

      if (tuser_pop) begin
        lines_before <= beat_next.line;
        before_ok <= clean_count & (beat_next.col == 10'd0);
        clean_count <= 1'b0;
        skip_next <= 1'b0;
      end

      // A frame without a tuser beat of its own would leave the beat count a frame behind for
      // good. Its eof brings the count level with the pairs when beats came in since the last
      // eof, or when the raster did not take the pair before it, and one frame behind them
      // otherwise, so that a late reference frame is discarded. Line and column are not read
      // after an eof, so they are cleared to count the beats that come in until the next one.
      // When exactly this frame's height of beats without tuser came before its own tuser beat,
      // they were a reference frame that lost its tuser. The stream is then a frame ahead, so the
      // next tuser beat starts the frame after next until the next eof brings the count level.
      if (in_frame & s0_eof) begin
        beat_next.line <= 11'd0;
        beat_next.col <= 10'd0;
        beat_next.frame <= (beats_moved | ~s1_taken | skip_next) ? target.frame : target.frame - 2'd1;
        clean_count <= matched & s0_eol;
        before_ok <= 1'b0;
        skip_next <= tuser_lost;
      end

      if (in_frame) begin
        pair_next <= advance(target, s0_eol);
        pair_open <= ~s0_eof;
      end

      // The eof of a frame without sof, while a reference frame has waited for it from its first
      // pair, counts that frame. Strays right after a reset belong to the frame that it cut.
      if (in_frame) begin
        stray_wait <= 1'b1;
      end else if (s0_valid) begin
        stray_wait <= stray_waiting;
      end

      if (stray_served) begin
        pair_next.frame <= pair_next.frame + 2'd1;
      end
    end
  end

  // SUBSTITUTION AND DIFFERENCES
  // A filler written back in the frame before comes back with data and state 0, and is used as a
  // missing reference without the flag.
  logic        filler;
  logic        use_ref;
  logic [39:0] diff;

  assign filler = ({head.state, head.pair} == 56'd0);
  assign use_ref = matched & enable_s1 & ~filler;

  for (genvar comp = 0; comp < 4; comp++) begin : g_diff
    logic [9:0]  cur;
    logic [9:0]  beat;
    logic [10:0] up;
    logic [9:0]  down;

    assign cur = s0_data[10*comp +: 10];
    assign beat = head.pair[10*comp +: 10];
    assign up = {1'b0, cur} - {1'b0, beat};
    assign down = beat - cur;
    assign diff[10*comp +: 10] = up[10] ? down : up[9:0];
  end

  logic stage_gclk;

  tnr_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (s0_valid),
    .test_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_cur <= '0;
      s1_ref <= '0;
      s1_state <= '0;
      s1_diff <= '0;
      s1_ref_ok <= 1'b0;
    end else begin
      s1_cur <= s0_data;
      s1_ref <= use_ref ? head.pair : s0_data;
      s1_state <= use_ref ? head.state : 16'd0;
      s1_diff <= use_ref ? diff : 40'd0;
      s1_ref_ok <= matched;
    end
  end

endmodule
