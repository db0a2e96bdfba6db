// Testbench wrapper that records every accepted output pair and write-back beat of tnr_tb to a file.
module tnr_kits_tb;
  timeunit 1ns;
  timeprecision 1ps;

  tnr_tb bench ();

  string record_path = "streams.txt";
  int    record = 0;
  int    edge_index = 0;               // rising clk edges since time 0
  bit    reset_seen = 1'b0;
  int    pairs = 0;
  int    beats = 0;

  initial begin
    void'($value$plusargs("record=%s", record_path));
    record = $fopen(record_path, "w");
    if (record == 0)
      $fatal(1, "cannot write the stream record %s", record_path);
  end

  // ACCEPTED TRANSFERS
  // The netlists update their outputs in the NBA region, so the values read here at the rising
  // edge are the ones that the receiver takes at that edge. Registers start from random values,
  // so nothing counts before the core reset has been seen low.
  always @(posedge bench.clk) begin
    edge_index = edge_index + 1;
    if (!bench.rst_n)
      reset_seen = 1'b1;
    if (reset_seen && bench.pix_out_valid) begin
      $fwrite(record, "pix %0d %010h %0b%0b%0b\n", edge_index, bench.pix_out_data,
              bench.pix_out_sof, bench.pix_out_eol, bench.pix_out_eof);
      pairs = pairs + 1;
    end
    if (reset_seen && bench.wb_tvalid && bench.wb_tready) begin
      $fwrite(record, "wb %0d %016h %0b%0b\n", edge_index, bench.wb_tdata, bench.wb_tuser, bench.wb_tlast);
      beats = beats + 1;
    end
  end

  // LATENCY AND TOTALS
  // The bench measures each output pair against the input pair of the same column in the row
  // below, so its figures stand for the latency beyond one input line.
  final begin
    if (record != 0) begin
      $fwrite(record, "latency %0d %0d over %0d pairs\n", bench.lat_min, bench.lat_max, bench.lat_count);
      $fwrite(record, "total %0d pairs %0d beats\n", pairs, beats);
      $fclose(record);
    end
  end

endmodule
