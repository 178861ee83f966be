module msc_slice
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [31:0]           scan_in,
  output logic [31:0]           scan_out,

  input  logic [1:0]            slice_id,
  input  logic [4:0]            cfg_instance,
  input  logic                  sweep_start,
  input  logic [23:0]           sweep_count,
  output logic                  sweep_done,
  output logic                  slice_idle,
  output logic                  stray_beat,

  input  logic                  xreq_valid,
  output logic                  xreq_ready,
  input  logic [2:0]            xreq_opcode,
  input  logic [ID_BITS-1:0]    xreq_id,
  input  logic [ADDR_BITS-1:0]  xreq_addr,
  input  logic [LINE_BITS-1:0]  xreq_data,
  input  logic                  xreq_port,
  input  logic                  xreq_pred,
  input  logic [HASH_BITS-1:0]  xreq_hash,

  output logic                  xrsp_valid,
  input  logic                  xrsp_ready,
  output logic [2:0]            xrsp_opcode,
  output logic [ID_BITS-1:0]    xrsp_id,
  output logic [ADDR_BITS-1:0]  xrsp_addr,
  output logic [LINE_BITS-1:0]  xrsp_data,
  output logic                  xrsp_port,
  input  logic [1:0]            xrsp_vack,

  output logic                  pupd_valid,
  output logic [HASH_BITS-1:0]  pupd_hash,
  output logic                  pupd_index,

  input  logic [SLICE_MACROS-1:0] bist_run,
  input  logic                  bist_elem_valid,
  input  logic [2:0]            bist_elem,
  output logic [SLICE_MACROS-1:0] bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail,

  output logic                  dram_cmd_valid,
  input  logic                  dram_cmd_ready,
  output logic                  dram_cmd_write,
  output logic [SET_BITS-1:0]   dram_cmd_set,
  input  logic                  dram_rd_valid,
  input  logic [BEAT_BITS-1:0]  dram_rd_data,
  output logic                  dram_wr_valid,
  input  logic                  dram_wr_ready,
  output logic [BEAT_BITS-1:0]  dram_wr_data
);

  // a reserved encoding, which the decompressor turns into an all-zero line
  localparam logic [3:0] ENC_NONE = 4'd5;

  localparam int CMD_SIDE  = 7;
  localparam int RSP_SIDE  = 5;
  localparam int DEC_SIDE  = 3 + ID_BITS + ADDR_BITS + 1 + RSP_SIDE;

  logic test_en;

  assign test_en  = scan_en | test_mode;
  assign scan_out = '0;

  // pin registers
  logic                    rst_q;
  logic                    reset_n;
  logic [1:0]              slice_id_q;
  logic [4:0]              instance_q;
  logic                    sweep_start_q;
  logic [23:0]             sweep_count_q;
  logic [1:0]              vack_q;
  logic [SLICE_MACROS-1:0] bist_run_q;
  logic                    bist_elem_valid_q;
  logic [2:0]              bist_elem_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset_n = rst_q;

  always_ff @(posedge clk) begin
    slice_id_q    <= slice_id;
    instance_q    <= cfg_instance;
    sweep_count_q <= sweep_count;
    bist_elem_q   <= bist_elem;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_start_q     <= 1'b0;
      vack_q            <= 2'b00;
      bist_run_q        <= '0;
      bist_elem_valid_q <= 1'b0;
    end else begin
      sweep_start_q     <= sweep_start;
      vack_q            <= xrsp_vack;
      bist_run_q        <= bist_run;
      bist_elem_valid_q <= bist_elem_valid;
    end
  end

  // request register
  logic                   ready_q;
  logic                   capture;
  logic                   in_valid_q;
  logic [2:0]             in_opcode_q;
  logic [ID_BITS-1:0]     in_id_q;
  logic [ADDR_BITS-1:0]   in_addr_q;
  logic [LINE_BITS-1:0]   in_data_q;
  logic                   in_port_q;
  logic                   in_pred_q;
  logic [HASH_BITS-1:0]   in_hash_q;
  logic                   in_line;
  logic                   in_hold;
  logic                   in_clock;
  logic                   comp_in_ready;
  logic                   queue_space;
  logic [4:0]             in_entry;
  logic                   sweep_idle;
  logic                   sweep_active;

  assign capture = xreq_valid;
  assign in_line = in_opcode_q != OP_LOOKUP;
  assign in_hold = in_valid_q && in_line && !comp_in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
    end else if (capture) begin
      in_valid_q <= 1'b1;
    end else if (!in_hold) begin
      in_valid_q <= 1'b0;
    end
  end

  // The request fields load in every cycle that does not hold a line for the compressor, since
  // no request arrives in those cycles. xreq_valid then drives only the valid and the data gate.
  always_ff @(posedge clk) begin
    if (!in_hold) begin
      in_opcode_q <= xreq_opcode;
      in_id_q     <= xreq_id;
      in_addr_q   <= xreq_addr;
      in_port_q   <= xreq_port;
      in_pred_q   <= xreq_pred;
      in_hash_q   <= xreq_hash;
    end
  end

  msc_clock_gate u_in_gate (
    .clk    (clk),
    .en     (capture),
    .test_en(test_en),
    .gclk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data_q <= xreq_data;
  end

  // The top sends a request only in the cycle after it saw ready, and every request on the pins
  // is taken. Ready therefore leaves room for the requests the top sends before it sees it fall.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= queue_space && sweep_idle && !sweep_start_q && !(|bist_run_q);
    end
  end

  assign xreq_ready = ready_q;

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!reset_n) checking <= 1'b1;
  end

  // the top leaves the cycle after a line request empty while the compressor reads the line
  assert property (@(posedge clk) disable iff (!checking || reset_n !== 1'b1) xreq_valid |-> !in_hold);

  // compressor and the write buffer stash
  logic                  comp_valid;
  logic                  comp_fits;
  logic [3:0]            comp_enc;
  logic [255:0]          comp_payload;
  logic [LINE_BITS-1:0]  comp_data;
  logic [4:0]            comp_entry;

  msc_compressor #(.SIDE(5)) u_comp (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (in_valid_q && in_line),
    .in_ready   (comp_in_ready),
    .in_data    (in_data_q),
    .in_side    (in_entry),
    .out_valid  (comp_valid),
    .out_fits   (comp_fits),
    .out_enc    (comp_enc),
    .out_size   (),
    .out_payload(comp_payload),
    .out_data   (comp_data),
    .out_side   (comp_entry)
  );

  logic                  stash_valid;
  logic [4:0]            stash_entry;
  logic                  stash_fits;
  logic [3:0]            stash_enc;
  logic [LINE_BITS-1:0]  stash_line;
  logic [LINE_BITS-1:0]  comp_line;

  // a compressed line keeps its payload in the low half, a raw one the whole line
  assign comp_line = comp_fits ? {256'd0, comp_payload} : comp_data;

  // At W = 64 the stash waits a cycle, so that it reaches the write buffer four cycles after its line
  // entered the input register, as below W = 64. The request queue can then keep packs clear of it.
  if (W == 64) begin : g_stash_delay
    logic                 stash_valid_q;
    logic [4:0]           stash_entry_q;
    logic                 stash_fits_q;
    logic [3:0]           stash_enc_q;
    logic [LINE_BITS-1:0] stash_line_q;
    logic                 stash_clock;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stash_valid_q <= 1'b0;
      end else begin
        stash_valid_q <= comp_valid;
      end
    end

    msc_clock_gate u_stash_gate (
      .clk    (clk),
      .en     (comp_valid),
      .test_en(test_en),
      .gclk   (stash_clock)
    );

    always_ff @(posedge stash_clock) begin
      stash_entry_q <= comp_entry;
      stash_fits_q  <= comp_fits;
      stash_enc_q   <= comp_enc;
      stash_line_q  <= comp_line;
    end

    assign stash_valid = stash_valid_q;
    assign stash_entry = stash_entry_q;
    assign stash_fits  = stash_fits_q;
    assign stash_enc   = stash_enc_q;
    assign stash_line  = stash_line_q;
  end else begin : g_stash_direct
    assign stash_valid = comp_valid;
    assign stash_entry = comp_entry;
    assign stash_fits  = comp_fits;
    assign stash_enc   = comp_enc;
    assign stash_line  = comp_line;
  end

  logic                  pk_write;
  logic [5:0]            pk_waddr;
  logic [BURST_BITS-1:0] pk_out_burst;
  logic                  wb_we_q;
  logic [5:0]            wb_waddr_q;
  logic [BURST_BITS-1:0] wb_wdata_q;
  logic                  wb_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_we_q <= 1'b0;
    end else begin
      wb_we_q <= stash_valid || pk_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stash_valid) begin
      wb_waddr_q <= {stash_entry, 1'b0};
    end else if (pk_write) begin
      wb_waddr_q <= pk_waddr;
    end
  end

  msc_clock_gate u_wb_gate (
    .clk    (clk),
    .en     (stash_valid || pk_write),
    .test_en(test_en),
    .gclk   (wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    if (stash_valid) begin
      wb_wdata_q <= {64'd0, stash_line};
    end else begin
      wb_wdata_q <= pk_out_burst;
    end
  end

  // return and write buffers
  logic                  rb_we;
  logic                  rb_wbeat;
  logic [5:0]            rb_waddr;
  logic [BEAT_BITS-1:0]  rb_wdata;
  logic                  rb_re;
  logic [5:0]            rb_raddr;
  logic [BURST_BITS-1:0] rb_rdata;
  logic                  wbuf_re;
  logic [5:0]            wbuf_raddr;
  logic [BURST_BITS-1:0] wbuf_rdata;
  logic [8:0]            rb_bist_done;
  logic [8:0]            rb_bist_fail;
  logic [8:0]            wbuf_bist_done;
  logic [8:0]            wbuf_bist_fail;

  msc_rbuf u_rbuf (
    .clk            (clk),
    .rst_n          (reset_n),
    .we             (rb_we),
    .wbeat          (rb_wbeat),
    .waddr          (rb_waddr),
    .wdata          (rb_wdata),
    .re             (rb_re),
    .raddr          (rb_raddr),
    .rdata          (rb_rdata),
    .bist_run       (bist_run_q[8:0]),
    .bist_elem_valid(bist_elem_valid_q),
    .bist_elem      (bist_elem_q),
    .bist_done      (rb_bist_done),
    .bist_fail      (rb_bist_fail)
  );

  msc_wbuf u_wbuf (
    .clk            (clk),
    .rst_n          (reset_n),
    .we             (wb_we_q),
    .waddr          (wb_waddr_q),
    .wdata          (wb_wdata_q),
    .re             (wbuf_re),
    .raddr          (wbuf_raddr),
    .rdata          (wbuf_rdata),
    .bist_run       (bist_run_q[17:9]),
    .bist_elem_valid(bist_elem_valid_q),
    .bist_elem      (bist_elem_q),
    .bist_done      (wbuf_bist_done),
    .bist_fail      (wbuf_bist_fail)
  );

  logic [SLICE_MACROS-1:0] bist_done_q;
  logic [SLICE_MACROS-1:0] bist_fail_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      bist_done_q <= {wbuf_bist_done, rb_bist_done};
      bist_fail_q <= {wbuf_bist_fail, rb_bist_fail};
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // dram command, read and write interfaces
  logic                  cmd_valid;
  logic                  cmd_write;
  logic [SET_BITS-1:0]   cmd_set;
  logic [CMD_SIDE-1:0]   cmd_side;
  logic                  cmd_space;
  logic                  cmd_accept;
  logic                  cmd_accept_write;
  logic [CMD_SIDE-1:0]   cmd_accept_side;
  logic                  cmd_busy;
  logic                  wcmd_valid;
  logic [SET_BITS-1:0]   wcmd_set;
  logic                  wcmd_load;

  msc_dram_cmd #(.SIDE(CMD_SIDE)) u_dram_cmd (
    .clk           (clk),
    .rst_n         (reset_n),
    .read_valid    (cmd_valid && !cmd_write),
    .read_space    (cmd_space),
    .read_set      (cmd_set),
    .read_side     (cmd_side),
    .write_valid   (wcmd_valid),
    .write_set     (wcmd_set),
    .write_load    (wcmd_load),
    .dram_cmd_valid(dram_cmd_valid),
    .dram_cmd_ready(dram_cmd_ready),
    .dram_cmd_write(dram_cmd_write),
    .dram_cmd_set  (dram_cmd_set),
    .accept_valid  (cmd_accept),
    .accept_write  (cmd_accept_write),
    .accept_side   (cmd_accept_side),
    .busy          (cmd_busy)
  );

  logic       burst_valid;
  logic [5:0] burst_entry;
  logic       rd_busy;

  msc_dram_rd u_dram_rd (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_en      (test_en),
    .push_held    (dram_cmd_valid && !dram_cmd_write),
    .push_valid   (cmd_accept && !cmd_accept_write),
    .push_entry   (cmd_accept_side[5:0]),
    .dram_rd_valid(dram_rd_valid),
    .dram_rd_data (dram_rd_data),
    .rbuf_we      (rb_we),
    .rbuf_wbeat   (rb_wbeat),
    .rbuf_waddr   (rb_waddr),
    .rbuf_wdata   (rb_wdata),
    .burst_valid  (burst_valid),
    .burst_entry  (burst_entry),
    .stray        (stray_beat),
    .busy         (rd_busy)
  );

  // a write enters the write interface when the request queue issues it, so its burst is fetched
  // ahead of the command
  logic                pack_re;
  logic [5:0]          pack_raddr;
  logic                pack_space;
  logic [3:0]          wr_count;
  logic                wr_done;
  logic [CMD_SIDE-2:0] wr_done_side;
  logic                wr_busy;

  msc_dram_wr #(.SIDE(CMD_SIDE-1)) u_dram_wr (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_en      (test_en),
    .push_valid   (cmd_valid && cmd_write),
    .push_zero    (cmd_side[6]),
    .push_entry   (cmd_side[5:0]),
    .push_side    ({cmd_side[6], cmd_side[5:1]}),
    .push_set     (cmd_set),
    .count        (wr_count),
    .cmd_valid    (wcmd_valid),
    .cmd_set      (wcmd_set),
    .cmd_load     (wcmd_load),
    .cmd_accept   (cmd_accept && cmd_accept_write),
    .pack_re      (pack_re),
    .pack_raddr   (pack_raddr),
    .pack_space   (pack_space),
    .wbuf_re      (wbuf_re),
    .wbuf_raddr   (wbuf_raddr),
    .wbuf_rdata   (wbuf_rdata),
    .dram_wr_valid(dram_wr_valid),
    .dram_wr_ready(dram_wr_ready),
    .dram_wr_data (dram_wr_data),
    .done_valid   (wr_done),
    .done_side    (wr_done_side),
    .busy         (wr_busy)
  );

  // sweep
  logic                sweep_req;
  logic [SET_BITS-1:0] sweep_set;
  logic                sweep_grant;

  msc_slice_sweep u_sweep (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (sweep_start_q),
    .count     (sweep_count_q),
    .req_valid (sweep_req),
    .req_set   (sweep_set),
    .req_grant (sweep_grant),
    .write_done(wr_done && wr_done_side[5]),
    .done      (sweep_done),
    .active    (sweep_active)
  );

  assign sweep_idle = sweep_done && !sweep_active;

  // tag check, packer and decompressor on the return buffer's read data
  logic                 tc_valid;
  logic [LNUM_BITS-1:0] tc_lnum;
  logic                 tc_is_tsi;
  logic                 tc_is_bai;
  logic                 tc_out_valid;
  logic                 tc_out_found;
  logic                 tc_out_raw;
  logic [3:0]           tc_out_enc;
  logic [LINE_BITS-1:0] tc_out_bits;

  msc_tag_check #(.SIDE(1)) u_tagchk (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (tc_valid),
    .in_burst      (rb_rdata),
    .in_lnum       (tc_lnum),
    .in_set_is_tsi (tc_is_tsi),
    .in_set_is_bai (tc_is_bai),
    .in_side       (1'b0),
    .out_valid     (tc_out_valid),
    .out_side      (),
    .out_found     (tc_out_found),
    .out_raw       (tc_out_raw),
    .out_dirty     (),
    .out_enc       (tc_out_enc),
    .out_bits      (tc_out_bits),
    .out_burst     (),
    .out_format    (),
    .out_raw_tag   (),
    .out_raw_dirty (),
    .out_half_valid(),
    .out_half_dirty(),
    .out_half_tag  (),
    .out_half_enc  ()
  );

  logic                 pk_valid;
  logic [1:0]           pk_action;
  logic [SET_BITS-1:0]  pk_set;
  logic [LNUM_BITS-1:0] pk_lnum;
  logic                 pk_dirty;
  logic [3:0]           pk_enc;
  logic                 pk_out_valid;
  logic [1:0]           pk_victim_valid;
  logic [1:0]           pk_victim_dirty;
  logic [1:0]           pk_victim_raw;
  logic [65:0]          pk_victim_lnum;

  msc_packer #(.SIDE(1)) u_packer (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (pk_valid),
    .in_action       (pk_action),
    .in_burst        (rb_rdata),
    .in_set          (pk_set),
    .in_lnum         (pk_lnum),
    .in_dirty        (pk_dirty),
    .in_enc          (pk_enc),
    .in_payload      (wbuf_rdata[255:0]),
    .in_data         (wbuf_rdata[LINE_BITS-1:0]),
    .in_side         (1'b0),
    .out_valid       (pk_out_valid),
    .out_side        (),
    .out_burst       (pk_out_burst),
    .out_old_burst   (),
    .out_victim_valid(pk_victim_valid),
    .out_victim_dirty(pk_victim_dirty),
    .out_victim_raw  (pk_victim_raw),
    .out_victim_lnum (pk_victim_lnum),
    .out_victim_enc  (),
    .out_victim_bits (),
    .out_same_valid  (),
    .out_same_dirty  ()
  );

  logic                 rsp_valid;
  logic [2:0]           rsp_opcode;
  logic [ID_BITS-1:0]   rsp_id;
  logic [ADDR_BITS-1:0] rsp_addr;
  logic                 rsp_port;
  logic [RSP_SIDE-1:0]  rsp_entry;
  logic                 rsp_last;
  logic                 dec_in_ready;
  logic                 dec_valid;
  logic [LINE_BITS-1:0] dec_data;
  logic [DEC_SIDE-1:0]  dec_side;

  // responses without a line get the reserved encoding and leave as zeros
  msc_decompressor #(.SIDE(DEC_SIDE)) u_decomp (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_valid (rsp_valid),
    .in_ready (dec_in_ready),
    .in_raw   (tc_out_raw && tc_out_found),
    .in_enc   (tc_out_found ? tc_out_enc : ENC_NONE),
    .in_bits  (tc_out_bits),
    .in_side  ({rsp_opcode, rsp_id, rsp_addr, rsp_port, rsp_entry}),
    .out_valid(dec_valid),
    .out_data (dec_data),
    .out_side (dec_side)
  );

  // the decompressor takes each response in the cycle of its last copy
  assert property (@(posedge clk) disable iff (!checking || reset_n !== 1'b1) rsp_valid |-> (dec_in_ready == rsp_last));

  // responses
  logic                 sent_valid;
  logic [2:0]           sent_opcode;
  logic                 sent_port;
  logic [RSP_SIDE-1:0]  sent_entry;
  logic [3:0]           rsp_held;
  logic                 done_valid;
  logic                 done_ready;
  logic [ID_BITS-1:0]   done_id;
  logic [ADDR_BITS-1:0] done_addr;
  logic                 done_port;
  logic [RSP_SIDE-1:0]  done_entry;

  msc_slice_rsp #(.SIDE(RSP_SIDE), .DEPTH(4)) u_rsp (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_en    (test_en),
    .in_valid   (dec_valid),
    .in_opcode  (dec_side[DEC_SIDE-1 -: 3]),
    .in_id      (dec_side[DEC_SIDE-4 -: ID_BITS]),
    .in_addr    (dec_side[RSP_SIDE+1 +: ADDR_BITS]),
    .in_data    (dec_data),
    .in_port    (dec_side[RSP_SIDE]),
    .in_side    (dec_side[RSP_SIDE-1:0]),
    .done_valid (done_valid),
    .done_ready (done_ready),
    .done_id    (done_id),
    .done_addr  (done_addr),
    .done_port  (done_port),
    .done_side  (done_entry),
    .xrsp_valid (xrsp_valid),
    .xrsp_ready (xrsp_ready),
    .xrsp_opcode(xrsp_opcode),
    .xrsp_id    (xrsp_id),
    .xrsp_addr  (xrsp_addr),
    .xrsp_data  (xrsp_data),
    .xrsp_port  (xrsp_port),
    .sent_valid (sent_valid),
    .sent_opcode(sent_opcode),
    .sent_port  (sent_port),
    .sent_side  (sent_entry),
    .held       (rsp_held)
  );

  // channel request queue
  logic                 upd_valid;
  logic [HASH_BITS-1:0] upd_hash;
  logic                 upd_index;
  logic                 queue_idle;

  msc_crq u_crq (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_instance    (instance_q),
    .slice_id        (slice_id_q),
    .capture         (capture),
    .in_valid        (in_valid_q),
    .in_hold         (in_hold),
    .in_opcode       (in_opcode_q),
    .in_id           (in_id_q),
    .in_addr         (in_addr_q),
    .in_port         (in_port_q),
    .in_pred         (in_pred_q),
    .in_hash         (in_hash_q),
    .in_entry        (in_entry),
    .space           (queue_space),
    .stash_valid     (stash_valid),
    .stash_entry     (stash_entry),
    .stash_fits      (stash_fits),
    .stash_enc       (stash_enc),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_set         (cmd_set),
    .cmd_side        (cmd_side),
    .cmd_space       (cmd_space),
    .wr_count        (wr_count),
    .sweep_req       (sweep_req),
    .sweep_set       (sweep_set),
    .sweep_grant     (sweep_grant),
    .burst_valid     (burst_valid),
    .burst_entry     (burst_entry),
    .wdone_valid     (wr_done && !wr_done_side[5]),
    .wdone_entry     (wr_done_side[4:0]),
    .rbuf_re         (rb_re),
    .rbuf_raddr      (rb_raddr),
    .pack_re         (pack_re),
    .pack_raddr      (pack_raddr),
    .pack_space      (pack_space),
    .tc_valid        (tc_valid),
    .tc_lnum         (tc_lnum),
    .tc_is_tsi       (tc_is_tsi),
    .tc_is_bai       (tc_is_bai),
    .tc_out_valid    (tc_out_valid),
    .tc_out_found    (tc_out_found),
    .pk_valid        (pk_valid),
    .pk_action       (pk_action),
    .pk_set          (pk_set),
    .pk_lnum         (pk_lnum),
    .pk_dirty        (pk_dirty),
    .pk_enc          (pk_enc),
    .pk_out_valid    (pk_out_valid),
    .pk_victim_valid (pk_victim_valid),
    .pk_victim_dirty (pk_victim_dirty),
    .pk_victim_raw   (pk_victim_raw[0]),
    .pk_victim_lnum  (pk_victim_lnum),
    .pk_write        (pk_write),
    .pk_waddr        (pk_waddr),
    .rsp_valid       (rsp_valid),
    .rsp_opcode      (rsp_opcode),
    .rsp_id          (rsp_id),
    .rsp_addr        (rsp_addr),
    .rsp_port        (rsp_port),
    .rsp_entry       (rsp_entry),
    .rsp_last        (rsp_last),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_id         (done_id),
    .done_addr       (done_addr),
    .done_port       (done_port),
    .done_entry      (done_entry),
    .sent_valid      (sent_valid),
    .sent_opcode     (sent_opcode),
    .sent_port       (sent_port),
    .sent_entry      (sent_entry),
    .vack            (vack_q),
    .upd_valid       (upd_valid),
    .upd_hash        (upd_hash),
    .upd_index       (upd_index),
    .idle            (queue_idle)
  );

  // predictor update and status at the pins
  logic                 pupd_valid_q;
  logic [HASH_BITS-1:0] pupd_hash_q;
  logic                 pupd_index_q;
  logic                 idle_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pupd_valid_q <= 1'b0;
      idle_q       <= 1'b0;
    end else begin
      pupd_valid_q <= upd_valid;
      idle_q       <= queue_idle && !in_valid_q && !cmd_busy && !rd_busy && !wr_busy && (rsp_held == 4'd0) && !sweep_active && !wb_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      pupd_hash_q  <= upd_hash;
      pupd_index_q <= upd_index;
    end
  end

  assign pupd_valid = pupd_valid_q;
  assign pupd_hash  = pupd_hash_q;
  assign pupd_index = pupd_index_q;
  assign slice_idle = idle_q;

endmodule
