module msc_egress
  import msc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  logic [1:0]                near_valid,
  input  logic [1:0][2:0]           near_opcode,
  input  logic [1:0][ID_BITS-1:0]   near_id,
  input  logic [1:0][ADDR_BITS-1:0] near_addr,
  input  logic [1:0][LINE_BITS-1:0] near_data,
  output logic [1:0]                near_pop,

  input  logic                      far_valid,
  input  logic [1:0]                far_slice,
  input  logic [2:0]                far_opcode,
  input  logic [ID_BITS-1:0]        far_id,
  input  logic [ADDR_BITS-1:0]      far_addr,
  input  logic [LINE_BITS-1:0]      far_data,
  output logic                      far_pop,

  input  logic                      answer_valid,
  input  logic [2:0]                answer_opcode,
  input  logic [ID_BITS-1:0]        answer_id,
  input  logic [ADDR_BITS-1:0]      answer_addr,
  input  logic [LINE_BITS-1:0]      answer_data,
  output logic                      answer_ready,

  input  logic                      cfg_valid,
  input  logic [2:0]                cfg_opcode,
  input  logic [ID_BITS-1:0]        cfg_id,
  input  logic [ADDR_BITS-1:0]      cfg_addr,
  input  logic [127:0]              cfg_data,
  output logic                      cfg_ready,

  output logic                      fab_rsp_valid,
  input  logic                      fab_rsp_ready,
  output logic [2:0]                fab_rsp_opcode,
  output logic [ID_BITS-1:0]        fab_rsp_id,
  output logic [ADDR_BITS-1:0]      fab_rsp_addr,
  output logic [LINE_BITS-1:0]      fab_rsp_data,

  output logic [3:0]                victim_ack,
  output logic                      slice_final,
  output logic                      lookup_answered,
  output logic                      busy
);

  localparam int SOURCES = 5;

  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] grant;
  logic               load;
  logic               take;
  logic [2:0]         pick_opcode;
  logic [ID_BITS-1:0] pick_id;
  logic [ADDR_BITS-1:0] pick_addr;
  logic [LINE_BITS-1:0] pick_data;
  logic               pick_from_slice;
  logic [1:0]         pick_slice;
  logic               out_from_slice_q;
  logic [1:0]         out_slice_q;
  logic               refill;
  logic               accepted;
  logic               free;
  logic               skid_valid_q;
  logic [2:0]         skid_opcode_q;
  logic [ID_BITS-1:0] skid_id_q;
  logic [ADDR_BITS-1:0] skid_addr_q;
  logic [LINE_BITS-1:0] skid_data_q;
  logic               skid_from_slice_q;
  logic [1:0]         skid_slice_q;
  logic               skid_clk;

  // sources: two near slices, the merged far slices, local answers, configuration
  // A source is taken whenever the skid register is empty, so the fabric's ready reaches only
  // the output register and the skid, never the hubs.
  assign source_valid = {cfg_valid, answer_valid, far_valid, near_valid};
  assign load = !skid_valid_q;
  assign take = load && source_valid != '0;
  assign free = !fab_rsp_valid || fab_rsp_ready;

  msc_top_arbiter #(
    .N(SOURCES)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(source_valid),
    .advance(take),
    .grant  (grant)
  );

  assign near_pop = {2{load}} & grant[1:0];
  assign far_pop = load && grant[2];
  assign answer_ready = load && grant[3];
  assign cfg_ready = load && grant[4];

  always_comb begin
    pick_opcode = near_opcode[0];
    pick_id = near_id[0];
    pick_addr = near_addr[0];
    pick_data = near_data[0];
    pick_from_slice = 1'b1;
    pick_slice = 2'(2 * PORT);
    if (grant[1]) begin
      pick_opcode = near_opcode[1];
      pick_id = near_id[1];
      pick_addr = near_addr[1];
      pick_data = near_data[1];
      pick_slice = 2'(2 * PORT + 1);
    end
    if (grant[2]) begin
      pick_opcode = far_opcode;
      pick_id = far_id;
      pick_addr = far_addr;
      pick_data = far_data;
      pick_slice = far_slice;
    end
    if (grant[3]) begin
      pick_opcode = answer_opcode;
      pick_id = answer_id;
      pick_addr = answer_addr;
      pick_data = (answer_opcode == RSP_VICTIM) ? answer_data : '0;
      pick_from_slice = 1'b0;
    end
    if (grant[4]) begin
      pick_opcode = cfg_opcode;
      pick_id = cfg_id;
      pick_addr = cfg_addr;
      pick_data = {{(LINE_BITS - 128){1'b0}}, cfg_data};
      pick_from_slice = 1'b0;
    end
  end

  // skid register, loaded with every item taken and valid when the output register was held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      skid_valid_q <= !free;
    end else begin
      skid_valid_q <= take && !free;
    end
  end

  // an empty skid register follows the pick, so its gate needs no source valid from the hubs
  msc_clock_gate u_skid_gate (
    .clk    (clk),
    .en     (load),
    .test_en(test_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_opcode_q <= pick_opcode;
    skid_id_q <= pick_id;
    skid_addr_q <= pick_addr;
    skid_data_q <= pick_data;
    skid_from_slice_q <= pick_from_slice;
    skid_slice_q <= pick_slice;
  end

  // fabric response register at the pins, refilled from the skid first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_valid <= 1'b0;
    end else if (free) begin
      fab_rsp_valid <= skid_valid_q || take;
    end
  end

  // The output register is loaded through an enable at its flops and not through a clock gate,
  // because fab_rsp_ready arrives from the pins too late for a gate's enable. It follows the pick
  // whenever it is free, taken or not, so that fab_rsp_ready passes only the accept gate and the
  // load mux, and no source valid from the hubs reaches the select of its 600 flops.
  assign refill = free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_opcode <= RSP_DONE;
      fab_rsp_id <= '0;
      fab_rsp_addr <= '0;
      out_from_slice_q <= 1'b0;
      out_slice_q <= '0;
    end else if (refill) begin
      if (skid_valid_q) begin
        fab_rsp_opcode <= skid_opcode_q;
        fab_rsp_id <= skid_id_q;
        fab_rsp_addr <= skid_addr_q;
        out_from_slice_q <= skid_from_slice_q;
        out_slice_q <= skid_slice_q;
      end else begin
        fab_rsp_opcode <= pick_opcode;
        fab_rsp_id <= pick_id;
        fab_rsp_addr <= pick_addr;
        out_from_slice_q <= pick_from_slice;
        out_slice_q <= pick_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      fab_rsp_data <= skid_valid_q ? skid_data_q : pick_data;
    end
  end

  assign busy = fab_rsp_valid || skid_valid_q;

  // acknowledge each accepted slice victim to its slice
  assign accepted = fab_rsp_valid && fab_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_ack <= '0;
      slice_final <= 1'b0;
      lookup_answered <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        victim_ack[slice] <= accepted && out_from_slice_q && fab_rsp_opcode == RSP_VICTIM && out_slice_q == 2'(slice);
      end
      slice_final <= take && grant[2:0] != '0 && pick_opcode != RSP_VICTIM;
      lookup_answered <= accepted && (fab_rsp_opcode == RSP_HIT || fab_rsp_opcode == RSP_MISS);
    end
  end

endmodule
