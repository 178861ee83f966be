module msc_dram_cmd
  import msc_pkg::*;
#(
  parameter int SIDE = 8
)(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                read_valid,
  output logic                read_space,
  input  logic [SET_BITS-1:0] read_set,
  input  logic [SIDE-1:0]     read_side,

  input  logic                write_valid,
  input  logic [SET_BITS-1:0] write_set,
  output logic                write_load,

  output logic                dram_cmd_valid,
  input  logic                dram_cmd_ready,
  output logic                dram_cmd_write,
  output logic [SET_BITS-1:0] dram_cmd_set,

  output logic                accept_valid,
  output logic                accept_write,
  output logic [SIDE-1:0]     accept_side,
  output logic                busy
);

  logic                out_valid_q;
  logic                out_write_q;
  logic [SET_BITS-1:0] out_set_q;
  logic [SIDE-1:0]     out_side_q;
  logic                skid_valid_q;
  logic [SET_BITS-1:0] skid_set_q;
  logic [SIDE-1:0]     skid_side_q;
  logic                out_load;
  logic                read_load;

  // The pin register is free or leaves at this edge. A write whose burst is already on the write
  // channel goes first, and a read waits in the skid register meanwhile.
  assign out_load   = !out_valid_q || dram_cmd_ready;
  assign write_load = out_load && write_valid;
  assign read_load  = out_load && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= write_valid || skid_valid_q || read_valid;
      end
      if (read_load) begin
        skid_valid_q <= skid_valid_q && read_valid;
      end else if (read_valid) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_write_q <= write_valid;
      out_set_q   <= write_valid ? write_set : skid_valid_q ? skid_set_q : read_set;
      out_side_q  <= skid_valid_q ? skid_side_q : read_side;
    end
    if (read_valid && !read_load) begin
      skid_set_q  <= read_set;
      skid_side_q <= read_side;
    end
  end

  assign read_space     = !skid_valid_q;
  assign dram_cmd_valid = out_valid_q;
  assign dram_cmd_write = out_write_q;
  assign dram_cmd_set   = out_set_q;

  assign accept_valid = out_valid_q && dram_cmd_ready;
  assign accept_write = out_write_q;
  assign accept_side  = out_side_q;

  assign busy = out_valid_q || skid_valid_q;

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  // a read is presented only with space for it
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) read_valid |-> read_space);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) dram_cmd_valid && !dram_cmd_ready |=> dram_cmd_valid && $stable(dram_cmd_set) && $stable(dram_cmd_write));

endmodule
