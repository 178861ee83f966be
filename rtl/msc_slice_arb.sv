module msc_slice_arb #(
  parameter int N = 32
)(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] req,
  input  logic         advance,
  output logic [N-1:0] grant,
  output logic         any
);

  logic [N-1:0] above_q;
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] req_below;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;
  logic [N-1:0] granted_below;

  // requests above the last grant go first
  assign masked = req & above_q;

  assign masked_below[0]  = 1'b0;
  assign req_below[0]     = 1'b0;
  assign granted_below[0] = 1'b0;

  for (genvar i = 1; i < N; i++) begin : g_below
    assign masked_below[i]  = masked_below[i-1] | masked[i-1];
    assign req_below[i]     = req_below[i-1] | req[i-1];
    assign granted_below[i] = granted_below[i-1] | grant[i-1];
  end

  assign masked_grant = masked & ~masked_below;
  assign plain_grant  = req & ~req_below;
  assign any          = |req;
  assign grant        = (|masked) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && any) begin
      above_q <= granted_below;
    end
  end

endmodule
