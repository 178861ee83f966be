module msc_reset_sync
  import msc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  // the only asynchronous-reset flops in the design, kept off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // in test mode the reset pin drives the design directly so that the tester controls it in capture
  assign rst_sync_n = test_mode ? rst_n : sync_q;

endmodule
