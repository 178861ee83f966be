module msc_packer_premises
  import msc_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [1:0]   in_action,
  input logic [575:0] in_burst,
  input logic [22:0]  in_set,
  input logic [32:0]  in_lnum
);

  localparam logic [1:0] DROP_HALF = 2'd2;
  localparam logic [1:0] CLEAR     = 2'd3;
  localparam int ERROR_LIMIT = 25;

  string path;
  int    cut;
  int    drop_half_count = 0;
  int    clear_count = 0;
  int    broken = 0;
  bit    armed = 1'b0;

  // the packer's own path, for the messages
  initial begin
    path = $sformatf("%m");
    cut = path.len();
    for (int i = 0; i < path.len(); i++) if (path.getc(i) == ".") cut = i;
    path = path.substr(0, cut - 1);
  end

  function automatic void fail(string text);
    broken++;
    if (broken <= ERROR_LIMIT) $display("PREMISE BROKEN: %s: %s", path, text);
  endfunction

  // Checking starts with the first reset, because a random start state of the registers can hold
  // a request that the queue never made.
  always @(posedge clk) begin
    if (rst_n === 1'b0) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1 && in_valid === 1'b1) begin
      if ($isunknown(in_action)) fail($sformatf("unknown action %b", in_action));

      // a DROP_HALF finds a pair
      if (in_action === DROP_HALF) begin
        drop_half_count++;
        if (in_burst[1:0] !== FMT_PAIR) begin
          fail($sformatf("DROP_HALF of line %09h at set %06h on an old slot of format %b, not a pair",
                         in_lnum, in_set, in_burst[1:0]));
        end
      end

      // a CLEAR finds the raw line itself
      if (in_action === CLEAR) begin
        clear_count++;
        if (in_burst[1:0] !== FMT_RAW || {in_burst[12:3], in_set} !== in_lnum) begin
          fail($sformatf("CLEAR of line %09h at set %06h on an old slot of format %b with tag %03h, not the raw line itself",
                         in_lnum, in_set, in_burst[1:0], in_burst[12:3]));
        end
      end
    end
  end

  final begin
    $display("packer premises at %s: DROP_HALF %0d, CLEAR %0d, broken %0d", path, drop_half_count, clear_count,
             broken);
  end

endmodule
