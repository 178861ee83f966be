module msc_crq
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [4:0]            cfg_instance,
  input  logic [1:0]            slice_id,

  input  logic                  capture,
  input  logic                  in_valid,
  input  logic                  in_hold,
  input  logic [2:0]            in_opcode,
  input  logic [ID_BITS-1:0]    in_id,
  input  logic [ADDR_BITS-1:0]  in_addr,
  input  logic                  in_port,
  input  logic                  in_pred,
  input  logic [HASH_BITS-1:0]  in_hash,
  output logic [4:0]            in_entry,
  output logic                  space,

  input  logic                  stash_valid,
  input  logic [4:0]            stash_entry,
  input  logic                  stash_fits,
  input  logic [3:0]            stash_enc,

  output logic                  cmd_valid,
  output logic                  cmd_write,
  output logic [SET_BITS-1:0]   cmd_set,
  output logic [6:0]            cmd_side,
  input  logic                  cmd_space,
  input  logic [3:0]            wr_count,
  input  logic                  sweep_req,
  input  logic [SET_BITS-1:0]   sweep_set,
  output logic                  sweep_grant,

  input  logic                  burst_valid,
  input  logic [5:0]            burst_entry,
  input  logic                  wdone_valid,
  input  logic [4:0]            wdone_entry,

  output logic                  rbuf_re,
  output logic [5:0]            rbuf_raddr,
  output logic                  pack_re,
  output logic [5:0]            pack_raddr,
  input  logic                  pack_space,

  output logic                  tc_valid,
  output logic [LNUM_BITS-1:0]  tc_lnum,
  output logic                  tc_is_tsi,
  output logic                  tc_is_bai,
  input  logic                  tc_out_valid,
  input  logic                  tc_out_found,

  output logic                  pk_valid,
  output logic [1:0]            pk_action,
  output logic [SET_BITS-1:0]   pk_set,
  output logic [LNUM_BITS-1:0]  pk_lnum,
  output logic                  pk_dirty,
  output logic [3:0]            pk_enc,
  input  logic                  pk_out_valid,
  input  logic [1:0]            pk_victim_valid,
  input  logic [1:0]            pk_victim_dirty,
  input  logic                  pk_victim_raw,
  input  logic [65:0]           pk_victim_lnum,
  output logic                  pk_write,
  output logic [5:0]            pk_waddr,

  output logic                  rsp_valid,
  output logic [2:0]            rsp_opcode,
  output logic [ID_BITS-1:0]    rsp_id,
  output logic [ADDR_BITS-1:0]  rsp_addr,
  output logic                  rsp_port,
  output logic [4:0]            rsp_entry,
  output logic                  rsp_last,
  output logic                  done_valid,
  input  logic                  done_ready,
  output logic [ID_BITS-1:0]    done_id,
  output logic [ADDR_BITS-1:0]  done_addr,
  output logic                  done_port,
  output logic [4:0]            done_entry,
  input  logic                  sent_valid,
  input  logic [2:0]            sent_opcode,
  input  logic                  sent_port,
  input  logic [4:0]            sent_entry,
  input  logic [1:0]            vack,

  output logic                  upd_valid,
  output logic [HASH_BITS-1:0]  upd_hash,
  output logic                  upd_index,
  output logic                  idle
);

  localparam int N = 32;

  // the response path holds four waiting responses and the output register
  localparam int RSP_ROOM = 5;
  localparam int WRITE_ROOM = 8;
  localparam int VICTIM_DEPTH = 8;
  localparam int VICTIM_BITS = $clog2(VICTIM_DEPTH);

  localparam logic [1:0] PLACE_RAW  = 2'd0;
  localparam logic [1:0] PLACE_HALF = 2'd1;
  localparam logic [1:0] DROP_HALF  = 2'd2;
  localparam logic [1:0] CLEAR      = 2'd3;

  // entry states
  localparam logic [3:0] ST_FREE      = 4'd0;
  localparam logic [3:0] ST_LK_READ   = 4'd1;
  localparam logic [3:0] ST_LK_WAIT   = 4'd2;
  localparam logic [3:0] ST_WR_READ0  = 4'd3;
  localparam logic [3:0] ST_WR_READ1  = 4'd4;
  localparam logic [3:0] ST_WR_WAIT   = 4'd5;
  localparam logic [3:0] ST_WR_PACK0  = 4'd6;
  localparam logic [3:0] ST_WR_PACK1  = 4'd7;
  localparam logic [3:0] ST_WR_PBUSY  = 4'd8;
  localparam logic [3:0] ST_WR_WRITE0 = 4'd9;
  localparam logic [3:0] ST_WR_WRITE1 = 4'd10;
  localparam logic [3:0] ST_WR_DRAIN  = 4'd11;
  localparam logic [3:0] ST_WR_DONE   = 4'd12;
  localparam logic [3:0] ST_WR_LEAVE  = 4'd13;

  // operations on the return buffer read port
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_PROBE  = 3'd1;
  localparam logic [2:0] OP_SLOT   = 3'd2;
  localparam logic [2:0] OP_VICTIM = 3'd3;
  localparam logic [2:0] OP_PACK   = 3'd4;

  // entries
  logic [N-1:0]         valid_q;
  logic [3:0]           state_q [N];
  logic [1:0]           kind_q [N];
  logic [ID_BITS-1:0]   id_q [N];
  logic [ADDR_BITS-1:0] addr_q [N];
  logic [HASH_BITS-1:0] hash_q [N];
  logic [N-1:0]         port_q;
  logic [N-1:0]         pred_q;
  logic [N-1:0]         probe_q;
  logic [N-1:0]         stash_q;
  logic [N-1:0]         fits_q;
  logic [3:0]           enc_q [N];
  logic [1:0]           seen_q [N];
  logic [1:0]           found_q [N];
  logic [N-1:0]         other_q;
  logic [N-1:0]         update_q;
  logic [1:0]           victims_q [N];
  logic [1:0]           sent_q [N];
  logic [6:0]           seq_q [N];
  logic [1:0]           writes_q [N];
  logic [N-1:0]         depend_q [N];

  logic [6:0]           sent_count_q [2];
  logic [6:0]           ack_count_q [2];
  logic                 victim_sent;

  logic [N-1:0]         lookup;
  logic [N-1:0]         writeback;
  logic [N-1:0]         same;
  logic [N-1:0]         depend_clear_q;
  logic [N-1:0]         acked;

  for (genvar e = 0; e < N; e++) begin : g_flags
    logic [6:0] distance;

    assign lookup[e]       = kind_q[e] == 2'd0;
    assign writeback[e]    = kind_q[e] == 2'd2;
    assign same[e]         = addr_q[e][0] == addr_q[e][30];

    // victims of one port are acknowledged in the order they were sent
    assign distance = ack_count_q[port_q[e]] - seq_q[e];
    assign acked[e] = (victims_q[e] == 2'd0) || ((distance != 7'd0) && (distance <= 7'd64));
  end

  // allocation
  logic [N-1:0]  alloc_vec;
  logic [N-1:0]  free_vec;
  logic [N-1:0]  valid_next;
  logic [N-1:0]  conflict;
  logic [4:0]    entry_q;
  logic [4:0]    first_free;
  logic [5:0]    free_count_q;
  logic [5:0]    free_count_next;
  logic          alloc;
  logic          in_lookup;
  logic          in_single;

  assign alloc      = in_valid && !in_hold;
  assign alloc_vec  = alloc ? (N'(1) << entry_q) : '0;
  assign valid_next = (valid_q | alloc_vec) & ~free_vec;
  assign in_lookup  = in_opcode == OP_LOOKUP;
  assign in_single  = in_addr[0] == in_addr[30];

  // a request waits for every older one that shares a candidate set, unless both are lookups
  for (genvar e = 0; e < N; e++) begin : g_conflict
    logic share;
    assign share       = (in_addr[29:8] == addr_q[e][29:8]) && !(in_single && same[e] && (in_addr[0] != addr_q[e][0]));
    assign conflict[e] = valid_q[e] && !free_vec[e] && share && !(in_lookup && lookup[e]);
  end

  always_comb begin
    first_free = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!valid_next[e]) begin
        first_free = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      entry_q <= first_free;
    end
  end

  assign free_count_next = free_count_q - 6'(alloc) + 6'(|free_vec);
  assign space           = free_count_next >= 6'd3;
  assign in_entry        = entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= 6'(N);
    end else begin
      free_count_q <= free_count_next;
    end
  end

  // command arbitration
  logic [N-1:0]        cmd_req;
  logic [N-1:0]        cmd_grant;
  logic                cmd_any;
  logic                cmd_upper;
  logic [1:0][N-1:0]   cmd_choice;
  logic [1:0]          cmd_choice_write;
  logic [1:0]          cmd_choice_slot;
  logic [1:0][SET_BITS-1:0] cmd_choice_set;
  logic [1:0][4:0]     cmd_choice_entry;
  logic [N-1:0]        cmd_is_write;
  logic [N-1:0]        cmd_use_bai;
  logic [N-1:0]        cmd_slot;
  logic                write_room_q;
  logic                cmd_sel_write;
  logic                cmd_sel_slot;
  logic [SET_BITS-1:0] cmd_sel_set;
  logic [4:0]          cmd_sel_entry;

  // counted one cycle late, so it leaves room for a write granted in the cycle between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_room_q <= 1'b0;
    end else begin
      write_room_q <= (5'(wr_count) + 5'd2) <= 5'(WRITE_ROOM);
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_cmd
    logic reading;
    assign reading         = (state_q[e] == ST_LK_READ) || (state_q[e] == ST_WR_READ0) || (state_q[e] == ST_WR_READ1);
    assign cmd_is_write[e] = (state_q[e] == ST_WR_WRITE0) || (state_q[e] == ST_WR_WRITE1);
    assign cmd_req[e]      = (reading && depend_clear_q[e] && cmd_space) || (cmd_is_write[e] && write_room_q);
    assign cmd_use_bai[e]  = (state_q[e] == ST_LK_READ)   ? (probe_q[e] ^ pred_q[e]) :
                             (state_q[e] == ST_WR_READ1)  ? 1'b1 :
                             (state_q[e] == ST_WR_WRITE0) ? fits_q[e] :
                             (state_q[e] == ST_WR_WRITE1) ? !fits_q[e] : 1'b0;
    assign cmd_slot[e]     = (state_q[e] == ST_LK_READ) ? probe_q[e] : ((state_q[e] == ST_WR_READ1) || (state_q[e] == ST_WR_WRITE1));
  end

  msc_slice_arb #(.N(N)) u_cmd_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (cmd_req),
    .advance    (1'b1),
    .grant      (cmd_grant),
    .any        (cmd_any),
    .upper      (cmd_upper),
    .upper_grant(cmd_choice[1]),
    .lower_grant(cmd_choice[0])
  );

  // the command is selected by both candidate grants and chosen at the end
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      cmd_choice_write[k] = 1'b0;
      cmd_choice_slot[k]  = 1'b0;
      cmd_choice_set[k]   = '0;
      cmd_choice_entry[k] = '0;
      for (int e = 0; e < N; e++) begin
        cmd_choice_write[k] = cmd_choice_write[k] | (cmd_choice[k][e] & cmd_is_write[e]);
        cmd_choice_slot[k]  = cmd_choice_slot[k] | (cmd_choice[k][e] & cmd_slot[e]);
        cmd_choice_set[k]   = cmd_choice_set[k] | ({SET_BITS{cmd_choice[k][e]}} & {addr_q[e][29:8], cmd_use_bai[e] ? addr_q[e][30] : addr_q[e][0]});
        cmd_choice_entry[k] = cmd_choice_entry[k] | ({5{cmd_choice[k][e]}} & 5'(e));
      end
    end
  end

  assign cmd_sel_write = cmd_choice_write[cmd_upper];
  assign cmd_sel_slot  = cmd_choice_slot[cmd_upper];
  assign cmd_sel_set   = cmd_choice_set[cmd_upper];
  assign cmd_sel_entry = cmd_choice_entry[cmd_upper];

  // the sweep takes command cycles that no entry wants
  assign sweep_grant = sweep_req && !cmd_any && write_room_q;
  assign cmd_valid   = cmd_any || sweep_grant;
  assign cmd_write   = cmd_any ? cmd_sel_write : 1'b1;
  assign cmd_set     = cmd_any ? cmd_sel_set : sweep_set;
  assign cmd_side    = cmd_any ? {1'b0, cmd_sel_entry, cmd_sel_slot} : 7'b100_0000;

  // completed bursts wait here while the response path is full
  logic [5:0] burst_fifo_q [64];
  logic [6:0] burst_write_q;
  logic [6:0] burst_read_q;
  logic       burst_waiting;
  logic [5:0] burst_head;
  logic       burst_lookup;

  assign burst_waiting = burst_write_q != burst_read_q;
  assign burst_head    = burst_waiting ? burst_fifo_q[burst_read_q[5:0]] : burst_entry;
  assign burst_lookup  = lookup[burst_head[5:1]];

  // dirty victims waiting for the response path
  logic [4:0]           victim_owner_q [VICTIM_DEPTH];
  logic                 victim_slot_q  [VICTIM_DEPTH];
  logic [LNUM_BITS-1:0] victim_lnum_q  [VICTIM_DEPTH];
  logic                 victim_raw_q   [VICTIM_DEPTH];
  logic [VICTIM_BITS:0] victim_write_q;
  logic [VICTIM_BITS:0] victim_read_q;
  logic [VICTIM_BITS:0] victim_count;
  logic                 victim_waiting;

  assign victim_count   = victim_write_q - victim_read_q;
  assign victim_waiting = victim_count != '0;

  // operation arbitration: bursts first, then victims, then packs of entries
  logic [3:0]   rsp_slots_q;
  logic         rsp_room;
  logic         rsp_issue;
  logic [2:0]   s0_op;
  logic [2:0]   s1_op;
  logic [2:0]   s2_op;
  logic [2:0]   s3_op;
  logic [2:0]   packs_in_flight;
  logic         pack_room;
  logic [N-1:0] pack_req;
  logic         op_upper;
  logic [1:0][N-1:0] op_choice;
  logic         op_any;
  logic         pick_valid_q;
  logic [4:0]   pick_entry_q;
  logic         pick_other_q;
  logic         pick_next;
  logic         pick_ready;
  logic [4:0]   op_entry;
  logic         take_burst;
  logic         take_victim;
  logic         take_entry;
  logic         pack_go;

  // response slots are taken at issue and given back when the response leaves the slice
  assign rsp_room  = rsp_slots_q < 4'(RSP_ROOM);
  // Packs overlap, so the victim queue keeps two places for every pack between the take and the
  // cycle its victims enter, and two more for the pack about to be taken.
  assign packs_in_flight = 3'(s0_op == OP_PACK) + 3'(s1_op == OP_PACK) + 3'(s2_op == OP_PACK) + 3'(s3_op == OP_PACK);
  assign pack_room       = ((VICTIM_BITS+2)'(victim_count) + {packs_in_flight, 1'b0}) <= (VICTIM_BITS+2)'(VICTIM_DEPTH - 2);

  // an entry's pack is picked a cycle ahead and waits in the pick register
  for (genvar e = 0; e < N; e++) begin : g_op
    logic picked;
    assign picked      = pick_valid_q && (pick_entry_q == 5'(e));
    assign pack_req[e] = ((state_q[e] == ST_WR_PACK0) || (state_q[e] == ST_WR_PACK1)) && !picked;
  end

  assign pick_ready  = pack_room && (pick_other_q || pack_space);
  // below W = 64 the decompressor takes a line over two cycles with its inputs held, so every
  // operation that ends in a response is issued twice in a row and only the second copy counts.
  localparam bit REPEAT = W != 64;

  logic repeat_q;

  // A line held in the input register for its second chunk is stashed in the write buffer four
  // cycles later, in the cycle a pack taken now would write its burst, so the pack waits rather than
  // lose its write and run again. At W = 64 the slice delays the stash by a cycle, so that this holds
  // for every line in the input register. In the other cycles a pack goes ahead of a slot read,
  // which no response waits for, so that packs are not left only the cycles of the stash.
  logic stash_due;

  if (W == 64) begin : g_stash_whole
    assign stash_due = in_valid && !in_lookup;
  end else begin : g_stash_chunks
    assign stash_due = in_hold;
  end

  assign pack_go     = pick_valid_q && pick_ready && !stash_due;
  assign take_burst  = !repeat_q && (burst_waiting || burst_valid) && (burst_lookup ? rsp_room : !pack_go);
  assign take_victim = !repeat_q && !take_burst && victim_waiting && rsp_room;
  assign take_entry  = !repeat_q && !take_burst && !take_victim && pack_go;
  assign pick_next   = !pick_valid_q || take_entry;
  assign rsp_issue   = (take_burst && burst_lookup) || take_victim;

  msc_slice_arb #(.N(N)) u_op_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (pack_req),
    .advance    (pick_next),
    .grant      (),
    .any        (op_any),
    .upper      (op_upper),
    .upper_grant(op_choice[1]),
    .lower_grant(op_choice[0])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else if (pick_next) begin
      pick_valid_q <= op_any;
    end
  end

  logic [1:0][4:0] choice_entry;
  logic [1:0]      choice_other;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      choice_entry[k] = '0;
      choice_other[k] = 1'b0;
      for (int e = 0; e < N; e++) begin
        choice_entry[k] = choice_entry[k] | ({5{op_choice[k][e]}} & 5'(e));
        choice_other[k] = choice_other[k] | (op_choice[k][e] & (state_q[e] == ST_WR_PACK1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_next) begin
      pick_entry_q <= choice_entry[op_upper];
      pick_other_q <= choice_other[op_upper];
    end
  end

  assign op_entry = pick_entry_q;

  always_ff @(posedge clk) begin
    if (burst_valid && (burst_waiting || !take_burst)) begin
      burst_fifo_q[burst_write_q[5:0]] <= burst_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write_q <= '0;
      burst_read_q  <= '0;
    end else begin
      if (burst_valid && (burst_waiting || !take_burst)) begin
        burst_write_q <= burst_write_q + 7'd1;
      end
      if (take_burst && burst_waiting) begin
        burst_read_q <= burst_read_q + 7'd1;
      end
    end
  end

  // DONE path
  // A DONE carries no line, so it takes no operation cycle. The picked entry waits in the DONE
  // register and goes to the response unit in a cycle in which no probe result is in stage 3,
  // because a probe result can free an entry and send a predictor update in that cycle as well.
  // The DONE keeps one response slot free for an operation issued in the same cycle.
  logic [N-1:0] done_req;
  logic [N-1:0] done_grant;
  logic         done_any;
  logic         done_next;
  logic         done_fire;
  logic         done_valid_q;
  logic [4:0]   done_entry_q;
  logic [4:0]   done_choice;

  for (genvar e = 0; e < N; e++) begin : g_done
    assign done_req[e] = state_q[e] == ST_WR_DONE;
  end

  assign done_valid = done_valid_q && (s3_op != OP_PROBE) && (rsp_slots_q < 4'(RSP_ROOM - 1));
  assign done_fire  = done_valid && done_ready;
  assign done_next  = !done_valid_q || done_fire;

  msc_slice_arb #(.N(N)) u_done_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (done_req),
    .advance    (done_next),
    .grant      (done_grant),
    .any        (done_any),
    .upper      (),
    .upper_grant(),
    .lower_grant()
  );

  always_comb begin
    done_choice = '0;
    for (int e = 0; e < N; e++) begin
      done_choice = done_choice | ({5{done_grant[e]}} & 5'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else if (done_next) begin
      done_valid_q <= done_any;
    end
  end

  always_ff @(posedge clk) begin
    if (done_next) begin
      done_entry_q <= done_choice;
    end
  end

  assign done_id    = id_q[done_entry_q];
  assign done_addr  = addr_q[done_entry_q];
  assign done_port  = port_q[done_entry_q];
  assign done_entry = done_entry_q;

  // stage 0: return buffer read address and the operation
  logic [4:0]           s0_entry;
  logic                 s0_slot;
  logic [LNUM_BITS-1:0] s0_lnum;
  logic                 s0_raw;
  logic                 s0_other;
  logic [2:0]           next_op;
  logic [4:0]           next_entry;
  logic                 next_slot;
  logic                 target_slot;
  logic                 re_q;
  logic [5:0]           raddr_q;

  logic [2:0]           repeat_op_q;
  logic [4:0]           repeat_entry_q;
  logic                 repeat_slot_q;
  logic [LNUM_BITS-1:0] repeat_lnum_q;
  logic                 repeat_raw_q;
  logic                 first;
  logic                 s0_first;

  assign target_slot = fits_q[op_entry] && !same[op_entry];
  assign first       = REPEAT && rsp_issue;

  always_comb begin
    next_op    = OP_NONE;
    next_entry = '0;
    next_slot  = 1'b0;
    if (repeat_q) begin
      next_op    = repeat_op_q;
      next_entry = repeat_entry_q;
      next_slot  = repeat_slot_q;
    end else if (take_burst) begin
      next_op    = burst_lookup ? OP_PROBE : OP_SLOT;
      next_entry = burst_head[5:1];
      next_slot  = burst_head[0];
    end else if (take_victim) begin
      next_op    = OP_VICTIM;
      next_entry = victim_owner_q[victim_read_q[VICTIM_BITS-1:0]];
      next_slot  = victim_slot_q[victim_read_q[VICTIM_BITS-1:0]];
    end else if (take_entry) begin
      next_op    = OP_PACK;
      next_entry = op_entry;
      next_slot  = pick_other_q ? !target_slot : target_slot;
    end
  end

  assign pack_re    = take_entry && !pick_other_q;
  assign pack_raddr = {op_entry, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_op    <= OP_NONE;
      re_q     <= 1'b0;
      repeat_q <= 1'b0;
    end else begin
      s0_op    <= next_op;
      re_q     <= next_op != OP_NONE;
      repeat_q <= first;
    end
  end

  always_ff @(posedge clk) begin
    s0_entry <= next_entry;
    s0_slot  <= next_slot;
    s0_lnum  <= repeat_q ? repeat_lnum_q : victim_lnum_q[victim_read_q[VICTIM_BITS-1:0]];
    s0_raw   <= repeat_q ? repeat_raw_q : victim_raw_q[victim_read_q[VICTIM_BITS-1:0]];
    s0_other <= take_entry && pick_other_q;
    s0_first <= first;
    raddr_q  <= {next_entry, next_slot};
  end

  always_ff @(posedge clk) begin
    if (first) begin
      repeat_op_q    <= next_op;
      repeat_entry_q <= next_entry;
      repeat_slot_q  <= next_slot;
      repeat_lnum_q  <= victim_lnum_q[victim_read_q[VICTIM_BITS-1:0]];
      repeat_raw_q   <= victim_raw_q[victim_read_q[VICTIM_BITS-1:0]];
    end
  end

  assign rbuf_re    = re_q;
  assign rbuf_raddr = raddr_q;

  // stage 1
  logic [4:0]           s1_entry;
  logic                 s1_slot;
  logic [LNUM_BITS-1:0] s1_lnum;
  logic                 s1_raw;
  logic                 s1_other;
  logic                 s1_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_op <= OP_NONE;
    end else begin
      s1_op <= s0_op;
    end
  end

  always_ff @(posedge clk) begin
    s1_entry <= s0_entry;
    s1_slot  <= s0_slot;
    s1_lnum  <= s0_lnum;
    s1_raw   <= s0_raw;
    s1_other <= s0_other;
    s1_first <= s0_first;
  end

  // stage 2: tag check and packer inputs, beside the return buffer read data
  logic [4:0]           s2_entry;
  logic                 s2_slot;
  logic                 s2_other;
  logic                 s2_first;
  logic [LNUM_BITS-1:0] s2_lnum;
  logic                 tc_valid_q;
  logic                 tc_is_tsi_q;
  logic                 tc_is_bai_q;
  logic                 pk_valid_q;
  logic [1:0]           pk_action_q;
  logic [SET_BITS-1:0]  pk_set_q;
  logic                 pk_dirty_q;
  logic [3:0]           pk_enc_q;
  logic [LNUM_BITS-1:0] s1_entry_lnum;
  logic                 s1_probe_bai;
  logic                 s1_same;
  logic                 s1_fits;
  logic [1:0]           s1_action;

  assign s1_entry_lnum = {addr_q[s1_entry][39:8], addr_q[s1_entry][0]};
  assign s1_probe_bai  = probe_q[s1_entry] ^ pred_q[s1_entry];
  assign s1_same       = same[s1_entry];
  assign s1_fits       = fits_q[s1_entry];
  assign s1_action     = s1_other ? (s1_fits ? CLEAR : DROP_HALF) : (s1_fits ? PLACE_HALF : PLACE_RAW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_op      <= OP_NONE;
      tc_valid_q <= 1'b0;
      pk_valid_q <= 1'b0;
    end else begin
      s2_op      <= s1_op;
      tc_valid_q <= (s1_op != OP_NONE) && (s1_op != OP_PACK);
      pk_valid_q <= s1_op == OP_PACK;
    end
  end

  always_ff @(posedge clk) begin
    s2_entry    <= s1_entry;
    s2_slot     <= s1_slot;
    s2_other    <= s1_other;
    s2_first    <= s1_first;
    s2_lnum     <= (s1_op == OP_VICTIM) ? s1_lnum : s1_entry_lnum;
    tc_is_tsi_q <= (s1_op == OP_VICTIM) ? s1_raw :
                   (s1_op == OP_PROBE)  ? (!s1_probe_bai || s1_same) :
                   (s1_op == OP_SLOT)   ? !s1_slot : 1'b0;
    tc_is_bai_q <= (s1_op == OP_VICTIM) ? !s1_raw :
                   (s1_op == OP_PROBE)  ? (s1_probe_bai || s1_same) :
                   (s1_op == OP_SLOT)   ? (s1_slot || s1_same) : 1'b0;
    pk_action_q <= s1_action;
    pk_set_q    <= {s1_entry_lnum[22:1], ((s1_action == PLACE_HALF) || (s1_action == DROP_HALF)) ? s1_entry_lnum[23] : s1_entry_lnum[0]};
    pk_dirty_q  <= writeback[s1_entry];
    pk_enc_q    <= enc_q[s1_entry];
  end

  assign tc_valid  = tc_valid_q;
  assign tc_lnum   = s2_lnum;
  assign tc_is_tsi = tc_is_tsi_q;
  assign tc_is_bai = tc_is_bai_q;
  assign pk_valid  = pk_valid_q;
  assign pk_action = pk_action_q;
  assign pk_set    = pk_set_q;
  assign pk_lnum   = s2_lnum;
  assign pk_dirty  = pk_dirty_q;
  assign pk_enc    = pk_enc_q;

  // stage 3: results of the tag check and the packer
  logic [4:0]           s3_entry;
  logic                 s3_slot;
  logic                 s3_other;
  logic                 s3_first;
  logic                 s3_second;
  logic                 s3_retry;
  logic                 s3_probe_bai;
  logic [ID_BITS-1:0]   s3_id;
  logic                 s3_port;
  logic [ADDR_BITS-1:0] s3_addr;
  logic [HASH_BITS-1:0] s3_hash;
  logic [ADDR_BITS-1:0] s2_victim_addr;
  logic [ADDR_BITS-1:0] s2_addr;

  assign s2_addr = addr_q[s2_entry];

  // a victim's address is rebuilt from its line number, instance and slice
  assign s2_victim_addr[39:8] = s2_lnum[32:1];
  assign s2_victim_addr[7:3]  = cfg_instance ^ s2_lnum[12:8];
  assign s2_victim_addr[2:1]  = slice_id ^ s2_lnum[7:6];
  assign s2_victim_addr[0]    = s2_lnum[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_op <= OP_NONE;
    end else begin
      s3_op <= s2_op;
    end
  end

  always_ff @(posedge clk) begin
    s3_entry     <= s2_entry;
    s3_slot      <= s2_slot;
    s3_other     <= s2_other;
    s3_first     <= s2_first;
    s3_second    <= probe_q[s2_entry];
    s3_retry     <= !probe_q[s2_entry] && !same[s2_entry];
    s3_probe_bai <= probe_q[s2_entry] ^ pred_q[s2_entry];
    s3_id        <= id_q[s2_entry];
    s3_port      <= port_q[s2_entry];
    s3_addr      <= (s2_op == OP_VICTIM) ? s2_victim_addr : s2_addr;
    s3_hash      <= hash_q[s2_entry];
  end

  logic         probe_hit;
  logic         probe_retry;
  logic         probe_miss;
  logic         s3_free;
  logic [1:0]   new_victims;
  logic [1:0]   new_victim_count;

  assign probe_hit   = (s3_op == OP_PROBE) && tc_out_found;
  assign probe_retry = (s3_op == OP_PROBE) && !tc_out_found && s3_retry && !s3_first;
  assign probe_miss  = (s3_op == OP_PROBE) && !tc_out_found && !s3_retry;
  assign s3_free     = (probe_hit || probe_miss) && !s3_first;
  assign free_vec    = (s3_free ? (N'(1) << s3_entry) : '0) | (done_fire ? (N'(1) << done_entry_q) : '0);

  assign rsp_valid  = probe_hit || probe_miss || (s3_op == OP_VICTIM);
  assign rsp_last   = !s3_first;
  assign rsp_opcode = probe_hit ? RSP_HIT : probe_miss ? RSP_MISS : RSP_VICTIM;
  assign rsp_id     = s3_id;
  assign rsp_addr   = s3_addr;
  assign rsp_port   = s3_port;
  assign rsp_entry  = s3_entry;

  assign upd_valid = (probe_hit && s3_second && !s3_first) || done_fire;
  assign upd_hash  = done_fire ? hash_q[done_entry_q] : s3_hash;
  assign upd_index = done_fire ? update_q[done_entry_q] : s3_probe_bai;

  // the compressor's stash write takes the write buffer first, and a pack it displaces runs again
  assign pk_write         = (s3_op == OP_PACK) && !stash_valid;
  assign new_victims      = pk_write ? (pk_victim_valid & pk_victim_dirty) : 2'b00;
  assign new_victim_count = 2'(new_victims[0]) + 2'(new_victims[1]);
  assign pk_waddr         = {s3_entry, s3_other};

  // victim queue: both victims of one pack enter together
  always_ff @(posedge clk) begin
    if (new_victims[0]) begin
      victim_owner_q[victim_write_q[VICTIM_BITS-1:0]] <= s3_entry;
      victim_slot_q[victim_write_q[VICTIM_BITS-1:0]]  <= s3_slot;
      victim_lnum_q[victim_write_q[VICTIM_BITS-1:0]]  <= pk_victim_lnum[32:0];
      victim_raw_q[victim_write_q[VICTIM_BITS-1:0]]   <= pk_victim_raw;
    end
    if (new_victims[1]) begin
      victim_owner_q[victim_write_q[VICTIM_BITS-1:0] + VICTIM_BITS'(new_victims[0])] <= s3_entry;
      victim_slot_q[victim_write_q[VICTIM_BITS-1:0] + VICTIM_BITS'(new_victims[0])]  <= s3_slot;
      victim_lnum_q[victim_write_q[VICTIM_BITS-1:0] + VICTIM_BITS'(new_victims[0])]  <= pk_victim_lnum[65:33];
      victim_raw_q[victim_write_q[VICTIM_BITS-1:0] + VICTIM_BITS'(new_victims[0])]   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_write_q <= '0;
      victim_read_q  <= '0;
    end else begin
      victim_write_q <= victim_write_q + (VICTIM_BITS+1)'(new_victim_count);
      if (take_victim) begin
        victim_read_q <= victim_read_q + 1'b1;
      end
    end
  end

  // responses that left the slice, a cycle later, and victim acknowledges counted per port
  logic       sent_q_valid;
  logic [4:0] sent_q_entry;
  logic       sent_q_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q_valid <= 1'b0;
    end else begin
      sent_q_valid <= sent_valid && (sent_opcode == RSP_VICTIM);
    end
  end

  always_ff @(posedge clk) begin
    sent_q_entry <= sent_entry;
    sent_q_port  <= sent_port;
  end

  assign victim_sent = sent_q_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count_q[0] <= '0;
      sent_count_q[1] <= '0;
      ack_count_q[0]  <= '0;
      ack_count_q[1]  <= '0;
    end else begin
      if (victim_sent) begin
        sent_count_q[sent_q_port] <= sent_count_q[sent_q_port] + 7'd1;
      end
      if (vack[0]) begin
        ack_count_q[0] <= ack_count_q[0] + 7'd1;
      end
      if (vack[1]) begin
        ack_count_q[1] <= ack_count_q[1] + 7'd1;
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_vec[e]) begin
        depend_q[e]       <= conflict;
        depend_clear_q[e] <= conflict == '0;
      end else begin
        depend_q[e]       <= depend_q[e] & ~free_vec;
        depend_clear_q[e] <= (depend_q[e] & ~free_vec) == '0;
      end
    end
  end

  // sent_valid carries xrsp_ready, which arrives late, so it only picks one of two sums
  logic [3:0] rsp_slots_kept;

  assign rsp_slots_kept = rsp_slots_q + 4'(rsp_issue) + 4'(done_fire) - 4'(probe_retry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_slots_q <= '0;
    end else if (sent_valid) begin
      rsp_slots_q <= rsp_slots_kept - 4'd1;
    end else begin
      rsp_slots_q <= rsp_slots_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_vec[e]) begin
        kind_q[e] <= in_lookup ? 2'd0 : (in_opcode == OP_INSTALL) ? 2'd1 : 2'd2;
        id_q[e]   <= in_id;
        addr_q[e] <= in_addr;
        hash_q[e] <= in_hash;
        port_q[e] <= in_port;
        pred_q[e] <= in_pred;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n) begin
        state_q[e] <= ST_FREE;
      end else if (alloc_vec[e]) begin
        state_q[e] <= in_lookup ? ST_LK_READ : ST_WR_READ0;
      end else if (free_vec[e]) begin
        state_q[e] <= ST_FREE;
      end else begin
        case (state_q[e])
          ST_LK_READ: begin
            if (cmd_grant[e]) begin
              state_q[e] <= ST_LK_WAIT;
            end
          end
          ST_LK_WAIT: begin
            if (probe_retry && (s3_entry == 5'(e))) begin
              state_q[e] <= ST_LK_READ;
            end
          end
          ST_WR_READ0: begin
            if (cmd_grant[e]) begin
              state_q[e] <= same[e] ? ST_WR_WAIT : ST_WR_READ1;
            end
          end
          ST_WR_READ1: begin
            if (cmd_grant[e]) begin
              state_q[e] <= ST_WR_WAIT;
            end
          end
          ST_WR_WAIT: begin
            if (seen_q[e][0] && (same[e] || seen_q[e][1]) && stash_q[e]) begin
              state_q[e] <= (!writeback[e] && (found_q[e] != 2'b00)) ? ST_WR_DONE : ST_WR_PACK0;
            end
          end
          ST_WR_PACK0, ST_WR_PACK1: begin
            if (take_entry && (pick_entry_q == 5'(e))) begin
              state_q[e] <= ST_WR_PBUSY;
            end
          end
          ST_WR_PBUSY: begin
            if ((s3_op == OP_PACK) && (s3_entry == 5'(e))) begin
              if (!pk_write) begin
                state_q[e] <= s3_other ? ST_WR_PACK1 : ST_WR_PACK0;
              end else begin
                state_q[e] <= (!s3_other && other_q[e]) ? ST_WR_PACK1 : ST_WR_WRITE0;
              end
            end
          end
          ST_WR_WRITE0: begin
            if (cmd_grant[e]) begin
              state_q[e] <= other_q[e] ? ST_WR_WRITE1 : ST_WR_DRAIN;
            end
          end
          ST_WR_WRITE1: begin
            if (cmd_grant[e]) begin
              state_q[e] <= ST_WR_DRAIN;
            end
          end
          ST_WR_DRAIN: begin
            if ((writes_q[e] == 2'd0) && (sent_q[e] == victims_q[e]) && acked[e]) begin
              state_q[e] <= ST_WR_DONE;
            end
          end
          ST_WR_DONE: begin
            if (done_next && done_grant[e]) begin
              state_q[e] <= ST_WR_LEAVE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // entry results
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_vec[e]) begin
        probe_q[e]      <= 1'b0;
        stash_q[e]      <= 1'b0;
        seen_q[e]       <= 2'b00;
        found_q[e]      <= 2'b00;
        victims_q[e]    <= 2'd0;
        sent_q[e]       <= 2'd0;
        writes_q[e]     <= 2'd0;
      end else begin
        if (probe_retry && (s3_entry == 5'(e))) begin
          probe_q[e] <= 1'b1;
        end
        if (stash_valid && (stash_entry == 5'(e))) begin
          stash_q[e] <= 1'b1;
          fits_q[e]  <= stash_fits;
          enc_q[e]   <= stash_enc;
        end
        if ((s3_op == OP_SLOT) && (s3_entry == 5'(e))) begin
          seen_q[e][s3_slot]  <= 1'b1;
          found_q[e][s3_slot] <= tc_out_found;
        end
        if (pk_write && (s3_entry == 5'(e))) begin
          victims_q[e] <= victims_q[e] + new_victim_count;
        end
        if (victim_sent && (sent_q_entry == 5'(e))) begin
          sent_q[e] <= sent_q[e] + 2'd1;
          seq_q[e]  <= sent_count_q[sent_q_port];
        end
        writes_q[e] <= writes_q[e] + 2'(cmd_grant[e] && cmd_is_write[e]) - 2'(wdone_valid && (wdone_entry == 5'(e)));
      end
    end
  end

  // what the install rule decides once both slots and the compressor result are in
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if ((state_q[e] == ST_WR_WAIT) && seen_q[e][0] && (same[e] || seen_q[e][1]) && stash_q[e]) begin
        other_q[e]  <= writeback[e] && !same[e] && (fits_q[e] ? found_q[e][0] : found_q[e][1]);
        update_q[e] <= fits_q[e];
      end
    end
  end

  assign idle = (valid_q == '0) && (s0_op == OP_NONE) && (s1_op == OP_NONE) && (s2_op == OP_NONE) &&
                (s3_op == OP_NONE) && (rsp_slots_q == '0) && !pick_valid_q && !done_valid_q && !burst_waiting && !victim_waiting;

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  // every burst finds its entry waiting for it
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) burst_valid |-> valid_q[burst_entry[5:1]]);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) alloc |-> !valid_q[entry_q]);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) victim_count <= (VICTIM_BITS+1)'(VICTIM_DEPTH));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (s3_op == OP_PACK) |-> pk_out_valid);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (s3_op == OP_PACK) |-> !stash_valid);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (s3_op != OP_NONE && s3_op != OP_PACK) |-> tc_out_valid);

endmodule
