// Shift bench that flushes a pattern through every scan chain of the tnr_top netlist at 25 MHz.
`timescale 1ns/1ps

module tnr_scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;    // one 25 MHz tester clock drives clk and apb_pclk
  localparam real STROBE = 15.0;         // scan_out is sampled this long after the falling edge
  localparam int  HEADER = 8;            // pattern bits that carry the chain index
  localparam int  EXTRA = 64;            // pattern bits beyond the longest chain

  // CHAINS OF THE NETLIST
  // The include file is written at run time by tests/scan/trace_chains.py.
  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST + EXTRA;

  // PORTS
  logic        tester_clock = 1'b0;
  wire         clk = tester_clock;
  wire         apb_pclk = tester_clock;
  logic        rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_in_eof = 1'b0;
  logic [39:0] pix_in_data = '0;
  logic [63:0] ref_tdata = '0;
  logic        ref_tvalid = 1'b0;
  logic        ref_tlast = 1'b0;
  logic        ref_tuser = 1'b0;
  wire         ref_tready;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire         pix_out_eof;
  wire  [39:0] pix_out_data;
  wire  [63:0] wb_tdata;
  wire         wb_tvalid;
  wire         wb_tlast;
  wire         wb_tuser;
  logic        wb_tready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  tnr_top dut (.*);

  // PATTERNS
  // Each chain gets a header with its own index and then a 16-bit LFSR sequence from a seed of
  // its own, so that chains that are swapped or joined are told apart.
  bit pattern [CHAINS][CYCLES];

  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) << 5) ^ 16'(chain);
      for (int index = 0; index < CYCLES; index++) begin
        if (index < HEADER) begin
          pattern[chain][index] = index < 2 ? 1'(index) : index < 5 ? chain[4 - index] : !chain[7 - index];
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
        end
      end
    end
  end

  // SHIFT AND COMPARE
  int    checked [CHAINS];
  int    wrong [CHAINS];
  string first_wrong [CHAINS];

  initial begin
    int    expected;
    int    failed_chains;
    int    total_checked;
    string verdict;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = "";
    end

    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(STROBE);

      // The bit shifted in at cycle c leaves a chain of N flops at cycle c + N.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length(chain) > 0 && cycle >= chain_length(chain)) begin
          expected = pattern[chain][cycle - chain_length(chain)] ^ chain_inverted(chain);
          checked[chain]++;
          if (scan_out[chain] !== 1'(expected)) begin
            if (wrong[chain] == 0)
              first_wrong[chain] = $sformatf("bit %0d (cycle %0d) is %b, expected %0d",
                                             cycle - chain_length(chain), cycle, scan_out[chain], expected);
            wrong[chain]++;
          end
        end
      end

      #(HALF_PERIOD - STROBE) tester_clock = 1'b1;
      #(HALF_PERIOD) tester_clock = 1'b0;
    end

    // VERDICT
    failed_chains = 0;
    total_checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_checked += checked[chain];
      if (chain_length(chain) == 0) begin
        $display("SCAN-SHIFT FAIL chain %0d: not simulated, %s", chain, chain_problem(chain));
        failed_chains++;
      end else if (wrong[chain] > 0 || chain_problem(chain) != "") begin
        if (wrong[chain] > 0)
          verdict = $sformatf("%s, %0d of %0d bits wrong", first_wrong[chain], wrong[chain], checked[chain]);
        else
          verdict = $sformatf("%0d bits checked", checked[chain]);
        if (chain_problem(chain) != "")
          verdict = {verdict, ", ", chain_problem(chain)};
        $display("SCAN-SHIFT FAIL chain %0d: %0d flops, %s", chain, chain_length(chain), verdict);
        failed_chains++;
      end else begin
        $display("SCAN-SHIFT PASS chain %0d: %0d flops, %0d bits checked", chain, chain_length(chain), checked[chain]);
      end
    end

    if (OUTSIDE > 0)
      $display("SCAN-SHIFT FAIL %0d of %0d chains, %0d of %0d flops in no chain (first %s)", failed_chains, CHAINS,
               OUTSIDE, FLOPS, FIRST_OUTSIDE);
    else if (failed_chains > 0)
      $display("SCAN-SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("SCAN-SHIFT PASS %0d chains, %0d flops, %0d bits checked", CHAINS, FLOPS, total_checked);
    $finish;
  end

endmodule
