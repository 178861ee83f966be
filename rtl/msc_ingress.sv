module msc_ingress
  import msc_pkg::*;
#(
  parameter int PORT  = 0,
  parameter int DEPTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 fab_req_valid,
  output logic                 fab_req_ready,
  input  logic [2:0]           fab_req_opcode,
  input  logic [ID_BITS-1:0]   fab_req_id,
  input  logic [ADDR_BITS-1:0] fab_req_addr,
  input  logic [LINE_BITS-1:0] fab_req_data,

  input  logic                 clear_done,
  input  logic                 mbist_closed,
  input  logic                 ports_open,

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

  output logic                 cfg_valid,
  input  logic                 cfg_ready,

  output logic                 answer_valid,
  output logic [2:0]           answer_opcode,
  input  logic                 answer_ready,

  output logic                 busy
);

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 3 + ID_BITS + ADDR_BITS + LINE_BITS + HASH_BITS + 2;

  localparam logic [1:0] KIND_XBAR   = 2'd0;
  localparam logic [1:0] KIND_CFG    = 2'd1;
  localparam logic [1:0] KIND_ANSWER = 2'd2;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(DEPTH - 1)) ? '0 : slot + 1'b1;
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
  logic [COUNT_BITS-1:0] count_next;
  logic [SLOT_BITS-1:0]  write_slot_q;
  logic [SLOT_BITS-1:0]  issue_slot_q;
  logic [SLOT_BITS-1:0]  read_slot_q;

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
  logic [DEPTH-1:0]      not_cfg;

  logic [2:0]            issue_opcode;
  logic                  issue_pending;
  logic                  issue;
  logic [1:0]            issue_kind;
  logic [2:0]            issue_code;
  logic                  issue_waits_pred;

  logic [2:0]            pending_valid_q;
  logic [SLOT_BITS-1:0]  pending_slot_q [3];

  logic                  head_present;
  logic [1:0]            head_kind;
  logic [2:0]            head_code;
  logic                  victim_sent_q;
  logic                  answer_last;

  // page hash and slice at the pins
  assign pin_hash = fab_req_addr[22:6] ^ fab_req_addr[39:23];
  assign pin_slice = fab_req_addr[2:1] ^ fab_req_addr[14:13];
  assign pin_entry = {fab_req_opcode, fab_req_id, fab_req_addr, fab_req_data, pin_hash, pin_slice};

  // ready rules
  if (PORT == 0) begin : g_ready0
    assign fab_req_ready = ready_q && (!mbist_closed || is_cfg(fab_req_opcode));
  end else begin : g_ready1
    assign fab_req_ready = ready_q && !mbist_closed;
  end

  assign push = fab_req_valid && fab_req_ready;
  assign count_next = count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count_q <= '0;
      write_slot_q <= '0;
      read_slot_q <= '0;
    end else begin
      ready_q <= clear_done && count_next < COUNT_BITS'(DEPTH);
      count_q <= count_next;
      if (push) begin
        write_slot_q <= next_slot(write_slot_q);
      end
      if (pop) begin
        read_slot_q <= next_slot(read_slot_q);
      end
    end
  end

  // request storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    msc_clock_gate u_gate (
      .clk    (clk),
      .en     (push && write_slot_q == SLOT_BITS'(slot)),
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

  // issue, one entry a cycle in arrival order
  assign issue_opcode = entry_q[issue_slot_q][ENTRY_BITS-1 -: 3];
  assign issue_pending = valid_q[issue_slot_q] && !issued_q[issue_slot_q];
  assign lookup_hash = entry_q[issue_slot_q][2 +: HASH_BITS];
  assign lookup_valid = issue_pending && ports_open && issue_opcode == OP_LOOKUP;
  assign issue = issue_pending && (!lookup_valid || lookup_grant);
  assign issue_waits_pred = lookup_valid;

  always_comb begin
    issue_kind = KIND_ANSWER;
    issue_code = RSP_ERROR;
    if (is_cfg(issue_opcode) && PORT == 0) begin
      issue_kind = KIND_CFG;
    end else if (is_line(issue_opcode) && ports_open) begin
      issue_kind = KIND_XBAR;
    end else if (issue_opcode == OP_LOOKUP) begin
      issue_code = RSP_MISS;
    end else if (issue_opcode == OP_INSTALL) begin
      issue_code = RSP_DONE;
    end else if (issue_opcode == OP_WRITEBACK) begin
      issue_code = RSP_VICTIM;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot_q <= '0;
    end else if (issue) begin
      issue_slot_q <= next_slot(issue_slot_q);
    end
  end

  // prediction returns a fixed three edges after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= {pending_valid_q[1:0], issue && issue_waits_pred};
    end
  end

  always_ff @(posedge clk) begin
    pending_slot_q[0] <= issue_slot_q;
    pending_slot_q[1] <= pending_slot_q[0];
    pending_slot_q[2] <= pending_slot_q[1];
  end

  // entry state
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[slot] <= 1'b0;
        issued_q[slot] <= 1'b0;
        pred_ok_q[slot] <= 1'b0;
      end else begin
        if (push && write_slot_q == SLOT_BITS'(slot)) begin
          valid_q[slot] <= 1'b1;
          issued_q[slot] <= 1'b0;
          pred_ok_q[slot] <= 1'b0;
        end else if (pop && read_slot_q == SLOT_BITS'(slot)) begin
          valid_q[slot] <= 1'b0;
        end
        if (issue && issue_slot_q == SLOT_BITS'(slot)) begin
          issued_q[slot] <= 1'b1;
          pred_ok_q[slot] <= !issue_waits_pred;
        end
        if (pending_valid_q[2] && pending_slot_q[2] == SLOT_BITS'(slot)) begin
          pred_ok_q[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue && issue_slot_q == SLOT_BITS'(slot)) begin
        kind_q[slot] <= issue_kind;
        code_q[slot] <= issue_code;
        pred_q[slot] <= 1'b0;
      end
      if (pending_valid_q[2] && pending_slot_q[2] == SLOT_BITS'(slot)) begin
        pred_q[slot] <= lookup_pred;
      end
    end
  end

  // head of the queue
  assign head_present = valid_q[read_slot_q] && pred_ok_q[read_slot_q];
  assign head_kind = kind_q[read_slot_q];
  assign head_code = code_q[read_slot_q];
  assign {head_opcode, head_id, head_addr, head_data, head_hash, head_slice} = entry_q[read_slot_q];
  assign head_pred = pred_q[read_slot_q];

  assign head_valid = head_present && head_kind == KIND_XBAR;
  assign cfg_valid = head_present && head_kind == KIND_CFG;
  assign answer_valid = head_present && head_kind == KIND_ANSWER;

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
