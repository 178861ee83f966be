module msc_dram_cmd
  import msc_pkg::*;
#(
  parameter int SIDE = 8
)(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_space,
  input  logic                in_write,
  input  logic [SET_BITS-1:0] in_set,
  input  logic [SIDE-1:0]     in_side,

  output logic                dram_cmd_valid,
  input  logic                dram_cmd_ready,
  output logic                dram_cmd_write,
  output logic [SET_BITS-1:0] dram_cmd_set,

  output logic                accept_valid,
  output logic                accept_write,
  output logic [SIDE-1:0]     accept_side,
  output logic [1:0]          writes_held,
  output logic                busy
);

  logic                out_valid_q;
  logic                out_write_q;
  logic [SET_BITS-1:0] out_set_q;
  logic [SIDE-1:0]     out_side_q;
  logic                skid_valid_q;
  logic                skid_write_q;
  logic [SET_BITS-1:0] skid_set_q;
  logic [SIDE-1:0]     skid_side_q;
  logic                out_load;

  // the pin register is free or leaves at this edge
  assign out_load = !out_valid_q || dram_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q  <= skid_valid_q || in_valid;
      skid_valid_q <= 1'b0;
    end else if (in_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_write_q <= skid_valid_q ? skid_write_q : in_write;
      out_set_q   <= skid_valid_q ? skid_set_q : in_set;
      out_side_q  <= skid_valid_q ? skid_side_q : in_side;
    end
    if (!out_load && in_valid) begin
      skid_write_q <= in_write;
      skid_set_q   <= in_set;
      skid_side_q  <= in_side;
    end
  end

  assign in_space       = !skid_valid_q;
  assign dram_cmd_valid = out_valid_q;
  assign dram_cmd_write = out_write_q;
  assign dram_cmd_set   = out_set_q;

  assign accept_valid = out_valid_q && dram_cmd_ready;
  assign accept_write = out_write_q;
  assign accept_side  = out_side_q;

  assign writes_held = {1'b0, out_valid_q && out_write_q} + {1'b0, skid_valid_q && skid_write_q};
  assign busy        = out_valid_q || skid_valid_q;

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  // a request is presented only with space for it
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) in_valid |-> in_space);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) dram_cmd_valid && !dram_cmd_ready |=> dram_cmd_valid && $stable(dram_cmd_set) && $stable(dram_cmd_write));

endmodule
