// Four-state Icarus bench that requires every control output of tnr_top to be 0 or 1 once reset has been applied.
`timescale 1ns/1ps

module tnr_fourstate_tb;

  localparam real CLK_HALF = 6.6665;
  localparam real APB_HALF = 10.0;
  localparam int  RESET_NS = 200;        // at least four cycles of each clock
  localparam int  WIDTH = 8;             // pairs per line, the specification's minimum
  localparam int  HEIGHT = 4;
  localparam int  BLANK = 16;            // horizontal blanking in cycles
  localparam int  FRAME_GAP = 120;       // vertical blanking in cycles, above one line plus 18
  localparam int  APB_TIMEOUT = 64;
  localparam int  MIN_EDGES = 4000;      // clk edges checked before the verdict
  localparam int  SEGMENTS = 32;         // table words of tnr_top by default

  // PORTS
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

  tnr_top dut (.*);

  // The OpenRAM models print every access unless VERBOSE is 0.
  defparam dut.u_line_delay.g_bank[0].u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_line_delay.g_bank[1].u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_line_delay.g_bank[2].u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_line_delay.g_bank[3].u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_line_delay.g_bank[4].u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_line_delay.g_bank[5].u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_mask.g_bank[0].u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_mask.g_bank[1].u_sram.u_macro.VERBOSE = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // VERDICT
  bit    failed = 1'b0;
  string reason = "";

  task automatic fail(input string text);
    if (!failed) begin
      failed = 1'b1;
      reason = text;
    end
  endtask

  function automatic bit unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  // FOUR-STATE CHECKS
  // Each domain is checked at both edges of its clock from the first edge after its reset has
  // first been asserted, so a register that misses its reset is seen while the reset is held.
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;
  int clk_edges = 0;

  task automatic check_core();
    if (unknown(ref_tready))
      fail($sformatf("ref_tready is %b at %0t ps", ref_tready, $time));
    if (unknown(pix_out_valid))
      fail($sformatf("pix_out_valid is %b at %0t ps", pix_out_valid, $time));
    if (unknown(pix_out_sof))
      fail($sformatf("pix_out_sof is %b at %0t ps", pix_out_sof, $time));
    if (unknown(pix_out_eol))
      fail($sformatf("pix_out_eol is %b at %0t ps", pix_out_eol, $time));
    if (unknown(pix_out_eof))
      fail($sformatf("pix_out_eof is %b at %0t ps", pix_out_eof, $time));
    if (unknown(wb_tvalid))
      fail($sformatf("wb_tvalid is %b at %0t ps", wb_tvalid, $time));
    if (unknown(wb_tuser))
      fail($sformatf("wb_tuser is %b at %0t ps", wb_tuser, $time));
    if (unknown(wb_tlast))
      fail($sformatf("wb_tlast is %b at %0t ps", wb_tlast, $time));
    if (unknown(scan_out))
      fail($sformatf("scan_out is %b at %0t ps", scan_out, $time));
    core_checks++;
  endtask

  task automatic check_apb();
    if (unknown(apb_pready))
      fail($sformatf("apb_pready is %b at %0t ps", apb_pready, $time));
    if (unknown(apb_pslverr))
      fail($sformatf("apb_pslverr is %b at %0t ps", apb_pslverr, $time));
    apb_checks++;
  endtask

  always @(posedge clk or negedge clk) begin
    if (core_armed)
      check_core();
  end

  always @(posedge apb_pclk or negedge apb_pclk) begin
    if (apb_armed)
      check_apb();
  end

  always @(negedge rst_n) begin
    @(posedge clk);
    core_armed = 1'b1;
  end

  always @(negedge apb_presetn) begin
    @(posedge apb_pclk);
    apb_armed = 1'b1;
  end

  // TRAFFIC COUNTS
  int pairs_out = 0;
  int beats_out = 0;
  int apb_errors = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (pix_out_valid === 1'b1) begin
      check_output(pairs_out);
      pairs_out++;
    end
    if (wb_tvalid === 1'b1 && wb_tready === 1'b1)
      beats_out++;
  end

  // PASS-THROUGH
  // With the filter disabled every output pair equals the input pair at its position, which also
  // shows that the design simulates correctly in Icarus.
  task automatic check_output(input int index);
    int frame;
    int line;
    int column;
    frame = index / (WIDTH * HEIGHT);
    line = (index % (WIDTH * HEIGHT)) / WIDTH;
    column = index % WIDTH;
    if (pix_out_data !== pair_value(frame, line, column))
      fail($sformatf("output pair (%0d, %0d) of frame %0d is %h, expected %h", line, column, frame,
                     pix_out_data, pair_value(frame, line, column)));
    if (pix_out_sof !== (line == 0 && column == 0) || pix_out_eol !== (column == WIDTH - 1)
        || pix_out_eof !== (line == HEIGHT - 1 && column == WIDTH - 1))
      fail($sformatf("wrong markers on output pair (%0d, %0d) of frame %0d", line, column, frame));
  endtask

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(RESET_NS);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge apb_pclk);
      waits++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("APB transfer to 0x%03h not answered in %0d cycles", address, APB_TIMEOUT));
    read_data = apb_prdata;
    error = apb_pslverr;
    if (error === 1'b1)
      apb_errors++;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic        error;
    apb_transfer(1'b1, address, data, unused_data, error);
    if (error !== 1'b0)
      fail($sformatf("APB write to 0x%03h ended with apb_pslverr %b", address, error));
  endtask

  // CTRL.ENABLE stays 0 throughout. The disabled filter still computes a motion level from the
  // tables, so flat tables are loaded to keep that level known in four-state arithmetic. The copy
  // to the active tables happens at the first sof.
  task automatic load_tables();
    for (int index = 0; index < SEGMENTS; index++) begin
      apb_write(12'h400 + 12'(4 * index), 32'h0000_0040);
      apb_write(12'h800 + 12'(4 * index), 32'h0000_0040);
    end
    apb_write(12'h000, 32'h0000_0002);
  endtask

  task automatic read_registers();
    logic [31:0] data;
    logic        error;
    apb_read(12'h000, data, error);
    apb_read(12'h004, data, error);
    apb_read(12'h010, data, error);
    if (data !== 32'h0000_0e20)
      fail($sformatf("INFO reads %h, expected 00000e20", data));
  endtask

  // PIXELS
  function automatic logic [39:0] pair_value(input int frame, input int line, input int column);
    return {10'(frame * 97 + column), 10'(line * 31 + 5), 10'(column * 7 + 3), 10'(line + column)};
  endfunction

  task automatic send_frame(input int frame);
    for (int line = 0; line < HEIGHT; line++) begin
      for (int column = 0; column < WIDTH; column++) begin
        @(negedge clk);
        pix_in_valid = 1'b1;
        pix_in_sof = (line == 0) && (column == 0);
        pix_in_eol = (column == WIDTH - 1);
        pix_in_eof = (line == HEIGHT - 1) && (column == WIDTH - 1);
        pix_in_data = pair_value(frame, line, column);
      end
      @(negedge clk);
      pix_in_valid = 1'b0;
      pix_in_sof = 1'b0;
      pix_in_eol = 1'b0;
      pix_in_eof = 1'b0;
      pix_in_data = '0;
      repeat (BLANK - 1) @(negedge clk);
    end
    repeat (FRAME_GAP) @(negedge clk);
  endtask

  // REFERENCE BEATS
  // One frame of beats, each offered until the FIFO takes it.
  task automatic send_reference(input int frame);
    for (int line = 0; line < HEIGHT; line++) begin
      for (int column = 0; column < WIDTH; column++) begin
        @(negedge clk);
        ref_tvalid = 1'b1;
        ref_tuser = (line == 0) && (column == 0);
        ref_tlast = (column == WIDTH - 1);
        ref_tdata = {8'd0, 4'd2, 4'd1, 4'd2, 4'd1, pair_value(frame, line, column) ^ 40'h5};
        @(posedge clk);
        while (ref_tready !== 1'b1)
          @(posedge clk);
      end
    end
    @(negedge clk);
    ref_tvalid = 1'b0;
    ref_tuser = 1'b0;
    ref_tlast = 1'b0;
    ref_tdata = '0;
  endtask

  // WRITE-BACK STALL
  // A stall longer than the FIFO during the second frame turns part of it into fillers.
  task automatic stall_writeback();
    @(negedge clk);
    wb_tready = 1'b0;
    repeat (40) @(negedge clk);
    wb_tready = 1'b1;
  endtask

  // SEQUENCE
  localparam int FRAMES = 4;

  initial begin
    logic [31:0] data;
    logic        error;

    // Both resets together
    #5;
    fork
      core_reset();
      apb_reset();
    join
    repeat (4) @(negedge clk);

    read_registers();
    load_tables();

    fork
      send_reference(0);
      begin
        send_frame(0);
        send_frame(1);
      end
      begin
        repeat (HEIGHT * (WIDTH + BLANK) + FRAME_GAP + 20) @(negedge clk);
        stall_writeback();
      end
      read_registers();
    join

    apb_read(12'h004, data, error);
    if (data[1] !== 1'b1)
      fail("the write-back stall did not set STATUS.WB_OVERFLOW");

    // Core reset alone, with a transfer that must end with apb_pslverr
    fork
      core_reset();
      begin
        #(RESET_NS / 2);
        apb_read(12'h004, data, error);
      end
    join
    repeat (4) @(negedge clk);
    if (error !== 1'b1)
      fail("APB read during a core reset did not end with apb_pslverr");

    send_frame(2);

    // APB reset alone while pixels flow
    fork
      apb_reset();
      send_frame(3);
    join
    read_registers();

    while (clk_edges < MIN_EDGES)
      @(negedge clk);

    if (pairs_out != FRAMES * WIDTH * HEIGHT)
      fail($sformatf("%0d output pairs, expected %0d", pairs_out, FRAMES * WIDTH * HEIGHT));
    if (beats_out != FRAMES * WIDTH * HEIGHT)
      fail($sformatf("%0d write-back beats, expected %0d", beats_out, FRAMES * WIDTH * HEIGHT));

    $display("clk edges %0d, core checks %0d, APB checks %0d, output pairs %0d, write-back beats %0d, APB errors %0d",
             clk_edges, core_checks, apb_checks, pairs_out, beats_out, apb_errors);
    if (failed)
      $display("FOURSTATE FAIL %s", reason);
    else
      $display("FOURSTATE PASS");
    $finish(0);
  end

endmodule
