module msc_dram_rd
  import msc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 push_held,
  input  logic                 push_valid,
  input  logic [5:0]           push_entry,

  input  logic                 dram_rd_valid,
  input  logic [BEAT_BITS-1:0] dram_rd_data,

  output logic                 rbuf_we,
  output logic                 rbuf_wbeat,
  output logic [5:0]           rbuf_waddr,
  output logic [BEAT_BITS-1:0] rbuf_wdata,

  output logic                 burst_valid,
  output logic [5:0]           burst_entry,
  output logic                 stray,
  output logic                 busy
);

  localparam int DEPTH = 64;

  logic [5:0] entry_q [DEPTH];
  logic [6:0] write_ptr_q;
  logic [6:0] read_ptr_q;
  logic       beat_q;
  logic       outstanding;
  logic       take;
  logic       data_clock;

  logic                 we_q;
  logic                 wbeat_q;
  logic [5:0]           waddr_q;
  logic [BEAT_BITS-1:0] wdata_q;
  logic                 burst_valid_q;
  logic                 stray_q;

  assign outstanding = write_ptr_q != read_ptr_q;
  assign take        = dram_rd_valid && outstanding;

  // Reserved return buffer entries in command order. The entry at the write pointer is loaded while
  // a read waits in the command output register, accepted or not, so that dram_cmd_ready moves only
  // the pointer. That entry is free then, because a read holds its own return buffer entry and
  // every entry is in flight when all 64 are.
  always_ff @(posedge clk) begin
    if (push_held) begin
      entry_q[write_ptr_q[5:0]] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      beat_q      <= 1'b0;
    end else begin
      if (push_valid) begin
        write_ptr_q <= write_ptr_q + 7'd1;
      end
      if (take) begin
        beat_q <= !beat_q;
      end
      if (take && beat_q) begin
        read_ptr_q <= read_ptr_q + 7'd1;
      end
    end
  end

  // beat register at the pins, which also drives the return buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q          <= 1'b0;
      burst_valid_q <= 1'b0;
      stray_q       <= 1'b0;
    end else begin
      we_q          <= take;
      burst_valid_q <= take && beat_q;
      stray_q       <= dram_rd_valid && !outstanding;
    end
  end

  always_ff @(posedge clk) begin
    wbeat_q <= beat_q;
    waddr_q <= entry_q[read_ptr_q[5:0]];
  end

  msc_clock_gate u_data_gate (
    .clk    (clk),
    .en     (dram_rd_valid),
    .test_en(test_en),
    .gclk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    wdata_q <= dram_rd_data;
  end

  assign rbuf_we     = we_q;
  assign rbuf_wbeat  = wbeat_q;
  assign rbuf_waddr  = waddr_q;
  assign rbuf_wdata  = wdata_q;
  assign burst_valid = burst_valid_q;
  assign burst_entry = waddr_q;
  assign stray       = stray_q;
  assign busy        = outstanding || we_q;

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  // never more reads outstanding than return buffer entries
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) push_held |-> (write_ptr_q - read_ptr_q) < 7'(DEPTH));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) push_valid |-> push_held);

endmodule
