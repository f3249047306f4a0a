`timescale 1ns/10ps
module scan_shift_tb;
  parameter int CHAINS = 4;
  parameter int CYCLES = 1400;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  int                trace;

  // both clock pins at 100 MHz, in phase
  always #5 clk = ~clk;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // one pattern bit per chain and cycle in, one trace line per cycle out
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN ERROR: +patterns= and +trace= are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(trace, "%b", scan_out);
      #6;
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", CYCLES);
    $finish;
  end
endmodule
