module msc_top_arbiter #(
  parameter int N = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last_q;
  logic [N-1:0] above_last;
  logic [N-1:0] masked;

  // requests above the last grant go first, then the lowest
  assign above_last = ~((last_q << 1) - N'(1));
  assign masked = request & above_last;
  assign grant = (masked != '0) ? (masked & (~masked + N'(1))) : (request & (~request + N'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (advance && request != '0) begin
      last_q <= grant;
    end
  end

endmodule
