module scan_shift #(
  parameter int CHAINS = 32,
  parameter int MAX_CYCLES = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  string             result_file;
  int                cycles;
  int                result;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "scan shift: no +pattern");
    if (!$value$plusargs("result=%s", result_file)) $fatal(1, "scan shift: no +result");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan shift: no +cycles");
    if (cycles > MAX_CYCLES) $fatal(1, "scan shift: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0) $fatal(1, "scan shift: cannot write %s", result_file);

    // row t of the result is scan_out after rising edge t-1, taken before pattern row t is driven
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      $fdisplay(result, "%b", scan_out);
      scan_in = pattern[t];
    end
    @(negedge clk);
    $fdisplay(result, "%b", scan_out);
    $fclose(result);
    $display("scan shift: %0d cycles through %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
