// One-line delay of the current pair, reference pair and state, two pairs per address.
module tnr_line_delay import tnr_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  ctl_t        ctl_s1,
  input  logic [39:0] s1_cur,
  input  logic [39:0] s1_ref,
  input  logic [15:0] s1_state,
  output logic [39:0] s9_cur,
  output logic [39:0] s9_ref,
  output logic [15:0] s9_state
);

  // A word holds pair 2a in bits 95:0 and pair 2a+1 in bits 191:96, each as {state, ref, cur}.
  // Bank k stores bits 32k+31:32k, and all six banks share address, select and write enable.
  localparam int BANKS = 6;
  localparam int PAIR_BITS = 96;

  // SLOT SCHEDULE
  // Relative to the edge e that takes pair 2a, word a of row r-1 is read at edge e+3 and word a of
  // row r is written at edge e+4, so every read comes before the write to its address. Reads fall
  // on odd and writes on even edges of a line, and both restart at the first pair of each line.
  logic       take_s1;
  logic       read_req;
  logic       write_req;
  logic       half_last_q;   // last pair of an odd line waits alone in the low half
  logic       cs_q;
  logic       we_q;
  logic [8:0] addr_q;
  logic       control_clk;
  logic       address_clk;

  assign take_s1 = ctl_s1.valid & ~ctl_s1.virt;
  assign read_req = ctl_s1.valid & ctl_s1.out & ~ctl_s1.col[0];
  assign write_req = (take_s1 & ctl_s1.col[0]) | half_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_last_q <= 1'b0;
    end else begin
      half_last_q <= take_s1 & ~ctl_s1.col[0] & ctl_s1.line_last;
    end
  end

  tnr_clock_gate u_control_gate (
    .clk     (clk),
    .en      (read_req | write_req | cs_q),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      cs_q <= read_req | write_req;
      we_q <= write_req;
    end
  end

  // The address follows every pair at stage 1. Both pairs of a word give the same address, and
  // the last half word keeps it for the write that follows.
  tnr_clock_gate u_address_gate (
    .clk     (clk),
    .en      (ctl_s1.valid),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else begin
      addr_q <= ctl_s1.col[9:1];
    end
  end

  // READ ALIGNMENT
  // Output flag and column parity of each pair, stages 2 to 8
  logic [8:2] out_pipe;
  logic [8:2] odd_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pipe <= '0;
      odd_pipe <= '0;
    end else begin
      out_pipe <= {out_pipe[7:2], ctl_s1.valid & ctl_s1.out};
      odd_pipe <= {odd_pipe[7:2], ctl_s1.col[0]};
    end
  end

  // Word a arrives in the capture registers at e+4 and moves on at e+6 and e+8, so that the
  // last stage still holds it when pair 2a and pair 2a+1 reach stage 9.
  logic first_move;
  logic second_move;

  assign first_move = out_pipe[5] & ~odd_pipe[5];
  assign second_move = out_pipe[7] & ~odd_pipe[7];

  // BANKS
  logic [PAIR_BITS-1:0] s1_pair;
  logic                 low_load;
  logic                 high_load;
  logic [191:0]         held_word;

  assign s1_pair = {s1_state, s1_ref, s1_cur};
  assign low_load = take_s1 & ~ctl_s1.col[0];
  assign high_load = take_s1 & ctl_s1.col[0];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [31:0] wdata_q;
    logic [31:0] rdata;
    logic [31:0] first_q;
    logic [31:0] second_q;
    logic        load;
    logic        assembly_clk;
    logic        first_clk;
    logic        second_clk;

    // Write word assembly
    assign load = (k < BANKS / 2) ? low_load : high_load;

    tnr_clock_gate u_assembly_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      wdata_q <= s1_pair[32 * (k % 3) +: 32];
    end

    tnr_sram_512x32 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .cs      (cs_q),
      .we      (we_q),
      .addr    (addr_q),
      .wdata   (wdata_q),
      .rdata   (rdata)
    );

    // Read word delay
    tnr_clock_gate u_first_gate (
      .clk     (clk),
      .en      (first_move),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_q <= rdata;
    end

    tnr_clock_gate u_second_gate (
      .clk     (clk),
      .en      (second_move),
      .test_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_q <= first_q;
    end

    assign held_word[32 * k +: 32] = second_q;
  end

  // OUTPUT
  logic [PAIR_BITS-1:0] s9_pair;
  logic                 output_clk;

  tnr_clock_gate u_output_gate (
    .clk     (clk),
    .en      (out_pipe[8]),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    s9_pair <= odd_pipe[8] ? held_word[191:96] : held_word[95:0];
  end

  assign s9_cur = s9_pair[39:0];
  assign s9_ref = s9_pair[79:40];
  assign s9_state = s9_pair[95:80];

endmodule
