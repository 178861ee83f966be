module msc_slice_arb #(
  parameter int N = 32
)(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] req,
  input  logic         advance,
  output logic [N-1:0] grant,
  output logic         any,
  output logic         upper,
  output logic [N-1:0] upper_grant,
  output logic [N-1:0] lower_grant
);

  logic [N-1:0] above_q;
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] req_below;

  // requests above the last grant go first
  assign masked = req & above_q;

  // or of all lower bits, as a prefix tree of log2(N) levels
  localparam int LEVELS = $clog2(N);

  logic [N-1:0] masked_scan [LEVELS+1];
  logic [N-1:0] req_scan [LEVELS+1];

  assign masked_scan[0] = {masked[N-2:0], 1'b0};
  assign req_scan[0]    = {req[N-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int STEP = 1 << level;
    assign masked_scan[level+1] = masked_scan[level] | (masked_scan[level] << STEP);
    assign req_scan[level+1]    = req_scan[level] | (req_scan[level] << STEP);
  end

  assign masked_below = masked_scan[LEVELS];
  assign req_below    = req_scan[LEVELS];

  // Callers may select by both candidates and choose late by upper, which keeps the wide or of
  // the masked requests off their select paths.
  assign upper_grant = masked & ~masked_below;
  assign lower_grant = req & ~req_below;
  assign upper       = |masked;
  assign any         = |req;
  assign grant       = upper ? upper_grant : lower_grant;

  // the bits above a single grant are the prefix of the requests it was chosen from
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && any) begin
      above_q <= upper ? masked_below : req_below;
    end
  end

endmodule
