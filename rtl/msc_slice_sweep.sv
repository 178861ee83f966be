module msc_slice_sweep
  import msc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [23:0]         count,

  output logic                req_valid,
  output logic [SET_BITS-1:0] req_set,
  input  logic                req_grant,

  input  logic                write_done,
  output logic                done,
  output logic                active
);

  logic        active_q;
  logic [23:0] next_set_q;
  logic [23:0] last_q;
  logic [4:0]  pending_q;
  logic        started_q;
  logic        done_q;
  logic        last_grant;

  assign last_grant = req_grant && (next_set_q == last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= count != 24'd0;
    end else if (last_grant) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_set_q <= '0;
      last_q     <= count - 24'd1;
    end else if (req_grant) begin
      next_set_q <= next_set_q + 24'd1;
    end
  end

  // sweep writes granted but not yet sent on the write channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_q + 5'(req_grant) - 5'(write_done);
    end
  end

  // done only once a sweep has ended since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      done_q    <= 1'b0;
    end else if (start) begin
      started_q <= 1'b1;
      done_q    <= 1'b0;
    end else if (started_q && !active_q && (pending_q == 5'd0)) begin
      started_q <= 1'b0;
      done_q    <= 1'b1;
    end
  end

  assign req_valid = active_q;
  assign req_set   = next_set_q[SET_BITS-1:0];
  assign done      = done_q;
  assign active    = active_q || (pending_q != 5'd0);

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) req_grant |-> req_valid);

endmodule
