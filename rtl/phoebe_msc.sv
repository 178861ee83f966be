module phoebe_msc
  import msc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [143:0]         scan_in,
  output logic [143:0]         scan_out,

  input  logic                 fab0_req_valid,
  output logic                 fab0_req_ready,
  input  logic [2:0]           fab0_req_opcode,
  input  logic [ID_BITS-1:0]   fab0_req_id,
  input  logic [ADDR_BITS-1:0] fab0_req_addr,
  input  logic [LINE_BITS-1:0] fab0_req_data,
  output logic                 fab0_rsp_valid,
  input  logic                 fab0_rsp_ready,
  output logic [2:0]           fab0_rsp_opcode,
  output logic [ID_BITS-1:0]   fab0_rsp_id,
  output logic [ADDR_BITS-1:0] fab0_rsp_addr,
  output logic [LINE_BITS-1:0] fab0_rsp_data,

  input  logic                 fab1_req_valid,
  output logic                 fab1_req_ready,
  input  logic [2:0]           fab1_req_opcode,
  input  logic [ID_BITS-1:0]   fab1_req_id,
  input  logic [ADDR_BITS-1:0] fab1_req_addr,
  input  logic [LINE_BITS-1:0] fab1_req_data,
  output logic                 fab1_rsp_valid,
  input  logic                 fab1_rsp_ready,
  output logic [2:0]           fab1_rsp_opcode,
  output logic [ID_BITS-1:0]   fab1_rsp_id,
  output logic [ADDR_BITS-1:0] fab1_rsp_addr,
  output logic [LINE_BITS-1:0] fab1_rsp_data,

  output logic                 dram0_cmd_valid,
  input  logic                 dram0_cmd_ready,
  output logic                 dram0_cmd_write,
  output logic [SET_BITS-1:0]  dram0_cmd_set,
  input  logic                 dram0_rd_valid,
  input  logic [BEAT_BITS-1:0] dram0_rd_data,
  output logic                 dram0_wr_valid,
  input  logic                 dram0_wr_ready,
  output logic [BEAT_BITS-1:0] dram0_wr_data,

  output logic                 dram1_cmd_valid,
  input  logic                 dram1_cmd_ready,
  output logic                 dram1_cmd_write,
  output logic [SET_BITS-1:0]  dram1_cmd_set,
  input  logic                 dram1_rd_valid,
  input  logic [BEAT_BITS-1:0] dram1_rd_data,
  output logic                 dram1_wr_valid,
  input  logic                 dram1_wr_ready,
  output logic [BEAT_BITS-1:0] dram1_wr_data,

  output logic                 dram2_cmd_valid,
  input  logic                 dram2_cmd_ready,
  output logic                 dram2_cmd_write,
  output logic [SET_BITS-1:0]  dram2_cmd_set,
  input  logic                 dram2_rd_valid,
  input  logic [BEAT_BITS-1:0] dram2_rd_data,
  output logic                 dram2_wr_valid,
  input  logic                 dram2_wr_ready,
  output logic [BEAT_BITS-1:0] dram2_wr_data,

  output logic                 dram3_cmd_valid,
  input  logic                 dram3_cmd_ready,
  output logic                 dram3_cmd_write,
  output logic [SET_BITS-1:0]  dram3_cmd_set,
  input  logic                 dram3_rd_valid,
  input  logic [BEAT_BITS-1:0] dram3_rd_data,
  output logic                 dram3_wr_valid,
  input  logic                 dram3_wr_ready,
  output logic [BEAT_BITS-1:0] dram3_wr_data
);

  logic                        rst_sync_n;
  logic                        rst_top_q;
  logic [3:0]                  rst_slice_q;
  logic                        test_en;

  logic                        clear_done;
  logic                        ports_open;
  logic                        crossbar_open_q;
  logic                        ports_closed;
  logic [4:0]                  instance_number;
  logic                        sweep_start;
  logic [23:0]                 sweep_count;

  logic [1:0]                  in_valid;
  logic [1:0]                  in_ready;
  logic [1:0][2:0]             in_opcode;
  logic [1:0][ID_BITS-1:0]     in_id;
  logic [1:0][ADDR_BITS-1:0]   in_addr;
  logic [1:0][LINE_BITS-1:0]   in_data;

  logic [1:0]                  lookup_valid;
  logic [1:0][HASH_BITS-1:0]   lookup_hash;
  logic [1:0]                  lookup_grant;
  logic [1:0]                  lookup_pred;

  logic [1:0]                  head_valid;
  logic [1:0][1:0]             head_slice;
  logic [1:0][2:0]             head_opcode;
  logic [1:0][ID_BITS-1:0]     head_id;
  logic [1:0][ADDR_BITS-1:0]   head_addr;
  logic [1:0][LINE_BITS-1:0]   head_data;
  logic [1:0][HASH_BITS-1:0]   head_hash;
  logic [1:0]                  head_pred;
  logic [1:0]                  head_pop;
  logic [1:0][3:0]             head_route_valid;
  logic [1:0][3:0][1:0]        head_route_slice;
  logic [1:0][1:0]             hub_pop;
  logic [1:0]                  ingress_busy;

  logic                        cfg_valid;
  logic                        cfg_ready;
  logic [1:0]                  answer_valid;
  logic [1:0][2:0]             answer_opcode;
  logic [1:0]                  answer_ready;

  logic [3:0]                  xreq_valid;
  logic [3:0]                  xreq_ready;
  logic [3:0][2:0]             xreq_opcode;
  logic [3:0][ID_BITS-1:0]     xreq_id;
  logic [3:0][ADDR_BITS-1:0]   xreq_addr;
  logic [3:0][LINE_BITS-1:0]   xreq_data;
  logic [3:0]                  xreq_port;
  logic [3:0]                  xreq_pred;
  logic [3:0][HASH_BITS-1:0]   xreq_hash;
  logic [3:0]                  xrsp_valid;
  logic [3:0]                  xrsp_ready;
  logic [3:0][2:0]             xrsp_opcode;
  logic [3:0][ID_BITS-1:0]     xrsp_id;
  logic [3:0][ADDR_BITS-1:0]   xrsp_addr;
  logic [3:0][LINE_BITS-1:0]   xrsp_data;
  logic [3:0]                  xrsp_port;
  logic [3:0][1:0]             xrsp_vack;

  logic [1:0][1:0]             near_valid;
  logic [1:0][1:0][2:0]        near_opcode;
  logic [1:0][1:0][ID_BITS-1:0] near_id;
  logic [1:0][1:0][ADDR_BITS-1:0] near_addr;
  logic [1:0][1:0][LINE_BITS-1:0] near_data;
  logic [1:0][1:0]             near_pop;
  logic [1:0]                  far_valid;
  logic [1:0][1:0]             far_slice;
  logic [1:0][2:0]             far_opcode;
  logic [1:0][ID_BITS-1:0]     far_id;
  logic [1:0][ADDR_BITS-1:0]   far_addr;
  logic [1:0][LINE_BITS-1:0]   far_data;
  logic [1:0]                  far_pop;
  logic [1:0]                  hub_busy;

  logic [1:0]                  out_valid;
  logic [1:0]                  out_ready;
  logic [1:0][2:0]             out_opcode;
  logic [1:0][ID_BITS-1:0]     out_id;
  logic [1:0][ADDR_BITS-1:0]   out_addr;
  logic [1:0][LINE_BITS-1:0]   out_data;
  logic [1:0][3:0]             victim_ack;
  logic [1:0]                  slice_final;
  logic [1:0]                  lookup_answered;
  logic [1:0]                  egress_busy;

  logic                        cfg_rsp_valid;
  logic                        cfg_rsp_ready;
  logic [2:0]                  cfg_rsp_opcode;
  logic [ID_BITS-1:0]          cfg_rsp_id;
  logic [ADDR_BITS-1:0]        cfg_rsp_addr;
  logic [127:0]                cfg_rsp_data;

  logic [3:0]                  pupd_valid;
  logic [3:0][HASH_BITS-1:0]   pupd_hash;
  logic [3:0]                  pupd_index;

  logic [3:0]                  slice_idle;
  logic [3:0]                  slice_sweep_done;
  logic [3:0]                  slice_stray;
  logic [3:0][SLICE_MACROS-1:0] slice_bist_done;
  logic [3:0][SLICE_MACROS-1:0] slice_bist_fail;
  logic [3:0]                  slice_idle_q;
  logic [3:0]                  sweep_done_q;
  logic [3:0]                  stray_q;
  logic [3:0][SLICE_MACROS-1:0] slice_bist_done_q;
  logic [3:0][SLICE_MACROS-1:0] slice_bist_fail_q;

  logic [3:0]                  dram_read;
  logic [3:0][1:0]             first_reads;

  logic                        bist_start;
  logic                        bist_start_taken;
  logic                        start_hold;
  logic [ALL_MACROS-1:0]       bist_mask;
  logic                        bist_draining;
  logic                        bist_running;
  logic                        bist_started;
  logic [ALL_MACROS-1:0]       bist_run;
  logic                        bist_elem_valid;
  logic [2:0]                  bist_elem;
  logic [ALL_MACROS-1:0]       collar_done;
  logic [ALL_MACROS-1:0]       collar_fail;
  logic [ALL_MACROS-1:0]       bist_done_bits;
  logic [ALL_MACROS-1:0]       bist_fail_bits;
  logic [3:0]                  predictor_bist_done;
  logic [3:0]                  predictor_bist_fail;
  logic                        predictor_busy;
  logic                        top_busy;

  // port 1 has no configuration source, and the top's own chains are not stitched yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        unused_cfg_valid;
  logic                        unused_cfg_ready;
  logic                        unused_start_hold;
  logic [15:0]                 unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // reset
  msc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_top_q <= rst_sync_n;
    rst_slice_q <= {4{rst_sync_n}};
  end

  assign test_en = scan_en || test_mode;

  // fabric ports
  assign in_valid = {fab1_req_valid, fab0_req_valid};
  assign in_opcode = {fab1_req_opcode, fab0_req_opcode};
  assign in_id = {fab1_req_id, fab0_req_id};
  assign in_addr = {fab1_req_addr, fab0_req_addr};
  assign in_data = {fab1_req_data, fab0_req_data};
  assign fab0_req_ready = in_ready[0];
  assign fab1_req_ready = in_ready[1];

  assign out_ready = {fab1_rsp_ready, fab0_rsp_ready};
  assign fab0_rsp_valid = out_valid[0];
  assign fab0_rsp_opcode = out_opcode[0];
  assign fab0_rsp_id = out_id[0];
  assign fab0_rsp_addr = out_addr[0];
  assign fab0_rsp_data = out_data[0];
  assign fab1_rsp_valid = out_valid[1];
  assign fab1_rsp_opcode = out_opcode[1];
  assign fab1_rsp_id = out_id[1];
  assign fab1_rsp_addr = out_addr[1];
  assign fab1_rsp_data = out_data[1];

  // ingress, one per port
  msc_ingress #(
    .PORT(0)
  ) u_ingress0 (
    .clk           (clk),
    .rst_n         (rst_top_q),
    .test_en       (test_en),
    .accept_enable (rst_sync_n),
    .fab_req_valid (in_valid[0]),
    .fab_req_ready (in_ready[0]),
    .fab_req_opcode(in_opcode[0]),
    .fab_req_id    (in_id[0]),
    .fab_req_addr  (in_addr[0]),
    .fab_req_data  (in_data[0]),
    .clear_done    (clear_done),
    .mbist_closed  (ports_closed),
    .start_done    (bist_start_taken),
    .start_hold_in (1'b0),
    .start_hold    (start_hold),
    .ports_open    (ports_open),
    .crossbar_open (crossbar_open_q),
    .lookup_valid  (lookup_valid[0]),
    .lookup_hash   (lookup_hash[0]),
    .lookup_grant  (lookup_grant[0]),
    .lookup_pred   (lookup_pred[0]),
    .head_valid    (head_valid[0]),
    .head_slice    (head_slice[0]),
    .head_opcode   (head_opcode[0]),
    .head_id       (head_id[0]),
    .head_addr     (head_addr[0]),
    .head_data     (head_data[0]),
    .head_hash     (head_hash[0]),
    .head_pred     (head_pred[0]),
    .head_pop      (head_pop[0]),
    .head_route_valid(head_route_valid[0]),
    .head_route_slice(head_route_slice[0]),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .answer_valid  (answer_valid[0]),
    .answer_opcode (answer_opcode[0]),
    .answer_ready  (answer_ready[0]),
    .slice_final   (slice_final[0]),
    .busy          (ingress_busy[0])
  );

  msc_ingress #(
    .PORT(1)
  ) u_ingress1 (
    .clk           (clk),
    .rst_n         (rst_top_q),
    .test_en       (test_en),
    .accept_enable (rst_sync_n),
    .fab_req_valid (in_valid[1]),
    .fab_req_ready (in_ready[1]),
    .fab_req_opcode(in_opcode[1]),
    .fab_req_id    (in_id[1]),
    .fab_req_addr  (in_addr[1]),
    .fab_req_data  (in_data[1]),
    .clear_done    (clear_done),
    .mbist_closed  (ports_closed),
    .start_done    (bist_start_taken),
    .start_hold_in (start_hold),
    .start_hold    (unused_start_hold),
    .ports_open    (ports_open),
    .crossbar_open (crossbar_open_q),
    .lookup_valid  (lookup_valid[1]),
    .lookup_hash   (lookup_hash[1]),
    .lookup_grant  (lookup_grant[1]),
    .lookup_pred   (lookup_pred[1]),
    .head_valid    (head_valid[1]),
    .head_slice    (head_slice[1]),
    .head_opcode   (head_opcode[1]),
    .head_id       (head_id[1]),
    .head_addr     (head_addr[1]),
    .head_data     (head_data[1]),
    .head_hash     (head_hash[1]),
    .head_pred     (head_pred[1]),
    .head_pop      (head_pop[1]),
    .head_route_valid(head_route_valid[1]),
    .head_route_slice(head_route_slice[1]),
    .cfg_valid     (unused_cfg_valid),
    .cfg_ready     (1'b0),
    .answer_valid  (answer_valid[1]),
    .answer_opcode (answer_opcode[1]),
    .answer_ready  (answer_ready[1]),
    .slice_final   (slice_final[1]),
    .busy          (ingress_busy[1])
  );

  assign head_pop = hub_pop[0] | hub_pop[1];

  // predictor
  msc_predictor u_predictor (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .test_en        (test_en),
    .clear_done     (clear_done),
    .lookup_valid   (lookup_valid),
    .lookup_hash    (lookup_hash),
    .lookup_grant   (lookup_grant),
    .lookup_pred    (lookup_pred),
    .pupd_valid     (pupd_valid),
    .pupd_hash      (pupd_hash),
    .pupd_index     (pupd_index),
    .bist_run       (bist_run[3:0]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (predictor_bist_done),
    .bist_fail      (predictor_bist_fail),
    .busy           (predictor_busy)
  );

  // crossbar, west hub with slices 0 and 1 and port 0, east hub with slices 2 and 3 and port 1
  msc_xbar_hub #(
    .HUB(0)
  ) u_hub_west (
    .clk        (clk),
    .rst_n      (rst_top_q),
    .test_en    (test_en),
    .hold       (!crossbar_open_q),
    .head_valid (head_valid),
    .head_slice (head_slice),
    .head_opcode(head_opcode),
    .head_id    (head_id),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .head_hash  (head_hash),
    .head_pred  (head_pred),
    .head_pop   (hub_pop[0]),
    .head_route_valid(head_route_valid),
    .head_route_slice(head_route_slice),
    .xreq_valid (xreq_valid[1:0]),
    .xreq_ready (xreq_ready[1:0]),
    .xreq_opcode(xreq_opcode[1:0]),
    .xreq_id    (xreq_id[1:0]),
    .xreq_addr  (xreq_addr[1:0]),
    .xreq_data  (xreq_data[1:0]),
    .xreq_port  (xreq_port[1:0]),
    .xreq_pred  (xreq_pred[1:0]),
    .xreq_hash  (xreq_hash[1:0]),
    .xrsp_valid (xrsp_valid[1:0]),
    .xrsp_ready (xrsp_ready[1:0]),
    .xrsp_opcode(xrsp_opcode[1:0]),
    .xrsp_id    (xrsp_id[1:0]),
    .xrsp_addr  (xrsp_addr[1:0]),
    .xrsp_data  (xrsp_data[1:0]),
    .xrsp_port  (xrsp_port[1:0]),
    .near_valid (near_valid[0]),
    .near_opcode(near_opcode[0]),
    .near_id    (near_id[0]),
    .near_addr  (near_addr[0]),
    .near_data  (near_data[0]),
    .near_pop   (near_pop[0]),
    .far_valid  (far_valid[0]),
    .far_slice  (far_slice[0]),
    .far_opcode (far_opcode[0]),
    .far_id     (far_id[0]),
    .far_addr   (far_addr[0]),
    .far_data   (far_data[0]),
    .far_pop    (far_pop[0]),
    .busy       (hub_busy[0])
  );

  msc_xbar_hub #(
    .HUB(1)
  ) u_hub_east (
    .clk        (clk),
    .rst_n      (rst_top_q),
    .test_en    (test_en),
    .hold       (!crossbar_open_q),
    .head_valid (head_valid),
    .head_slice (head_slice),
    .head_opcode(head_opcode),
    .head_id    (head_id),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .head_hash  (head_hash),
    .head_pred  (head_pred),
    .head_pop   (hub_pop[1]),
    .head_route_valid(head_route_valid),
    .head_route_slice(head_route_slice),
    .xreq_valid (xreq_valid[3:2]),
    .xreq_ready (xreq_ready[3:2]),
    .xreq_opcode(xreq_opcode[3:2]),
    .xreq_id    (xreq_id[3:2]),
    .xreq_addr  (xreq_addr[3:2]),
    .xreq_data  (xreq_data[3:2]),
    .xreq_port  (xreq_port[3:2]),
    .xreq_pred  (xreq_pred[3:2]),
    .xreq_hash  (xreq_hash[3:2]),
    .xrsp_valid (xrsp_valid[3:2]),
    .xrsp_ready (xrsp_ready[3:2]),
    .xrsp_opcode(xrsp_opcode[3:2]),
    .xrsp_id    (xrsp_id[3:2]),
    .xrsp_addr  (xrsp_addr[3:2]),
    .xrsp_data  (xrsp_data[3:2]),
    .xrsp_port  (xrsp_port[3:2]),
    .near_valid (near_valid[1]),
    .near_opcode(near_opcode[1]),
    .near_id    (near_id[1]),
    .near_addr  (near_addr[1]),
    .near_data  (near_data[1]),
    .near_pop   (near_pop[1]),
    .far_valid  (far_valid[1]),
    .far_slice  (far_slice[1]),
    .far_opcode (far_opcode[1]),
    .far_id     (far_id[1]),
    .far_addr   (far_addr[1]),
    .far_data   (far_data[1]),
    .far_pop    (far_pop[1]),
    .busy       (hub_busy[1])
  );

  // egress, each port takes its near hub directly and the far hub across the centre line
  msc_egress #(
    .PORT(0)
  ) u_egress0 (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .test_en        (test_en),
    .near_valid     (near_valid[0]),
    .near_opcode    (near_opcode[0]),
    .near_id        (near_id[0]),
    .near_addr      (near_addr[0]),
    .near_data      (near_data[0]),
    .near_pop       (near_pop[0]),
    .far_valid      (far_valid[1]),
    .far_slice      (far_slice[1]),
    .far_opcode     (far_opcode[1]),
    .far_id         (far_id[1]),
    .far_addr       (far_addr[1]),
    .far_data       (far_data[1]),
    .far_pop        (far_pop[1]),
    .answer_valid   (answer_valid[0]),
    .answer_opcode  (answer_opcode[0]),
    .answer_id      (head_id[0]),
    .answer_addr    (head_addr[0]),
    .answer_data    (head_data[0]),
    .answer_ready   (answer_ready[0]),
    .cfg_valid      (cfg_rsp_valid),
    .cfg_opcode     (cfg_rsp_opcode),
    .cfg_id         (cfg_rsp_id),
    .cfg_addr       (cfg_rsp_addr),
    .cfg_data       (cfg_rsp_data),
    .cfg_ready      (cfg_rsp_ready),
    .fab_rsp_valid  (out_valid[0]),
    .fab_rsp_ready  (out_ready[0]),
    .fab_rsp_opcode (out_opcode[0]),
    .fab_rsp_id     (out_id[0]),
    .fab_rsp_addr   (out_addr[0]),
    .fab_rsp_data   (out_data[0]),
    .victim_ack     (victim_ack[0]),
    .slice_final    (slice_final[0]),
    .lookup_answered(lookup_answered[0]),
    .busy           (egress_busy[0])
  );

  msc_egress #(
    .PORT(1)
  ) u_egress1 (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .test_en        (test_en),
    .near_valid     (near_valid[1]),
    .near_opcode    (near_opcode[1]),
    .near_id        (near_id[1]),
    .near_addr      (near_addr[1]),
    .near_data      (near_data[1]),
    .near_pop       (near_pop[1]),
    .far_valid      (far_valid[0]),
    .far_slice      (far_slice[0]),
    .far_opcode     (far_opcode[0]),
    .far_id         (far_id[0]),
    .far_addr       (far_addr[0]),
    .far_data       (far_data[0]),
    .far_pop        (far_pop[0]),
    .answer_valid   (answer_valid[1]),
    .answer_opcode  (answer_opcode[1]),
    .answer_id      (head_id[1]),
    .answer_addr    (head_addr[1]),
    .answer_data    (head_data[1]),
    .answer_ready   (answer_ready[1]),
    .cfg_valid      (1'b0),
    .cfg_opcode     (RSP_DONE),
    .cfg_id         ('0),
    .cfg_addr       ('0),
    .cfg_data       ('0),
    .cfg_ready      (unused_cfg_ready),
    .fab_rsp_valid  (out_valid[1]),
    .fab_rsp_ready  (out_ready[1]),
    .fab_rsp_opcode (out_opcode[1]),
    .fab_rsp_id     (out_id[1]),
    .fab_rsp_addr   (out_addr[1]),
    .fab_rsp_data   (out_data[1]),
    .victim_ack     (victim_ack[1]),
    .slice_final    (slice_final[1]),
    .lookup_answered(lookup_answered[1]),
    .busy           (egress_busy[1])
  );

  // the hubs and the ingress heads open and close the crossbar together, a cycle after the ports
  always_ff @(posedge clk) begin
    if (!rst_top_q) begin
      crossbar_open_q <= 1'b0;
    end else begin
      crossbar_open_q <= ports_open;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_vack
    assign xrsp_vack[slice] = {victim_ack[1][slice], victim_ack[0][slice]};
  end

  // configuration
  msc_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .req_valid      (cfg_valid),
    .req_ready      (cfg_ready),
    .req_opcode     (head_opcode[0]),
    .req_id         (head_id[0]),
    .req_addr       (head_addr[0]),
    .req_data       (head_data[0][ALL_MACROS-1:0]),
    .rsp_valid      (cfg_rsp_valid),
    .rsp_ready      (cfg_rsp_ready),
    .rsp_opcode     (cfg_rsp_opcode),
    .rsp_id         (cfg_rsp_id),
    .rsp_addr       (cfg_rsp_addr),
    .rsp_data       (cfg_rsp_data),
    .clear_done     (clear_done),
    .ports_open     (ports_open),
    .instance_number(instance_number),
    .sweep_start    (sweep_start),
    .sweep_count    (sweep_count),
    .sweep_done     (sweep_done_q),
    .stray_beat     (stray_q),
    .lookup_answered(lookup_answered),
    .dram_read      (dram_read),
    .first_reads    (first_reads),
    .bist_start     (bist_start),
    .bist_start_taken(bist_start_taken),
    .bist_mask      (bist_mask),
    .bist_draining  (bist_draining),
    .bist_running   (bist_running),
    .bist_started   (bist_started),
    .bist_done_bits (bist_done_bits),
    .bist_fail_bits (bist_fail_bits)
  );

  // reads each request accounts for: one first probe, or both candidate slots unless they coincide
  for (genvar slice = 0; slice < 4; slice++) begin : g_first_reads
    always_comb begin
      first_reads[slice] = 2'd0;
      if (xreq_valid[slice]) begin
        if (xreq_opcode[slice] == OP_LOOKUP || xreq_addr[slice][0] == xreq_addr[slice][30]) begin
          first_reads[slice] = 2'd1;
        end else begin
          first_reads[slice] = 2'd2;
        end
      end
    end
  end

  assign dram_read[0] = dram0_cmd_valid && dram0_cmd_ready && !dram0_cmd_write;
  assign dram_read[1] = dram1_cmd_valid && dram1_cmd_ready && !dram1_cmd_write;
  assign dram_read[2] = dram2_cmd_valid && dram2_cmd_ready && !dram2_cmd_write;
  assign dram_read[3] = dram3_cmd_valid && dram3_cmd_ready && !dram3_cmd_write;

  // memory test
  // the drain also waits until the fabric has taken every response
  assign top_busy = ingress_busy != 2'b00 || predictor_busy || hub_busy != 2'b00 || egress_busy != 2'b00;
  assign collar_done = {slice_bist_done_q, predictor_bist_done};
  assign collar_fail = {slice_bist_fail_q, predictor_bist_fail};

  msc_bist_seq u_bist_seq (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .start          (bist_start),
    .start_mask     (bist_mask),
    .top_busy       (top_busy),
    .slice_idle     (slice_idle_q),
    .ports_closed   (ports_closed),
    .draining       (bist_draining),
    .running        (bist_running),
    .started        (bist_started),
    .bist_run       (bist_run),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .collar_done    (collar_done),
    .collar_fail    (collar_fail),
    .done_bits      (bist_done_bits),
    .fail_bits      (bist_fail_bits)
  );

  // slice status, registered once on the way to the configuration and test units
  always_ff @(posedge clk) begin
    if (!rst_top_q) begin
      slice_idle_q <= '0;
      sweep_done_q <= '0;
      stray_q <= '0;
      slice_bist_done_q <= '0;
      slice_bist_fail_q <= '0;
    end else begin
      slice_idle_q <= slice_idle;
      sweep_done_q <= slice_sweep_done;
      stray_q <= slice_stray;
      slice_bist_done_q <= slice_bist_done;
      slice_bist_fail_q <= slice_bist_fail;
    end
  end

  assign scan_out[143:128] = '0;
  assign unused_scan_in = scan_in[143:128];

  // slices
  msc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_slice_q[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:0]),
    .scan_out       (scan_out[31:0]),
    .slice_id       (2'd0),
    .cfg_instance   (instance_number),
    .sweep_start    (sweep_start),
    .sweep_count    (sweep_count),
    .sweep_done     (slice_sweep_done[0]),
    .slice_idle     (slice_idle[0]),
    .stray_beat     (slice_stray[0]),
    .xreq_valid     (xreq_valid[0]),
    .xreq_ready     (xreq_ready[0]),
    .xreq_opcode    (xreq_opcode[0]),
    .xreq_id        (xreq_id[0]),
    .xreq_addr      (xreq_addr[0]),
    .xreq_data      (xreq_data[0]),
    .xreq_port      (xreq_port[0]),
    .xreq_pred      (xreq_pred[0]),
    .xreq_hash      (xreq_hash[0]),
    .xrsp_valid     (xrsp_valid[0]),
    .xrsp_ready     (xrsp_ready[0]),
    .xrsp_opcode    (xrsp_opcode[0]),
    .xrsp_id        (xrsp_id[0]),
    .xrsp_addr      (xrsp_addr[0]),
    .xrsp_data      (xrsp_data[0]),
    .xrsp_port      (xrsp_port[0]),
    .xrsp_vack      (xrsp_vack[0]),
    .pupd_valid     (pupd_valid[0]),
    .pupd_hash      (pupd_hash[0]),
    .pupd_index     (pupd_index[0]),
    .bist_run       (bist_run[21:4]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[0]),
    .dram_cmd_valid (dram0_cmd_valid),
    .dram_cmd_ready (dram0_cmd_ready),
    .dram_cmd_write (dram0_cmd_write),
    .dram_cmd_set   (dram0_cmd_set),
    .dram_rd_valid  (dram0_rd_valid),
    .dram_rd_data   (dram0_rd_data),
    .dram_wr_valid  (dram0_wr_valid),
    .dram_wr_ready  (dram0_wr_ready),
    .dram_wr_data   (dram0_wr_data)
  );

  msc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_slice_q[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:32]),
    .scan_out       (scan_out[63:32]),
    .slice_id       (2'd1),
    .cfg_instance   (instance_number),
    .sweep_start    (sweep_start),
    .sweep_count    (sweep_count),
    .sweep_done     (slice_sweep_done[1]),
    .slice_idle     (slice_idle[1]),
    .stray_beat     (slice_stray[1]),
    .xreq_valid     (xreq_valid[1]),
    .xreq_ready     (xreq_ready[1]),
    .xreq_opcode    (xreq_opcode[1]),
    .xreq_id        (xreq_id[1]),
    .xreq_addr      (xreq_addr[1]),
    .xreq_data      (xreq_data[1]),
    .xreq_port      (xreq_port[1]),
    .xreq_pred      (xreq_pred[1]),
    .xreq_hash      (xreq_hash[1]),
    .xrsp_valid     (xrsp_valid[1]),
    .xrsp_ready     (xrsp_ready[1]),
    .xrsp_opcode    (xrsp_opcode[1]),
    .xrsp_id        (xrsp_id[1]),
    .xrsp_addr      (xrsp_addr[1]),
    .xrsp_data      (xrsp_data[1]),
    .xrsp_port      (xrsp_port[1]),
    .xrsp_vack      (xrsp_vack[1]),
    .pupd_valid     (pupd_valid[1]),
    .pupd_hash      (pupd_hash[1]),
    .pupd_index     (pupd_index[1]),
    .bist_run       (bist_run[39:22]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[1]),
    .dram_cmd_valid (dram1_cmd_valid),
    .dram_cmd_ready (dram1_cmd_ready),
    .dram_cmd_write (dram1_cmd_write),
    .dram_cmd_set   (dram1_cmd_set),
    .dram_rd_valid  (dram1_rd_valid),
    .dram_rd_data   (dram1_rd_data),
    .dram_wr_valid  (dram1_wr_valid),
    .dram_wr_ready  (dram1_wr_ready),
    .dram_wr_data   (dram1_wr_data)
  );

  msc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_slice_q[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[95:64]),
    .scan_out       (scan_out[95:64]),
    .slice_id       (2'd2),
    .cfg_instance   (instance_number),
    .sweep_start    (sweep_start),
    .sweep_count    (sweep_count),
    .sweep_done     (slice_sweep_done[2]),
    .slice_idle     (slice_idle[2]),
    .stray_beat     (slice_stray[2]),
    .xreq_valid     (xreq_valid[2]),
    .xreq_ready     (xreq_ready[2]),
    .xreq_opcode    (xreq_opcode[2]),
    .xreq_id        (xreq_id[2]),
    .xreq_addr      (xreq_addr[2]),
    .xreq_data      (xreq_data[2]),
    .xreq_port      (xreq_port[2]),
    .xreq_pred      (xreq_pred[2]),
    .xreq_hash      (xreq_hash[2]),
    .xrsp_valid     (xrsp_valid[2]),
    .xrsp_ready     (xrsp_ready[2]),
    .xrsp_opcode    (xrsp_opcode[2]),
    .xrsp_id        (xrsp_id[2]),
    .xrsp_addr      (xrsp_addr[2]),
    .xrsp_data      (xrsp_data[2]),
    .xrsp_port      (xrsp_port[2]),
    .xrsp_vack      (xrsp_vack[2]),
    .pupd_valid     (pupd_valid[2]),
    .pupd_hash      (pupd_hash[2]),
    .pupd_index     (pupd_index[2]),
    .bist_run       (bist_run[57:40]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[2]),
    .dram_cmd_valid (dram2_cmd_valid),
    .dram_cmd_ready (dram2_cmd_ready),
    .dram_cmd_write (dram2_cmd_write),
    .dram_cmd_set   (dram2_cmd_set),
    .dram_rd_valid  (dram2_rd_valid),
    .dram_rd_data   (dram2_rd_data),
    .dram_wr_valid  (dram2_wr_valid),
    .dram_wr_ready  (dram2_wr_ready),
    .dram_wr_data   (dram2_wr_data)
  );

  msc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_slice_q[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[127:96]),
    .scan_out       (scan_out[127:96]),
    .slice_id       (2'd3),
    .cfg_instance   (instance_number),
    .sweep_start    (sweep_start),
    .sweep_count    (sweep_count),
    .sweep_done     (slice_sweep_done[3]),
    .slice_idle     (slice_idle[3]),
    .stray_beat     (slice_stray[3]),
    .xreq_valid     (xreq_valid[3]),
    .xreq_ready     (xreq_ready[3]),
    .xreq_opcode    (xreq_opcode[3]),
    .xreq_id        (xreq_id[3]),
    .xreq_addr      (xreq_addr[3]),
    .xreq_data      (xreq_data[3]),
    .xreq_port      (xreq_port[3]),
    .xreq_pred      (xreq_pred[3]),
    .xreq_hash      (xreq_hash[3]),
    .xrsp_valid     (xrsp_valid[3]),
    .xrsp_ready     (xrsp_ready[3]),
    .xrsp_opcode    (xrsp_opcode[3]),
    .xrsp_id        (xrsp_id[3]),
    .xrsp_addr      (xrsp_addr[3]),
    .xrsp_data      (xrsp_data[3]),
    .xrsp_port      (xrsp_port[3]),
    .xrsp_vack      (xrsp_vack[3]),
    .pupd_valid     (pupd_valid[3]),
    .pupd_hash      (pupd_hash[3]),
    .pupd_index     (pupd_index[3]),
    .bist_run       (bist_run[75:58]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[3]),
    .dram_cmd_valid (dram3_cmd_valid),
    .dram_cmd_ready (dram3_cmd_ready),
    .dram_cmd_write (dram3_cmd_write),
    .dram_cmd_set   (dram3_cmd_set),
    .dram_rd_valid  (dram3_rd_valid),
    .dram_rd_data   (dram3_rd_data),
    .dram_wr_valid  (dram3_wr_valid),
    .dram_wr_ready  (dram3_wr_ready),
    .dram_wr_data   (dram3_wr_data)
  );

endmodule
