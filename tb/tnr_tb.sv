// Self-checking top-level testbench of tnr_top.
module tnr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND CONSTANTS
  localparam int STIM_DEPTH = 1 << 17;
  localparam int PAIR_DEPTH = 1 << 16;
  localparam int BEAT_DEPTH = 1 << 16;
  localparam int OP_DEPTH = 1 << 12;
  localparam int LATENCY = 14;
  localparam int SHOWN = 10;             // mismatches printed in full
  localparam int APB_TIMEOUT = 256;      // apb_pclk cycles without apb_pready
  localparam int TAIL_EDGES = 200;       // edges watched after the last expected output
  localparam int TRACKED = 16;           // table words followed by the reset tests

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MOTION = 12'h008;
  localparam logic [11:0] BLEND = 12'h00C;
  localparam logic [11:0] INFO = 12'h010;
  localparam logic [11:0] LUMA = 12'h400;
  localparam logic [11:0] CHROMA = 12'h800;
  localparam logic [31:0] MOTION_RESET = 32'h0000_0010;
  localparam logic [31:0] BLEND_RESET = 32'h0000_CF20;

  // Written-back state of a pair that passes with motion 0 from a count of 0
  // under the reset parameters: count 1 and confidence 8 on both pixels.
  localparam logic [15:0] PASS_STATE = 16'h8181;
  localparam logic [47:0] IDLE_LINE = 48'h2000_0000_0000;

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "raster";
  real clk_period = 13.333;
  real apb_period = 20.0;
  real apb_phase = 3.1;
  int unsigned rng_state = 32'h2545_f491;
  int core_min_cycles = 6;
  int apb_min_cycles = 4;
  int segments = 0;
  bit clocks_on = 1'b0;
  bit run_started = 1'b0;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_in_eof = 1'b0;
  logic [39:0] pix_in_data = '0;
  logic [63:0] ref_tdata = '0;
  logic        ref_tvalid = 1'b0;
  logic        ref_tlast = 1'b0;
  logic        ref_tuser = 1'b0;
  logic        ref_tready;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_eof;
  logic [39:0] pix_out_data;
  logic [63:0] wb_tdata;
  logic        wb_tvalid;
  logic        wb_tlast;
  logic        wb_tuser;
  logic        wb_tready = 1'b1;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tnr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eof    (pix_in_eof),
    .pix_in_data   (pix_in_data),
    .ref_tdata     (ref_tdata),
    .ref_tvalid    (ref_tvalid),
    .ref_tlast     (ref_tlast),
    .ref_tuser     (ref_tuser),
    .ref_tready    (ref_tready),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof),
    .pix_out_data  (pix_out_data),
    .wb_tdata      (wb_tdata),
    .wb_tvalid     (wb_tvalid),
    .wb_tlast      (wb_tlast),
    .wb_tuser      (wb_tuser),
    .wb_tready     (wb_tready),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(apb_phase);
    forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
  end

  // RANDOM NUMBERS
  // An own generator keeps every run repeatable, whatever seed the simulator is given.
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [39:0] random_pair();
    logic [31:0] low;
    logic [31:0] high;
    low = random32();
    high = random32();
    return {high[7:0], low};
  endfunction

  // MISMATCHES AND VERDICT
  int mismatches = 0;
  int lat_min = 1 << 30;
  int lat_max = -1;
  int lat_count = 0;
  longint line_cycles = 0;
  longint line_pair_count = 0;
  int longest_line = 0;

  bit finished = 1'b0;

  function automatic void mismatch(input string text);
    if (finished)
      return;
    mismatches++;
    if (mismatches <= SHOWN)
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  // The verdict is printed once; the calling process then stops, since the
  // simulator ends only after the current time step.
  task automatic finish_bench();
    if (finished)
      forever @(posedge clk);
    if (lat_count > 0)
      $display("FIGURE latency_extra_cycles %0d", lat_max);
    if (test_name == "workload") begin
      if (line_cycles > 0)
        $display("FIGURE pixels_per_cycle %0.2f", 2.0 * real'(line_pair_count) / real'(line_cycles));
      else
        $display("FIGURE pixels_per_cycle 0.00");
      $display("FIGURE line_pixels %0d", 2 * longest_line);
    end
    if (mismatches > SHOWN)
      $display("%0d mismatches, the first %0d shown", mismatches, SHOWN);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
    forever @(posedge clk);
  endtask

  task automatic fatal(input string text);
    mismatch(text);
    finish_bench();
  endtask

  // WATCHDOG
  real watchdog_limit = 2.0e6;

  task automatic arm_watchdog(input int edges);
    if ($realtime + real'(edges) * clk_period > watchdog_limit)
      watchdog_limit = $realtime + real'(edges) * clk_period;
  endtask

  // STIMULUS AND EXPECTED STREAMS
  logic [47:0]  stim_mem [STIM_DEPTH];
  logic [65:0]  ref_mem [BEAT_DEPTH];
  logic [111:0] pix_mem [PAIR_DEPTH];
  logic [65:0]  wb_mem [BEAT_DEPTH];
  logic [95:0]  op_mem [OP_DEPTH];
  int n_cycles = 0;
  int n_ref = 0;
  int n_pix = 0;
  int n_wb = 0;
  int n_ops = 0;
  int k_case = LATENCY;

  // PLAYER STATE
  int  next_edge = 0;                    // index of the next rising clk edge
  bit  stim_on = 1'b0;
  int  stim_base = 0;
  int  pix_base = 0;
  bit  checks_armed = 1'b0;
  bit  pix_check = 1'b0;
  bit  wb_check = 1'b0;
  bit  quiet = 1'b0;                     // no output may appear
  int  pix_ptr = 0;
  int  wb_ptr = 0;
  int  ref_ptr = 0;
  bit  pix_late_reported = 1'b0;
  bit  ref_valid_q = 1'b0;
  bit  ref_ready_q = 1'b0;
  bit  wb_held = 1'b0;
  logic [65:0] wb_held_beat = '0;
  bit  line_open = 1'b0;
  int  line_first = 0;
  int  line_last = 0;
  int  line_pairs = 0;

  // core reset
  int  core_reset_request = 0;
  int  core_reset_left = 0;
  int  core_low_cycles = 0;
  bit  core_in_reset = 1'b0;             // rst_n low in the cycle just ended
  int  core_release_edge = -100;         // E1 of the last reset of the minimum length or longer
  int  core_release_count = 0;
  real core_fall_time = -1.0e9;          // when rst_n last fell

  // PER-EDGE CHECKS
  task automatic check_reset_outputs(input int e);
    if (core_in_reset && (pix_out_valid || wb_tvalid || ref_tready))
      mismatch($sformatf("edge %0d: pix_out_valid %0b, wb_tvalid %0b, ref_tready %0b during core reset",
                         e, pix_out_valid, wb_tvalid, ref_tready));
    if (e >= core_release_edge && e <= core_release_edge + 2 && ref_tready)
      mismatch($sformatf("edge %0d: ref_tready 1 at E%0d of the reset release", e, e - core_release_edge + 1));
    if (e == core_release_edge + 3 && !ref_tready)
      mismatch($sformatf("edge %0d: ref_tready still 0 after E3 with an empty FIFO", e));
  endtask

  task automatic close_line();
    if (pix_check) begin
      line_cycles += line_last - line_first + 1;
      line_pair_count += line_pairs;
      if (line_pairs > longest_line)
        longest_line = line_pairs;
    end
    line_open = 1'b0;
  endtask

  task automatic check_pixel(input int e);
    int m;
    int seen;
    int below;
    logic [111:0] expected;
    logic [42:0] got;
    m = e - pix_base;
    if (pix_out_valid && quiet)
      mismatch($sformatf("edge %0d: output pair %010h while no input could produce one", m, pix_out_data));
    if (pix_out_valid) begin
      if (!line_open) begin
        line_open = 1'b1;
        line_first = m;
        line_pairs = 0;
      end
      line_pairs++;
      line_last = m;
      if (pix_check) begin
        if (pix_ptr >= n_pix) begin
          mismatch($sformatf("edge %0d: output pair %0h beyond the %0d expected", m, pix_out_data, n_pix));
        end else begin
          expected = pix_mem[pix_ptr];
          seen = int'(expected[31:0]);
          below = int'(expected[63:32]);
          got = {pix_out_data, pix_out_eof, pix_out_eol, pix_out_sof};
          if (m != seen)
            mismatch($sformatf("output pair %0d seen at edge %0d, expected at edge %0d", pix_ptr, m, seen));
          if (got != {expected[111:72], expected[66:64]})
            mismatch($sformatf("output pair %0d at edge %0d: data %010h sof/eol/eof %0b%0b%0b, expected %010h %0b%0b%0b",
                               pix_ptr, m, pix_out_data, pix_out_sof, pix_out_eol, pix_out_eof,
                               expected[111:72], expected[64], expected[65], expected[66]));
          if (m - below != k_case)
            mismatch($sformatf("output pair %0d at edge %0d: latency %0d beyond the row below, expected %0d",
                               pix_ptr, m, m - below, k_case));
          if (m - below < lat_min)
            lat_min = m - below;
          if (m - below > lat_max)
            lat_max = m - below;
          lat_count++;
          pix_ptr++;
          pix_late_reported = 1'b0;
        end
      end
      if (pix_out_eol)
        close_line();
    end else begin
      if (pix_out_sof || pix_out_eol || pix_out_eof || pix_out_data != '0)
        mismatch($sformatf("edge %0d: pix_out data %010h or markers not 0 while pix_out_valid is 0", m, pix_out_data));
      if (pix_check && pix_ptr < n_pix && !pix_late_reported && m > int'(pix_mem[pix_ptr][31:0])) begin
        mismatch($sformatf("output pair %0d due at edge %0d not seen", pix_ptr, int'(pix_mem[pix_ptr][31:0])));
        pix_late_reported = 1'b1;
      end
      if (line_open && m - line_last > 64)
        close_line();
    end
  endtask

  task automatic check_writeback(input int e, input bit ready);
    logic [65:0] beat;
    beat = {wb_tdata, wb_tlast, wb_tuser};
    if (!wb_tvalid && beat != '0)
      mismatch($sformatf("edge %0d: wb_tdata %016h or markers not 0 while wb_tvalid is 0", e - pix_base, wb_tdata));
    if (wb_tvalid && quiet)
      mismatch($sformatf("edge %0d: write-back beat %016h while none is due", e - pix_base, wb_tdata));
    if (wb_held && !core_in_reset) begin
      if (!wb_tvalid)
        mismatch($sformatf("edge %0d: wb_tvalid dropped before its handshake", e - pix_base));
      else if (beat != wb_held_beat)
        mismatch($sformatf("edge %0d: write-back beat changed before its handshake", e - pix_base));
    end
    if (wb_tvalid && ready && wb_check) begin
      if (wb_ptr >= n_wb) begin
        mismatch($sformatf("edge %0d: write-back beat %016h beyond the %0d expected", e - pix_base, wb_tdata, n_wb));
      end else begin
        if (beat != wb_mem[wb_ptr])
          mismatch($sformatf("write-back beat %0d at edge %0d: %016h user %0b last %0b, expected %016h user %0b last %0b",
                             wb_ptr, e - pix_base, wb_tdata, wb_tuser, wb_tlast,
                             wb_mem[wb_ptr][65:2], wb_mem[wb_ptr][0], wb_mem[wb_ptr][1]));
        wb_ptr++;
      end
    end
    wb_held = wb_tvalid && !ready;
    wb_held_beat = beat;
  endtask

  // PLAYER
  // Every input for edge e is driven on the falling edge before it, and every
  // output sampled there is recorded as seen at edge e.
  always @(negedge clk) begin : player
    logic [47:0] line;
    bit in_stim;
    bit ref_valid;
    bit reset_now;
    int e;
    e = next_edge;
    in_stim = stim_on && e >= stim_base && e - stim_base < n_cycles;
    line = in_stim ? stim_mem[e - stim_base] : IDLE_LINE;

    // outputs seen at edge e
    if (checks_armed) begin
      check_reset_outputs(e);
      check_pixel(e);
    end

    // pixel input
    pix_in_valid <= line[0];
    pix_in_sof <= line[1];
    pix_in_eol <= line[2];
    pix_in_eof <= line[3];
    pix_in_data <= line[43:4];
    wb_tready <= line[45];

    // reference source
    if (ref_valid_q && ref_ready_q)
      ref_ptr++;
    ref_valid = ref_ptr < n_ref && ((in_stim && line[44]) || (ref_valid_q && !ref_ready_q));
    ref_tvalid <= ref_valid;
    ref_tdata <= ref_valid ? ref_mem[ref_ptr][65:2] : '0;
    ref_tlast <= ref_valid ? ref_mem[ref_ptr][1] : 1'b0;
    ref_tuser <= ref_valid ? ref_mem[ref_ptr][0] : 1'b0;
    ref_valid_q = ref_valid;
    ref_ready_q = ref_tready;

    // write-back handshake at edge e
    if (checks_armed)
      check_writeback(e, line[45]);

    // core reset
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    reset_now = (in_stim && line[46]) || core_reset_left > 0;
    if (core_reset_left > 0)
      core_reset_left--;
    if (reset_now) begin
      core_low_cycles++;
    end else begin
      if (core_in_reset) begin
        if (core_low_cycles >= 4)
          core_release_edge = e;
        core_release_count++;
      end
      core_low_cycles = 0;
    end
    if (reset_now && !core_in_reset)
      core_fall_time = $realtime;
    rst_n <= !reset_now;
    core_in_reset = reset_now;
    next_edge = e + 1;
  end

  // SEGMENTS
  task automatic wait_edge(input int edge_index);
    while (next_edge < edge_index)
      @(posedge clk);
  endtask

  task automatic play_segment(input bit check, input int start_edge);
    stim_base = start_edge >= 0 ? start_edge : next_edge;
    pix_base = stim_base;
    pix_ptr = 0;
    wb_ptr = 0;
    ref_ptr = 0;
    ref_valid_q = 1'b0;
    pix_late_reported = 1'b0;
    pix_check = check;
    wb_check = check;
    quiet = 1'b0;
    stim_on = 1'b1;
  endtask

  // New expectations replace the old ones, so the checks of the last
  // segment stop first.
  function automatic void end_checks();
    pix_check = 1'b0;
    wb_check = 1'b0;
  endfunction

  // Must be called right after a rising clk edge.
  task automatic stop_segment();
    stim_on = 1'b0;
    n_ref = 0;
  endtask

  task automatic wait_segment();
    int last;
    int limit;
    last = n_cycles;
    if (n_pix > 0 && int'(pix_mem[n_pix - 1][31:0]) + 1 > last)
      last = int'(pix_mem[n_pix - 1][31:0]) + 1;
    limit = stim_base + last + n_wb + 2000;
    arm_watchdog(limit - next_edge + 4 * TAIL_EDGES);
    while (!(next_edge >= stim_base + n_cycles && (!pix_check || pix_ptr >= n_pix) && (!wb_check || wb_ptr >= n_wb))
           && next_edge < limit)
      @(posedge clk);
    if (pix_check && pix_ptr < n_pix)
      mismatch($sformatf("%0d of %0d output pairs seen by edge %0d", pix_ptr, n_pix, next_edge - pix_base));
    if (wb_check && wb_ptr < n_wb)
      mismatch($sformatf("%0d of %0d write-back beats seen by edge %0d", wb_ptr, n_wb, next_edge - pix_base));
    repeat (TAIL_EDGES) @(posedge clk);
    stop_segment();
    quiet = pix_check && wb_check;
  endtask

  // CASE FILES
  function automatic int count_words(input string path);
    int fd;
    int count;
    int first;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(text, fd) > 0) begin
      first = 0;
      while (first < text.len() && (text[first] == " " || text[first] == "\t" || text[first] == "\n" || text[first] == "\r"))
        first++;
      if (first < text.len() && !(text[first] == "/" && first + 1 < text.len() && text[first + 1] == "/"))
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic check_file(input string path, input int expected, input int depth);
    int words;
    words = count_words(path);
    if (words < 0)
      fatal($sformatf("cannot read %s", path));
    if (words != expected)
      fatal($sformatf("%s holds %0d words, count.memh gives %0d", path, words, expected));
    if (expected > depth)
      fatal($sformatf("%s holds %0d words, more than the bench takes (%0d)", path, expected, depth));
  endtask

  task automatic load_case(input string name);
    string dir;
    logic [31:0] counts [6];
    dir = {"tests/cases/", name, "/"};
    end_checks();
    check_file({dir, "count.memh"}, 6, 6);
    $readmemh({dir, "count.memh"}, counts);
    n_cycles = int'(counts[0]);
    n_ref = int'(counts[1]);
    n_pix = int'(counts[2]);
    n_wb = int'(counts[3]);
    n_ops = int'(counts[4]);
    k_case = int'(counts[5]);
    if (k_case != LATENCY)
      mismatch($sformatf("case %s gives K = %0d, the specification's is %0d", name, k_case, LATENCY));
    check_file({dir, "stim.memh"}, n_cycles, STIM_DEPTH);
    check_file({dir, "ref.memh"}, n_ref, BEAT_DEPTH);
    check_file({dir, "pix_out.memh"}, n_pix, PAIR_DEPTH);
    check_file({dir, "wb.memh"}, n_wb, BEAT_DEPTH);
    check_file({dir, "apb.memh"}, n_ops, OP_DEPTH);
    if (n_cycles > 0)
      $readmemh({dir, "stim.memh"}, stim_mem, 0, n_cycles - 1);
    if (n_ref > 0)
      $readmemh({dir, "ref.memh"}, ref_mem, 0, n_ref - 1);
    if (n_pix > 0)
      $readmemh({dir, "pix_out.memh"}, pix_mem, 0, n_pix - 1);
    if (n_wb > 0)
      $readmemh({dir, "wb.memh"}, wb_mem, 0, n_wb - 1);
    if (n_ops > 0)
      $readmemh({dir, "apb.memh"}, op_mem, 0, n_ops - 1);
    $display("case %s: %0d edges, %0d reference beats, %0d output pairs, %0d write-back beats, %0d APB operations",
             name, n_cycles, n_ref, n_pix, n_wb, n_ops);
  endtask

  // APB MASTER
  int op_cycles = 0;                     // apb_pclk cycles from the setup phase to apb_pready
  int op_start_edge = 0;                 // clk edge index at the setup phase
  int op_end_edge = 0;                   // clk edge index at apb_pready
  real op_start_time = 0.0;
  real op_end_time = 0.0;

  // Drives apb_presetn low at this falling edge for the minimum length.
  task automatic apb_reset_now(input int cycles);
    apb_presetn <= 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (cycles) begin
      @(negedge apb_pclk);
      if (apb_pready)
        mismatch("apb_pready high during APB reset");
    end
    apb_presetn <= 1'b1;
  endtask

  // One APB3 transfer. With reset_at >= 0 the APB reset falls that many
  // apb_pclk falling edges after the setup phase is driven, or at the idle
  // edge after completion if the transfer is done by then; the task then
  // returns on the falling edge that releases the reset.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit cut,
                              input int reset_at, input bit back_to_back);
    int k;
    rdata = '0;
    error = 1'b0;
    cut = 1'b0;
    @(negedge apb_pclk);
    op_start_edge = next_edge;
    op_start_time = $realtime;
    if (reset_at == 0) begin
      apb_reset_now(apb_min_cycles);
      cut = 1'b1;
      return;
    end

    // setup phase
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;

    // access phase
    @(negedge apb_pclk);
    k = 1;
    if (reset_at == k) begin
      apb_reset_now(apb_min_cycles);
      cut = 1'b1;
      return;
    end
    apb_penable <= 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
      k++;
      if (reset_at == k) begin
        apb_reset_now(apb_min_cycles);
        cut = 1'b1;
        return;
      end
      if (k > APB_TIMEOUT)
        fatal($sformatf("APB %s of 0x%03h not answered in %0d cycles", write ? "write" : "read", addr, APB_TIMEOUT));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    op_cycles = k;
    op_end_edge = next_edge;
    op_end_time = $realtime;
    if (error && !write && rdata != '0)
      mismatch($sformatf("APB read of 0x%03h ended with pslverr and read data %08h, not 0", addr, rdata));

    // completion
    if (back_to_back && reset_at < 0) begin
      @(posedge apb_pclk);
      return;
    end
    @(negedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready)
      mismatch($sformatf("apb_pready high for more than one cycle after the transfer to 0x%03h", addr));
    if (reset_at > k)
      apb_reset_now(apb_min_cycles);
  endtask

  // One process serves every transfer, so that the transfer task is built once.
  event        apb_request;
  event        apb_served_event;
  int          apb_posted = 0;
  int          apb_served = 0;
  bit          apb_req_write = 1'b0;
  logic [11:0] apb_req_addr = '0;
  logic [31:0] apb_req_wdata = '0;
  int          apb_req_reset_at = -1;
  bit          apb_req_back_to_back = 1'b0;
  logic [31:0] apb_rsp_rdata = '0;
  bit          apb_rsp_error = 1'b0;
  bit          apb_rsp_cut = 1'b0;

  initial begin : apb_server
    forever begin
      if (apb_posted == apb_served)
        @(apb_request);
      apb_transfer(apb_req_write, apb_req_addr, apb_req_wdata, apb_rsp_rdata, apb_rsp_error, apb_rsp_cut,
                   apb_req_reset_at, apb_req_back_to_back);
      apb_served++;
      ->apb_served_event;
    end
  end

  task automatic apb_op(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit cut,
                        input int reset_at = -1, input bit back_to_back = 1'b0);
    if (apb_posted != apb_served)
      fatal("two APB transfers requested at once");
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_reset_at = reset_at;
    apb_req_back_to_back = back_to_back;
    apb_posted++;
    ->apb_request;
    @(apb_served_event);
    rdata = apb_rsp_rdata;
    error = apb_rsp_error;
    cut = apb_rsp_cut;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit cut;
    apb_op(1'b1, addr, data, rdata, error, cut);
    judge_write(addr, data, error, expect_error);
  endtask

  function automatic void judge_write(input logic [11:0] addr, input logic [31:0] data, input bit error,
                                      input bit expect_error);
    if (error != expect_error)
      mismatch($sformatf("APB write of %08h to 0x%03h: pslverr %0b, expected %0b", data, addr, error, expect_error));
  endfunction

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    bit cut;
    apb_op(1'b0, addr, '0, data, error, cut);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] data;
    bit error;
    apb_read(addr, data, error);
    judge_read(addr, data, error, expected, expect_error);
  endtask

  function automatic void judge_read(input logic [11:0] addr, input logic [31:0] data, input bit error,
                                     input logic [31:0] expected, input bit expect_error);
    if (error != expect_error)
      mismatch($sformatf("APB read of 0x%03h: pslverr %0b, expected %0b", addr, error, expect_error));
    else if (!error && data != expected)
      mismatch($sformatf("APB read of 0x%03h: %08h, expected %08h", addr, data, expected));
  endfunction

  // REGISTER MODEL
  // Each followed address holds a value, or one of two values after a
  // transfer that a reset cut.
  logic [31:0] model_value [int];
  logic [31:0] model_other [int];
  logic [31:0] model_mask [int];
  bit          model_either [int];

  function automatic void model_set(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    model_value[int'(addr)] = value & mask;
    model_mask[int'(addr)] = mask;
    model_either[int'(addr)] = 1'b0;
  endfunction

  function automatic void model_maybe(input logic [11:0] addr, input logic [31:0] value);
    if (!model_value.exists(int'(addr)))
      return;
    model_other[int'(addr)] = value & model_mask[int'(addr)];
    model_either[int'(addr)] = 1'b1;
  endfunction

  function automatic void model_core_reset();
    model_set(CTRL, '0, 32'h1);
    model_set(MOTION, MOTION_RESET, 32'hff);
    model_set(BLEND, BLEND_RESET, 32'hffff);
  endfunction

  task automatic model_check(input logic [11:0] addr, input string when);
    logic [31:0] data;
    bit error;
    apb_read(addr, data, error);
    judge_model(addr, data, error, when);
  endtask

  function automatic void judge_model(input logic [11:0] addr, input logic [31:0] data, input bit error,
                                      input string when);
    logic [31:0] mask;
    int key;
    key = int'(addr);
    mask = model_mask[key];
    if (error) begin
      mismatch($sformatf("%s: read of 0x%03h ended with pslverr", when, addr));
    end else if (model_either[key]) begin
      if ((data & mask) != model_value[key] && (data & mask) != model_other[key])
        mismatch($sformatf("%s: 0x%03h reads %08h, neither the old %08h nor the new %08h",
                           when, addr, data, model_value[key], model_other[key]));
      model_value[key] = data & mask;
      model_either[key] = 1'b0;
    end else if ((data & mask) != model_value[key]) begin
      mismatch($sformatf("%s: 0x%03h reads %08h, expected %08h", when, addr, data & mask, model_value[key]));
    end
  endfunction

  task automatic model_check_all(input string when);
    foreach (model_value[key])
      model_check(12'(key), when);
  endtask

  // The bridge sees a core reset through two apb_pclk edges and ends a
  // waiting transfer at the next one, so no transfer outlives the fall of
  // rst_n, or its own start if later, by more than five cycles.
  function automatic void judge_abort(input string when);
    real from;
    if (core_fall_time > op_end_time || core_fall_time < op_start_time - apb_period)
      return;
    from = core_fall_time > op_start_time ? core_fall_time : op_start_time;
    if (op_end_time - from > 5.0 * apb_period)
      mismatch($sformatf("%s: the transfer ended %0.1f ns after the core reset fell", when, op_end_time - from));
  endfunction

  function automatic logic [11:0] table_addr(input int index);
    return index < TRACKED ? LUMA + 12'(4 * index) : CHROMA + 12'(4 * (index - TRACKED));
  endfunction

  // RESETS
  task automatic wait_core_idle();
    while (core_reset_request != 0 || core_reset_left != 0 || rst_n != 1'b1)
      @(posedge clk);
    repeat (10) @(posedge clk);
    repeat (4) @(posedge apb_pclk);
  endtask

  // Both resets stay high for a few cycles first, so that the reset
  // synchronizers rise and every asynchronous clear sees a falling edge, also
  // from a zero start state.
  task automatic initial_reset();
    repeat (4) @(posedge clk);
    core_reset_request = 16;
    fork
      begin
        @(negedge apb_pclk);
        apb_reset_now(10);
      end
      begin
        while (core_low_cycles < 2)
          @(posedge clk);
        checks_armed = 1'b1;
        quiet = 1'b1;
      end
    join
    wait_core_idle();
    repeat (8) @(posedge apb_pclk);
  endtask

  // DIRECTED TRAFFIC
  // Frames whose reference is the current pair with state 0, or missing, pass
  // exactly under any table: motion 0, gain 1, and the written-back state
  // restarts from a count of 0.
  int line_start [4096];
  logic [39:0] frame_data [PAIR_DEPTH];
  int last_pair_line = -1;

  function automatic logic [47:0] stim_word(input bit valid, input bit sof, input bit eol, input bit eof,
                                            input logic [39:0] data, input bit ref_en, input bit ready);
    return {2'b00, ready, ref_en, data, eof, eol, sof, valid};
  endfunction

  function automatic void gen_clear();
    end_checks();
    n_cycles = 0;
    n_ref = 0;
    n_pix = 0;
    n_wb = 0;
    n_ops = 0;
    k_case = LATENCY;
    last_pair_line = -1;
  endfunction

  function automatic void gen_idle_to(input int edge_index);
    while (n_cycles < edge_index) begin
      stim_mem[n_cycles] = stim_word(1'b0, 1'b0, 1'b0, 1'b0, '0, 1'b1, 1'b1);
      n_cycles++;
    end
  endfunction

  function automatic void gen_stray(input int count);
    repeat (count) begin
      stim_mem[n_cycles] = stim_word(1'b1, 1'b0, 1'b0, 1'b0, random_pair(), 1'b1, 1'b1);
      n_cycles++;
    end
  endfunction

  // A frame with its reference beats and its expected output. Without
  // ref_on the DMA holds its beats back from the end of the previous frame to
  // the end of this one, so the stream stays aligned from the next frame on.
  // With stall, wb_tready is 0 from the first line to the end of the
  // blanking, so four beats fill the FIFO and the rest become fillers.
  function automatic int gen_frame(input int width, input int height, input int period_min, input int period_max,
                                   input bit ref_on, input bit stall);
    int first;
    int t_last;
    int below;
    int out_index;
    bit sof;
    bit eol;
    bit eof;
    logic [39:0] pair;
    first = n_cycles;
    if (!ref_on)
      for (int i = last_pair_line + 1; i < n_cycles; i++)
        stim_mem[i][44] = 1'b0;

    // lines
    for (int r = 0; r < height; r++) begin
      line_start[r] = n_cycles;
      for (int c = 0; c < width; c++) begin
        pair = random_pair();
        sof = r == 0 && c == 0;
        eol = c == width - 1;
        eof = eol && r == height - 1;
        frame_data[r * width + c] = pair;
        stim_mem[n_cycles] = stim_word(1'b1, sof, eol, eof, pair, ref_on, !stall);
        n_cycles++;
        ref_mem[n_ref] = {24'h000000, pair, eol, sof};
        n_ref++;
      end
      last_pair_line = n_cycles - 1;
      if (r < height - 1)
        repeat (random_range(period_min, period_max) - width) begin
          stim_mem[n_cycles] = stim_word(1'b0, 1'b0, 1'b0, 1'b0, '0, ref_on, !stall);
          n_cycles++;
        end
    end

    // vertical blanking
    t_last = line_start[height - 1] - line_start[height - 2];
    repeat (t_last + 24) begin
      stim_mem[n_cycles] = stim_word(1'b0, 1'b0, 1'b0, 1'b0, '0, 1'b1, !stall);
      n_cycles++;
    end

    // expected output: row r-1 follows row r, the last row the virtual row
    out_index = 0;
    for (int r = 1; r <= height; r++)
      for (int c = 0; c < width; c++) begin
        below = r < height ? line_start[r] + c : line_start[height - 1] + t_last + c;
        sof = r == 1 && c == 0;
        eol = c == width - 1;
        eof = eol && r == height;
        pair = frame_data[(r - 1) * width + c];
        pix_mem[n_pix] = {pair, 5'b00000, eof, eol, sof, 32'(below), 32'(below + LATENCY)};
        n_pix++;
        if (!stall || out_index < 4)
          wb_mem[n_wb] = {8'h00, PASS_STATE, pair, eol, sof};
        else
          wb_mem[n_wb] = {64'h0, eol, sof};
        n_wb++;
        out_index++;
      end
    return first;
  endfunction

  // Frames, raster errors and handshakes at random, for a start state that
  // nothing checks: partial frames, full FIFOs, pending fillers, set flags.
  function automatic void gen_random(input int length);
    int width;
    int first;
    int pick;
    while (n_cycles < length) begin
      pick = random_range(0, 9);
      width = random_range(8, 24);
      if (pick < 6) begin
        void'(gen_frame(width, random_range(2, 4), width + 9, width + 20, random_range(0, 1) == 1, 1'b0));
      end else if (pick < 8) begin
        gen_stray(random_range(1, 5));
        gen_idle_to(n_cycles + random_range(10, 40));
      end else begin
        first = gen_frame(width, random_range(2, 4), width + 9, width + 12, 1'b1, 1'b0);
        pick = first + random_range(0, 2 * width);
        stim_mem[pick][2] = ~stim_mem[pick][2];
      end
    end
    for (int i = 0; i < n_cycles; i++) begin
      stim_mem[i][45] = random_range(0, 3) == 0;
      if (random_range(0, 3) == 0)
        stim_mem[i][44] = ~stim_mem[i][44];
    end
    for (int i = 0; i < n_ref; i++)
      if (random_range(0, 15) == 0)
        ref_mem[i][1:0] = 2'(random_range(0, 3));
  endfunction

  // MODEL CASES
  task automatic run_ops(input bit setup);
    logic [95:0] op;
    logic [31:0] rdata;
    bit error;
    bit cut;
    for (int i = 0; i < n_ops; i++) begin
      op = op_mem[i];
      if (op[79] == setup) begin
        if (!setup)
          wait_edge(pix_base + int'(op[31:0]) + 1);
        apb_op(op[32], op[44:33], op[76:45], rdata, error, cut);
        if (error != op[77])
          mismatch($sformatf("APB operation %0d (%s of 0x%03h): pslverr %0b, expected %0b",
                             i, op[32] ? "write" : "read", op[44:33], error, op[77]));
        else if (!op[32] && op[78] && rdata != op[76:45])
          mismatch($sformatf("APB operation %0d (read of 0x%03h): %08h, expected %08h",
                             i, op[44:33], rdata, op[76:45]));
      end
    end
  endtask

  task automatic play_case(input string name);
    load_case(name);
    arm_watchdog(n_ops * 40 + 1000);
    run_ops(1'b1);
    @(posedge clk);
    play_segment(1'b1, -1);
    fork
      run_ops(1'b0);
      wait_segment();
    join
  endtask

  // TRANSFER TIMING
  int write_cycles = 8;                  // apb_pclk cycles of a write
  int write_edges = 12;                  // clk edges of a write
  int read_cycles = 8;
  int read_edges = 12;

  task automatic measure_transfers();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit cut;
    value = random32();
    apb_op(1'b1, table_addr(0), value, rdata, error, cut);
    write_cycles = op_cycles;
    write_edges = op_end_edge - op_start_edge;
    model_set(table_addr(0), value);
    apb_op(1'b0, table_addr(0), '0, rdata, error, cut);
    read_cycles = op_cycles;
    read_edges = op_end_edge - op_start_edge;
    if (error || rdata != value)
      mismatch($sformatf("table word 0 reads %08h with pslverr %0b, expected %08h", rdata, error, value));
    $display("a write takes %0d apb_pclk cycles (%0d clk edges), a read %0d (%0d)",
             write_cycles, write_edges, read_cycles, read_edges);
  endtask

  task automatic init_tracked_words();
    for (int i = 0; i < 2 * TRACKED; i++) begin
      model_set(table_addr(i), random32());
      apb_write(table_addr(i), model_value[int'(table_addr(i))]);
    end
  endtask

  // TEST: REGISTERS
  task automatic read_segments_of_cases();
    int expected;
    expected = 0;
    load_case("raster");
    for (int i = 0; i < n_ops; i++)
      if (op_mem[i][79] && op_mem[i][32] && op_mem[i][44:43] == 2'b01 && int'(op_mem[i][42:35]) + 1 > expected)
        expected = int'(op_mem[i][42:35]) + 1;
    if (expected != segments)
      mismatch($sformatf("INFO.SEGMENTS is %0d, the cases program %0d luma words", segments, expected));
  endtask

  task automatic poll_update(input int sof_rel, input int end_rel, input int zero_rel);
    logic [31:0] rdata;
    bit error;
    bit cut;
    bit wrote_zero;
    bit seen_pending;
    bit seen_done;
    int sof_edge;
    sof_edge = stim_base + sof_rel;
    wrote_zero = 1'b0;
    seen_pending = 1'b0;
    seen_done = 1'b0;
    while (next_edge < stim_base + end_rel) begin
      if (!wrote_zero && next_edge >= stim_base + zero_rel) begin
        apb_op(1'b1, CTRL, 32'h1, rdata, error, cut, -1, 1'b1);
        wrote_zero = 1'b1;
      end
      apb_op(1'b0, CTRL, '0, rdata, error, cut, -1, 1'b1);
      if (error) begin
        mismatch("CTRL read ended with pslverr");
      end else if (rdata == 32'h3) begin
        if (op_start_edge > sof_edge + 2)
          mismatch($sformatf("CTRL.UPDATE still pending in a read started %0d edges after the frame start",
                             op_start_edge - sof_edge));
        if (seen_done)
          mismatch("CTRL.UPDATE pending again after it cleared");
        seen_pending = 1'b1;
      end else if (rdata == 32'h1) begin
        if (op_end_edge < sof_edge)
          mismatch($sformatf("CTRL.UPDATE clear in a read ended %0d edges before the frame start",
                             sof_edge - op_end_edge));
        seen_done = 1'b1;
      end else begin
        mismatch($sformatf("CTRL reads %08h around the frame start", rdata));
      end
    end
    apb_expect(CTRL, 32'h1);
    if (!seen_pending || !seen_done)
      mismatch("CTRL.UPDATE not seen both pending and clear around the frame start");
  endtask

  task automatic wait_rel(input int edge_index);
    wait_edge(stim_base + edge_index);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [$];
    int sof_a;
    int sof_b;
    int sof_c;
    int sof_d;
    int sof_e;
    int sof_f;

    // reset values
    apb_expect(CTRL, '0);
    apb_expect(STATUS, '0);
    apb_expect(MOTION, MOTION_RESET);
    apb_expect(BLEND, BLEND_RESET);
    apb_read(INFO, data, error);
    if (error || data[31:16] != '0 || data[15:8] != 8'(LATENCY) || data[7:0] < 8'd32 || data[7:0] > 8'd96)
      mismatch($sformatf("INFO reads %08h with pslverr %0b", data, error));
    segments = int'(data[7:0]);
    $display("INFO gives SEGMENTS %0d and LATENCY %0d", segments, data[15:8]);
    read_segments_of_cases();
    gen_clear();

    // read-write bits and reserved bits
    apb_write(MOTION, '1);
    apb_expect(MOTION, 32'h0000_00ff);
    apb_write(MOTION, 32'ha5a5_a55a);
    apb_expect(MOTION, 32'h0000_005a);
    apb_write(BLEND, '1);
    apb_expect(BLEND, 32'h0000_ffff);
    apb_write(BLEND, 32'h1234_5678);
    apb_expect(BLEND, 32'h0000_5678);
    apb_write(CTRL, 32'hffff_fffd);
    apb_expect(CTRL, 32'h1);
    apb_write(CTRL, 32'h5555_5554);
    apb_expect(CTRL, '0);
    apb_write(STATUS, '1);
    apb_expect(STATUS, '0);
    apb_write(INFO, '1, 1'b1);
    apb_expect(INFO, data);
    model_set(CTRL, '0);
    model_set(STATUS, '0);
    model_set(INFO, data);
    model_set(MOTION, 32'h5a);
    model_set(BLEND, 32'h5678);

    // tables
    for (int i = 0; i < segments; i++) begin
      model_set(LUMA + 12'(4 * i), random32());
      apb_write(LUMA + 12'(4 * i), model_value[int'(LUMA) + 4 * i]);
      model_set(CHROMA + 12'(4 * i), random32());
      apb_write(CHROMA + 12'(4 * i), model_value[int'(CHROMA) + 4 * i]);
    end
    apb_write(LUMA, '1);
    model_set(LUMA, '1);
    apb_write(CHROMA + 12'(4 * (segments - 1)), '0);
    model_set(CHROMA + 12'(4 * (segments - 1)), '0);
    model_check_all("table read-back");

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h020, 12'h100, 12'h3fc, LUMA + 12'(4 * segments),
                 12'h7fc, CHROMA + 12'(4 * segments), 12'hbfc, 12'hc00, 12'hffc};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], random32(), 1'b1);
      apb_expect(unmapped[i], '0, 1'b1);
    end
    model_check_all("after writes to unmapped addresses");

    // byte offsets are ignored
    apb_write(MOTION | 12'h3, 32'h3c);
    model_set(MOTION, 32'h3c);
    apb_expect(MOTION | 12'h1, 32'h3c);
    apb_expect(LUMA | 12'h6, model_value[int'(LUMA) + 4]);

    // parameters back to their reset values for the pass-through frames
    apb_write(MOTION, MOTION_RESET);
    apb_write(BLEND, BLEND_RESET);
    model_set(MOTION, MOTION_RESET);
    model_set(BLEND, BLEND_RESET);

    // traffic for the flags and the update
    gen_clear();
    gen_idle_to(100);
    gen_stray(1);
    gen_idle_to(800);
    sof_a = gen_frame(16, 3, 30, 34, 1'b0, 1'b0);
    gen_idle_to(1500);
    sof_b = gen_frame(16, 3, 30, 34, 1'b1, 1'b0);
    gen_idle_to(2200);
    sof_c = gen_frame(16, 3, 30, 34, 1'b0, 1'b0);
    gen_idle_to(2700);
    sof_d = gen_frame(16, 3, 30, 34, 1'b1, 1'b1);
    gen_idle_to(4000);
    sof_e = gen_frame(32, 2, 50, 50, 1'b1, 1'b0);
    gen_idle_to(4400);
    sof_f = gen_frame(8, 2100, 17, 17, 1'b1, 1'b0);
    gen_idle_to(n_cycles + 100);
    arm_watchdog(20000);
    @(posedge clk);
    play_segment(1'b1, -1);
    fork
      wait_segment();
      begin
        // raster error from a pair outside a frame
        wait_rel(150);
        apb_expect(STATUS, 32'h4);
        apb_write(STATUS, 32'h3);
        apb_expect(STATUS, 32'h4);
        apb_write(STATUS, 32'h4);
        apb_expect(STATUS, '0);

        // missing reference while enabled
        wait_rel(400);
        apb_write(CTRL, 32'h3);
        apb_expect(CTRL, 32'h3);
        wait_rel(sof_a + 300);
        apb_expect(CTRL, 32'h1);
        apb_expect(STATUS, 32'h1);
        apb_write(STATUS, 32'h6);
        apb_expect(STATUS, 32'h1);
        apb_write(STATUS, 32'h1);
        apb_expect(STATUS, '0);

        // aligned reference while enabled
        wait_rel(sof_b + 250);
        apb_expect(STATUS, '0);

        // missing reference while disabled
        wait_rel(sof_b + 300);
        apb_write(CTRL, 32'h2);
        apb_expect(CTRL, 32'h2);
        wait_rel(sof_c + 250);
        apb_expect(STATUS, '0);
        apb_expect(CTRL, '0);

        // write-back overflow
        wait_rel(sof_d + 400);
        apb_expect(STATUS, 32'h2);
        apb_write(STATUS, 32'h2);
        apb_expect(STATUS, '0);

        // update pending until the frame start, a written 0 leaves it pending
        wait_rel(sof_e - 300);
        apb_write(CTRL, 32'h3);
        poll_update(sof_e, sof_e + 150, sof_e - 150);
        wait_rel(sof_e + 250);
        apb_expect(STATUS, '0);

        // more lines than the line count holds, reference aligned throughout
        wait_rel(sof_f + 2100 * 17 + 60);
        apb_expect(STATUS, '0);
      end
    join
    model_set(CTRL, 32'h1);
    model_check_all("after the traffic");
  endtask

  // TEST: APB RESET
  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit cut;
    int word;
    int other;
    int width;

    init_tracked_words();
    measure_transfers();
    apb_write(MOTION, 32'h5a);
    model_set(MOTION, 32'h5a, 32'hff);
    model_set(BLEND, BLEND_RESET, 32'hffff);
    model_set(CTRL, '0, 32'h3);

    // pass-through traffic through all the APB resets
    gen_clear();
    gen_idle_to(40);
    while (n_cycles < 7000) begin
      width = random_range(8, 64);
      void'(gen_frame(width, random_range(2, 4), width + 9, width + 30, 1'b1, 1'b0));
      gen_idle_to(n_cycles + random_range(0, 60));
    end
    arm_watchdog(30000);
    @(posedge clk);
    play_segment(1'b1, -1);
    fork
      wait_segment();
      begin
        // reset in each cycle of a write
        for (int offset = 0; offset <= write_cycles + 1; offset++) begin
          word = offset % TRACKED;
          other = TRACKED + offset % TRACKED;
          value = random32();
          apb_op(1'b1, table_addr(word), value, rdata, error, cut, offset);
          if (!cut && !error)
            model_set(table_addr(word), value);
          else if (offset > 0)
            model_maybe(table_addr(word), value);
          if (offset % 2 == 1)
            @(negedge apb_pclk);
          value = random32();
          apb_write(table_addr(other), value);
          model_set(table_addr(other), value);
          model_check(table_addr(other), $sformatf("write after an APB reset at cycle %0d", offset));
          model_check(table_addr(word), $sformatf("APB reset at cycle %0d of a write", offset));
        end

        // reset in each cycle of a read
        for (int offset = 0; offset <= read_cycles + 1; offset++) begin
          word = offset % TRACKED;
          other = TRACKED + (offset + 5) % TRACKED;
          apb_op(1'b0, table_addr(word), '0, rdata, error, cut, offset);
          if (!cut && (error || rdata != model_value[int'(table_addr(word))]))
            mismatch($sformatf("read completed before an APB reset: %08h with pslverr %0b", rdata, error));
          if (offset % 2 == 0)
            @(negedge apb_pclk);
          model_check(table_addr(other), $sformatf("first read after an APB reset at cycle %0d of a read", offset));
          value = random32();
          apb_write(table_addr(word), value);
          model_set(table_addr(word), value);
          model_check(table_addr(word), "write after a cut read");
        end

        // the core kept its registers
        model_check_all("after the APB resets");
      end
    join
  endtask

  // TEST: CORE RESET AND BOTH RESETS
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    core_reset_request = cycles;
  endtask

  // A random start state, then the reset or resets at the minimum length in
  // the middle of a table write. kind 0: both, 1: core alone, 2: APB alone.
  // After a core reset alone, pass-through frames start at E3.
  task automatic random_start(input int kind);
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit cut;
    int offset;
    int pick;
    int width;
    int release_count;
    gen_clear();
    gen_random(2400);
    @(posedge clk);
    play_segment(1'b0, -1);

    // random register writes
    repeat (random_range(3, 6)) begin
      pick = random_range(0, 5);
      value = random32();
      case (pick)
        0: begin
          apb_write(MOTION, value);
          model_set(MOTION, value, 32'hff);
        end
        1: begin
          apb_write(BLEND, value);
          model_set(BLEND, value, 32'hffff);
        end
        2: begin
          apb_write(CTRL, value);
          model_set(CTRL, value, 32'h1);
        end
        default: begin
          addr = table_addr(random_range(0, 2 * TRACKED - 1));
          apb_write(addr, value);
          model_set(addr, value);
        end
      endcase
    end

    // the cut write
    wait_edge(stim_base + random_range(600, 1600));
    addr = table_addr(random_range(0, 2 * TRACKED - 1));
    value = random32();
    offset = random_range(1, write_cycles);
    release_count = core_release_count;
    fork
      apb_op(1'b1, addr, value, rdata, error, cut, kind == 1 ? -1 : offset);
      begin
        if (kind == 0) begin
          repeat (offset + 1) @(negedge apb_pclk);
          @(posedge clk);
        end else begin
          repeat (random_range(0, write_edges + 2)) @(posedge clk);
        end
        if (kind != 2) begin
          core_reset_request = core_min_cycles;
          stop_segment();
          while (core_release_count == release_count)
            @(posedge clk);
          quiet = 1'b1;
          model_core_reset();
        end
        if (kind == 1) begin
          gen_clear();
          while (n_cycles < 1200) begin
            width = random_range(8, 40);
            void'(gen_frame(width, random_range(2, 3), width + 9, width + 20, 1'b1, 1'b0));
          end
          play_segment(1'b1, core_release_edge + 2);
        end
      end
    join
    if (!cut && !error)
      model_set(addr, value, model_mask[int'(addr)]);
    else
      model_maybe(addr, value);
    $display("random start %0d: reset in the write of 0x%03h at edge %0d", kind, addr, next_edge);

    if (kind == 2) begin
      @(negedge apb_pclk);
      model_check(addr, "first read after an APB reset from a random start");
      model_check_all("registers after an APB reset from a random start");
      wait_edge(stim_base + n_cycles);
      @(posedge clk);
      stop_segment();
      repeat (200) @(posedge clk);
    end
  endtask

  task automatic check_after_core_reset(input string when);
    repeat (10) @(posedge clk);
    repeat (4) @(posedge apb_pclk);
    apb_expect(CTRL, '0);
    apb_expect(STATUS, '0);
    apb_expect(INFO, model_value[int'(INFO)]);
    model_check_all(when);
  endtask

  task automatic test_both_resets();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit cut;
    int word;
    int release_count;

    init_tracked_words();
    measure_transfers();
    apb_read(INFO, rdata, error);
    model_set(INFO, rdata);
    model_core_reset();

    // core reset in each cycle of a write
    for (int offset = 0; offset <= write_edges + 2; offset++) begin
      word = offset % (2 * TRACKED);
      addr = table_addr(word);
      value = random32();
      if (offset % 4 == 0) begin
        apb_write(MOTION, value);
        model_set(MOTION, value, 32'hff);
      end
      @(posedge apb_pclk);
      fork
        apb_op(1'b1, addr, value, rdata, error, cut);
        begin
          repeat (offset) @(posedge clk);
          core_reset_request = core_min_cycles;
        end
      join
      if (error)
        model_maybe(addr, value);
      else
        model_set(addr, value);
      judge_abort($sformatf("core reset at edge %0d of a write", offset));
      wait_core_idle();
      model_core_reset();
      model_check(addr, $sformatf("core reset at edge %0d of a write", offset));
      if (offset % 4 == 0)
        model_check(MOTION, "parameter after a core reset");
    end

    // core reset in each cycle of a read
    for (int offset = 0; offset <= read_edges + 2; offset++) begin
      addr = table_addr((offset * 7) % (2 * TRACKED));
      @(posedge apb_pclk);
      fork
        apb_op(1'b0, addr, '0, rdata, error, cut);
        begin
          repeat (offset) @(posedge clk);
          core_reset_request = core_min_cycles;
        end
      join
      if (!error && rdata != model_value[int'(addr)])
        mismatch($sformatf("read of 0x%03h with a core reset at edge %0d: %08h, expected %08h",
                           addr, offset, rdata, model_value[int'(addr)]));
      judge_abort($sformatf("core reset at edge %0d of a read", offset));
      wait_core_idle();
    end

    // transfers while the core is in reset
    core_reset_pulse(60);
    while (rst_n != 1'b0)
      @(posedge clk);
    repeat (4) @(posedge apb_pclk);
    addr = table_addr(3);
    apb_write(addr, ~model_value[int'(addr)], 1'b1);
    apb_expect(table_addr(4), '0, 1'b1);
    apb_expect(INFO, '0, 1'b1);
    apb_write(MOTION, 32'h77, 1'b1);
    wait_core_idle();
    model_check(addr, "write during a core reset");
    model_check(MOTION, "write during a core reset");

    // accesses in the first cycles after the core reset ends
    for (int offset = 0; offset < 8; offset++) begin
      addr = table_addr(offset + 8);
      value = random32();
      release_count = core_release_count;
      core_reset_pulse(core_min_cycles);
      while (core_release_count == release_count)
        @(posedge clk);
      repeat (offset) @(negedge apb_pclk);
      if (offset % 2 == 0) begin
        apb_op(1'b1, addr, value, rdata, error, cut);
        if (error)
          model_maybe(addr, value);
        else
          model_set(addr, value);
      end else begin
        apb_op(1'b0, addr, '0, rdata, error, cut);
        if (!error && rdata != model_value[int'(addr)])
          mismatch($sformatf("read of 0x%03h %0d cycles after a core reset: %08h, expected %08h",
                             addr, offset, rdata, model_value[int'(addr)]));
      end
      wait_core_idle();
      model_check(addr, $sformatf("access %0d cycles after a core reset", offset));
    end

    // core reset alone from a random start, then frames from E3
    random_start(1);
    fork
      wait_segment();
      check_after_core_reset("registers after a core reset from a random start");
    join

    // APB reset alone from a random start
    random_start(2);

    // both resets together from a random start, then a model case
    random_start(0);
    wait_core_idle();
    check_after_core_reset("registers after both resets from a random start");
    repeat (8) @(posedge clk);
    play_case(case_name);
  endtask

  // RUN CONFIGURATION
  // The APB clock period and phase differ between runs so that the crossing
  // is exercised at many phases; some runs keep the nominal 20 ns.
  task automatic configure();
    case (test_name)
      "workload": begin apb_period = 20.0; apb_phase = 3.3; end
      "raster": begin apb_period = 20.0; apb_phase = 7.9; end
      "raster_period": begin apb_period = 20.03; apb_phase = 12.5; end
      "reference": begin apb_period = 20.07; apb_phase = 1.3; end
      "writeback": begin apb_period = 19.93; apb_phase = 5.5; end
      "tables": begin apb_period = 20.0; apb_phase = 11.2; end
      "core_reset": begin apb_period = 20.11; apb_phase = 2.2; end
      "registers": begin apb_period = 20.0; apb_phase = 9.4; end
      "apb_reset": begin apb_period = 20.17; apb_phase = 4.4; end
      "both_resets": begin apb_period = 19.95; apb_phase = 6.6; end
      default: begin end
    endcase
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", rng_state) && rng_state == 0)
      rng_state = 1;

    // Each reset lasts four cycles of both clocks, in whole cycles of its own clock.
    core_min_cycles = 4;
    while (real'(core_min_cycles) * clk_period < 4.0 * apb_period - 0.01)
      core_min_cycles++;
    apb_min_cycles = 4;
    while (real'(apb_min_cycles) * apb_period < 4.0 * clk_period - 0.01)
      apb_min_cycles++;
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    configure();
    $display("test %s: clk %0.3f ns, apb_pclk %0.3f ns from %0.3f ns, resets of %0d and %0d cycles",
             test_name, clk_period, apb_period, apb_phase, core_min_cycles, apb_min_cycles);
    arm_watchdog(100000);
    clocks_on = 1'b1;
    initial_reset();
    run_started = 1'b1;
    case (test_name)
      "workload", "raster", "raster_period", "reference", "writeback", "tables", "core_reset": begin
        play_case(test_name);
        finish_bench();
      end
      "registers", "apb_reset", "both_resets": begin end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

  // Each directed test runs in its own process, which keeps the generated code small.
  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_bench();
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #1000;
      if ($realtime > watchdog_limit)
        fatal($sformatf("watchdog: the run is stuck at edge %0d", next_edge - pix_base));
    end
  end

endmodule
