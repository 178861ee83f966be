module msc_ingress
  import msc_pkg::*;
#(
  parameter int PORT  = 0,
  parameter int DEPTH = 6,
  parameter int ROUTE_COPIES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 accept_enable,

  input  logic                 fab_req_valid,
  output logic                 fab_req_ready,
  input  logic [2:0]           fab_req_opcode,
  input  logic [ID_BITS-1:0]   fab_req_id,
  input  logic [ADDR_BITS-1:0] fab_req_addr,
  input  logic [LINE_BITS-1:0] fab_req_data,

  input  logic                 clear_done,
  input  logic                 mbist_closed,
  input  logic                 start_done,
  input  logic                 start_hold_in,
  output logic                 start_hold,
  input  logic                 ports_open,
  input  logic                 crossbar_open,

  output logic                 lookup_valid,
  output logic [HASH_BITS-1:0] lookup_hash,
  input  logic                 lookup_grant,
  input  logic                 lookup_pred,

  output logic                 head_valid,
  output logic [1:0]           head_slice,
  output logic [2:0]           head_opcode,
  output logic [ID_BITS-1:0]   head_id,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [LINE_BITS-1:0] head_data,
  output logic [HASH_BITS-1:0] head_hash,
  output logic                 head_pred,
  input  logic                 head_pop,
  output logic [ROUTE_COPIES-1:0]      head_route_valid,
  output logic [ROUTE_COPIES-1:0][1:0] head_route_slice,

  output logic                 cfg_valid,
  input  logic                 cfg_ready,

  output logic                 answer_valid,
  output logic [2:0]           answer_opcode,
  input  logic                 answer_ready,
  input  logic                 slice_final,

  output logic                 busy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 3 + ID_BITS + ADDR_BITS + LINE_BITS + HASH_BITS + 2;
  localparam int SELECT_COPIES = 4;
  localparam int SENT_BITS = 8;

  localparam logic [1:0] KIND_XBAR   = 2'd0;
  localparam logic [1:0] KIND_CFG    = 2'd1;
  localparam logic [1:0] KIND_ANSWER = 2'd2;

  function automatic logic [DEPTH-1:0] next_slot(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  function automatic logic is_cfg(input logic [2:0] opcode);
    return opcode == OP_CFG_WR || opcode == OP_CFG_RD;
  endfunction

  function automatic logic is_line(input logic [2:0] opcode);
    return opcode == OP_LOOKUP || opcode == OP_INSTALL || opcode == OP_WRITEBACK;
  endfunction

  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_stay;
  logic [COUNT_BITS-1:0] count_push;
  logic [DEPTH-1:0]      write_slot_q;
  logic [DEPTH-1:0]      issue_slot_q;
  logic [DEPTH-1:0]      read_slot_q;

  logic [HASH_BITS-1:0]  pin_hash;
  logic [1:0]            pin_slice;
  logic [ENTRY_BITS-1:0] pin_entry;
  logic [ENTRY_BITS-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  logic [DEPTH-1:0]      valid_q;
  logic [DEPTH-1:0]      issued_q;
  logic [DEPTH-1:0]      pred_ok_q;
  logic [DEPTH-1:0]      pred_q;
  logic [1:0]            kind_q [DEPTH];
  logic [2:0]            code_q [DEPTH];
  logic [DEPTH-1:0]      valid_kept;
  logic [DEPTH-1:0]      pred_ok_kept;
  logic [DEPTH-1:0]      valid_d;
  logic [DEPTH-1:0]      issued_d;
  logic [DEPTH-1:0]      pred_ok_d;
  logic [DEPTH-1:0]      pred_d;
  logic [1:0]            kind_d [DEPTH];
  logic [2:0]            code_d [DEPTH];
  logic [DEPTH-1:0]      read_slot_d;
  logic [1:0]            head_kind_d;
  logic [2:0]            head_code_d;
  logic [DEPTH-1:0]      not_cfg;

  logic [ENTRY_BITS-1:0] head_entry_q;
  logic [ENTRY_BITS-1:0] next_stored;
  logic [DEPTH-1:0]      next_read_slot;
  logic [DEPTH-1:0]      select_copy_q [SELECT_COPIES];
  logic                  head_load;
  logic [DEPTH-1:0]      advance_slot;
  logic [2 + HASH_BITS:0] advance_stored;
  logic [2 + HASH_BITS:0] advance_value;
  logic [2 + HASH_BITS:0] stay_value;
  logic [2 + HASH_BITS:0] pin_candidate;
  logic [2 + HASH_BITS:0] candidate_q;
  logic                  candidate_valid_q;
  logic                  advance_pending;
  logic                  advance_write;
  logic                  stay_write;
  logic                  head_follows_pins;
  logic [2:0]            issue_opcode;
  logic                  issue_pending;
  logic                  issue;
  logic [1:0]            issue_kind;
  logic [2:0]            issue_code;
  logic                  issue_waits_pred;

  logic [1:0]            pending_valid_q;
  logic [DEPTH-1:0]      pending_slot_q [2];
  logic [DEPTH-1:0]      pred_load_q;

  logic                  head_present;
  logic [ROUTE_COPIES-1:0]      route_present_q;
  logic [ROUTE_COPIES-1:0][1:0] route_kind_q;
  logic [ROUTE_COPIES-1:0][1:0] route_slice_q;
  logic [1:0]            head_kind;
  logic [2:0]            head_code;
  logic                  victim_sent_q;
  logic                  answer_last;
  logic                  head_closed;
  logic                  answer_free;
  logic                  answer_victim;
  logic                  pop_q;
  logic [SENT_BITS-1:0]  sent_q;
  logic [SENT_BITS-1:0]  sent_d;
  logic                  sent_zero_q;
  logic                  take_ready;

  // page hash and slice at the pins
  assign pin_hash = fab_req_addr[22:6] ^ fab_req_addr[39:23];
  assign pin_slice = fab_req_addr[2:1] ^ fab_req_addr[14:13];
  assign pin_entry = {fab_req_opcode, fab_req_id, fab_req_addr, fab_req_data, pin_hash, pin_slice};

  // ready rules
  // accept_enable is the reset synchronizer's output, which falls with rst_n, so that the ready is low
  // at an edge where rst_n is low while the registered reset is still on its way. It gates the port
  // alone: a request the logic takes at that edge is cleared by the reset at the next, and the raw
  // reset reaches no register through the port.
  // both ports close from the edge that accepts a write to BIST_START on port 0 until the
  // configuration unit takes it, and from then on the sequencer holds them closed or the start is refused
  if (PORT == 0) begin : g_ready0
    logic [2:0] starts_q;
    logic       start_seen;

    assign start_seen = push && fab_req_opcode == OP_CFG_WR && fab_req_addr[11:0] == CFG_BIST_START;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        starts_q <= '0;
      end else begin
        starts_q <= starts_q + 3'(start_seen) - 3'(start_done);
      end
    end

    assign start_hold = starts_q != '0;
    assign take_ready = ready_q && (!(mbist_closed || start_hold || start_hold_in) || is_cfg(fab_req_opcode));
  end else begin : g_ready1
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_start_done;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_start_done = start_done;
    assign start_hold = 1'b0;
    assign take_ready = ready_q && !(mbist_closed || start_hold_in);
  end

  assign fab_req_ready = take_ready && accept_enable;

  // The accept selects between values formed from registers alone, so that a fabric input
  // passes only the accept gate and a load mux before its first register. The hold delay that
  // the input budgets need then lies on legs without logic.
  assign push = fab_req_valid && take_ready;
  assign count_stay = count_q - COUNT_BITS'(pop);
  assign count_push = count_q + COUNT_BITS'(!pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count_q <= '0;
      write_slot_q <= DEPTH'(1);
      read_slot_q <= DEPTH'(1);
    end else begin
      if (push) begin
        ready_q <= clear_done && count_push < COUNT_BITS'(DEPTH);
        count_q <= count_push;
      end else begin
        ready_q <= clear_done && count_stay < COUNT_BITS'(DEPTH);
        count_q <= count_stay;
      end
      if (push) begin
        write_slot_q <= next_slot(write_slot_q);
      end
      if (pop) begin
        read_slot_q <= next_slot(read_slot_q);
      end
    end
  end

  // request storage
  // The write slot is free whenever ready_q is high, so it takes the pins on ready_q alone and a
  // push only advances the slot. The fabric's valid comes too late for a clock gate's enable.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    msc_clock_gate u_gate (
      .clk    (clk),
      .en     (ready_q && write_slot_q[slot]),
      .test_en(test_en),
      .gclk   (entry_clk[slot])
    );

    logic [ENTRY_BITS-1:0] stored_q;

    always_ff @(posedge entry_clk[slot]) begin
      stored_q <= pin_entry;
    end

    assign entry_q[slot] = stored_q;

    assign not_cfg[slot] = PORT != 0 || !is_cfg(entry_q[slot][ENTRY_BITS-1 -: 3]);
  end

  // the opcode and hash at the issue slot have their own register, so that the bank arbitration
  // starts from a register and not from the slot select
  assign advance_slot = next_slot(issue_slot_q);
  assign pin_candidate = {fab_req_opcode, pin_hash};

  always_comb begin
    advance_stored = '0;
    next_stored = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      advance_stored = advance_stored | ({entry_q[slot][ENTRY_BITS-1 -: 3], entry_q[slot][2 +: HASH_BITS]} & {(3 + HASH_BITS){advance_slot[slot]}});
      for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
        next_stored[bit_index] = next_stored[bit_index] | (entry_q[slot][bit_index] & select_copy_q[bit_index * SELECT_COPIES / ENTRY_BITS][slot]);
      end
    end
  end

  // A slot that the write slot reaches holds nothing yet, so the candidate takes the pins there
  // whether or not the fabric pushes, and only its valid follows the push.
  assign advance_write = (write_slot_q & advance_slot) != '0;
  assign stay_write = !candidate_valid_q && (write_slot_q & issue_slot_q) != '0;
  assign advance_value = advance_write ? pin_candidate : advance_stored;
  assign stay_value = stay_write ? pin_candidate : candidate_q;

  assign advance_pending = (valid_q & ~issued_q & advance_slot) != '0;

  always_ff @(posedge clk) begin
    candidate_q <= issue ? advance_value : stay_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else if (push) begin
      candidate_valid_q <= issue ? advance_pending || advance_write : candidate_valid_q || stay_write;
    end else begin
      candidate_valid_q <= issue ? advance_pending : candidate_valid_q;
    end
  end

  // issue, one entry a cycle in arrival order
  assign issue_opcode = candidate_q[HASH_BITS +: 3];
  assign issue_pending = candidate_valid_q;
  assign lookup_hash = candidate_q[HASH_BITS-1:0];
  assign lookup_valid = issue_pending && ports_open && issue_opcode == OP_LOOKUP;
  assign issue = issue_pending && (!lookup_valid || lookup_grant);
  assign issue_waits_pred = lookup_valid;

  always_comb begin
    issue_kind = KIND_ANSWER;
    if (is_cfg(issue_opcode) && PORT == 0) begin
      issue_kind = KIND_CFG;
    end else if (is_line(issue_opcode) && ports_open) begin
      issue_kind = KIND_XBAR;
    end
  end

  // closed-state answer, kept also for a line request that is issued to the crossbar
  always_comb begin
    issue_code = RSP_ERROR;
    if (issue_opcode == OP_LOOKUP) begin
      issue_code = RSP_MISS;
    end else if (issue_opcode == OP_INSTALL) begin
      issue_code = RSP_DONE;
    end else if (issue_opcode == OP_WRITEBACK) begin
      issue_code = RSP_VICTIM;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot_q <= DEPTH'(1);
    end else if (issue) begin
      issue_slot_q <= next_slot(issue_slot_q);
    end
  end

  // prediction returns a fixed three edges after the grant, into the slot decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      pred_load_q <= '0;
    end else begin
      pending_valid_q <= {pending_valid_q[0], issue && issue_waits_pred};
      pred_load_q <= pending_slot_q[1] & {DEPTH{pending_valid_q[1]}};
    end
  end

  always_ff @(posedge clk) begin
    pending_slot_q[0] <= issue_slot_q;
    pending_slot_q[1] <= pending_slot_q[0];
  end

  // entry state, with the head's own state registered from the next values
  // The write slot is free, and issue and prediction never reach it in the cycle of a push, so
  // the push only overrides the values kept without it.
  always_comb begin
    valid_kept = valid_q;
    pred_ok_kept = pred_ok_q;
    issued_d = issued_q;
    pred_d = pred_q;
    kind_d = kind_q;
    code_d = code_q;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pop && read_slot_q[slot]) begin
        valid_kept[slot] = 1'b0;
      end
      if (issue && issue_slot_q[slot]) begin
        issued_d[slot] = 1'b1;
        pred_ok_kept[slot] = !issue_waits_pred;
        kind_d[slot] = issue_kind;
        code_d[slot] = issue_code;
      end
      if (pred_load_q[slot]) begin
        pred_ok_kept[slot] = 1'b1;
      end
      // a closed-state answer that has sent its victim stays an answer, whatever the ports do
      if (answer_victim && read_slot_q[slot]) begin
        kind_d[slot] = KIND_ANSWER;
      end
      if (push && write_slot_q[slot]) begin
        issued_d[slot] = 1'b0;
      end
      // the prediction comes from the far end of the strip, so it passes a single AND-OR
      pred_d[slot] = (pred_load_q[slot] && lookup_pred) || (!pred_load_q[slot] && !(issue && issue_slot_q[slot]) && pred_q[slot]);
    end
  end

  assign valid_d = push ? valid_kept | write_slot_q : valid_kept;
  assign pred_ok_d = push ? pred_ok_kept & ~write_slot_q : pred_ok_kept;

  assign next_read_slot = next_slot(read_slot_q);
  assign read_slot_d = pop ? next_read_slot : read_slot_q;

  // the slot that the head copy loads from is kept in several registers, each driving a share of
  // the entry bits, because one register cannot drive all 582 multiplexers in time
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (!rst_n) begin
        select_copy_q[copy] <= next_slot(DEPTH'(1));
      end else if (pop) begin
        select_copy_q[copy] <= next_slot(next_read_slot);
      end
    end
  end

  always_comb begin
    head_kind_d = '0;
    head_code_d = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_kind_d = head_kind_d | (kind_d[slot] & {2{read_slot_d[slot]}});
      head_code_d = head_code_d | (code_d[slot] & {3{read_slot_d[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      issued_q <= '0;
      pred_ok_q <= '0;
      head_present <= 1'b0;
    end else begin
      valid_q <= valid_d;
      issued_q <= issued_d;
      pred_ok_q <= pred_ok_d;
      head_present <= (valid_kept & pred_ok_kept & read_slot_d) != '0;
    end
  end

  // the head's prediction is registered like its kind, since it crosses the die to the far hub
  always_ff @(posedge clk) begin
    pred_q <= pred_d;
    kind_q <= kind_d;
    code_q <= code_d;
    head_kind <= head_kind_d;
    head_code <= head_code_d;
    head_pred <= (pred_d & read_slot_d) != '0;
  end

  // the head entry is copied into its own register ahead of time, so that the crossbar starts from
  // a register and not from the slot select, and its load follows the slice's ready late in the
  // cycle, so it takes an enable at the flops and not a clock gate, whose enable is due earlier
  // An empty queue's head follows the pins in every cycle and keeps what the push brings, so the
  // fabric's valid never reaches this register's select.
  assign head_follows_pins = ready_q && write_slot_q == read_slot_q;
  assign head_load = pop || head_follows_pins;

  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry_q <= (write_slot_q & next_read_slot) != '0 ? pin_entry : next_stored;
    end else if (head_load) begin
      head_entry_q <= pin_entry;
    end
  end

  assign {head_opcode, head_id, head_addr, head_data, head_hash, head_slice} = head_entry_q;

  // copies of the head's valid, kind and slice
  // Each copy steers a share of the payload in the hubs, because one select tree across the strip
  // to 600 multiplexers at the far slice took most of the cycle.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < ROUTE_COPIES; copy++) begin
      if (!rst_n) begin
        route_present_q[copy] <= 1'b0;
      end else begin
        route_present_q[copy] <= (valid_kept & pred_ok_kept & read_slot_d) != '0;
      end
      route_kind_q[copy] <= head_kind_d;
      if (pop) begin
        route_slice_q[copy] <= (write_slot_q & next_read_slot) != '0 ? pin_slice : next_stored[1:0];
      end else if (head_load) begin
        route_slice_q[copy] <= pin_slice;
      end
    end
  end

  for (genvar copy = 0; copy < ROUTE_COPIES; copy++) begin : g_route
    assign head_route_valid[copy] = route_present_q[copy] && route_kind_q[copy] == KIND_XBAR;
    assign head_route_slice[copy] = route_slice_q[copy];
  end

  // A crossbar request at the head while the crossbar is closed for a sweep gets its closed-state
  // answer, so that it never waits for the sweep. The hubs hold on the same crossbar_open.
  assign head_closed = head_kind == KIND_XBAR && !crossbar_open;
  assign head_valid = head_present && head_kind == KIND_XBAR;
  assign cfg_valid = head_present && head_kind == KIND_CFG;
  assign answer_valid = head_present && (head_kind == KIND_ANSWER || head_closed) && answer_free;
  assign answer_victim = answer_valid && answer_ready && !answer_last;

  // requests of this port in the slices
  // A closed-state answer waits until every request that this port sent to a slice has had its
  // final response, so that it never passes an earlier request of the same line.
  assign sent_d = sent_q + SENT_BITS'(pop_q) - SENT_BITS'(slice_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      sent_q <= '0;
      sent_zero_q <= 1'b1;
    end else begin
      pop_q <= head_pop;
      sent_q <= sent_d;
      sent_zero_q <= sent_d == '0;
    end
  end

  assign answer_free = head_code == RSP_ERROR || (sent_zero_q && !pop_q);

  // a closed-port writeback answers with its own line as a victim, then done
  assign answer_opcode = (head_code == RSP_VICTIM && victim_sent_q) ? RSP_DONE : head_code;
  assign answer_last = head_code != RSP_VICTIM || victim_sent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_sent_q <= 1'b0;
    end else if (answer_valid && answer_ready) begin
      victim_sent_q <= !answer_last;
    end
  end

  assign pop = head_pop || (cfg_valid && cfg_ready) || (answer_valid && answer_ready && answer_last);

  assign busy = |(valid_q & not_cfg);

endmodule
