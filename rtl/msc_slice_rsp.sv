module msc_slice_rsp
  import msc_pkg::*;
#(
  parameter int SIDE  = 8,
  parameter int DEPTH = 4
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  input  logic                  in_valid,
  input  logic [2:0]            in_opcode,
  input  logic [ID_BITS-1:0]    in_id,
  input  logic [ADDR_BITS-1:0]  in_addr,
  input  logic [LINE_BITS-1:0]  in_data,
  input  logic                  in_port,
  input  logic [SIDE-1:0]       in_side,

  input  logic                  done_valid,
  output logic                  done_ready,
  input  logic [ID_BITS-1:0]    done_id,
  input  logic [ADDR_BITS-1:0]  done_addr,
  input  logic                  done_port,
  input  logic [SIDE-1:0]       done_side,

  output logic                  xrsp_valid,
  input  logic                  xrsp_ready,
  output logic [2:0]            xrsp_opcode,
  output logic [ID_BITS-1:0]    xrsp_id,
  output logic [ADDR_BITS-1:0]  xrsp_addr,
  output logic [LINE_BITS-1:0]  xrsp_data,
  output logic                  xrsp_port,

  output logic                  sent_valid,
  output logic [2:0]            sent_opcode,
  output logic                  sent_port,
  output logic [SIDE-1:0]       sent_side,
  output logic [$clog2(DEPTH+1):0] held
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int WORD_BITS = 3 + ID_BITS + ADDR_BITS + 1 + SIDE;

  logic [WORD_BITS-1:0] words [DEPTH];
  logic [LINE_BITS-1:0] lines [DEPTH];
  logic [PTR_BITS:0]    write_ptr_q;
  logic [PTR_BITS:0]    read_ptr_q;
  logic [DEPTH-1:0]     entry_clock;

  logic                 out_valid_q;
  logic                 held_valid_q;
  logic [WORD_BITS-1:SIDE] out_word_q;
  logic [2:0]           held_opcode_q;
  logic                 held_port_q;
  logic [SIDE-1:0]      held_side_q;
  logic [LINE_BITS-1:0] out_data_q;

  logic                 fifo_valid;
  logic                 arrive;
  logic [LINE_BITS-1:0] arrive_data;
  logic                 out_load;
  logic                 push;
  logic                 pop;
  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] head_word;
  logic [LINE_BITS-1:0] head_data;

  // A DONE carries no line and arrives straight from the request queue, so it takes a cycle in
  // which no line response leaves the decompressor. Both join one queue in arrival order.
  assign done_ready  = !in_valid;
  assign arrive      = in_valid || done_valid;
  assign in_word     = in_valid ? {in_opcode, in_id, in_addr, in_port, in_side} : {RSP_DONE, done_id, done_addr, done_port, done_side};
  assign arrive_data = in_data & {LINE_BITS{in_valid}};

  assign fifo_valid = write_ptr_q != read_ptr_q;
  assign out_load   = !held_valid_q || xrsp_ready;
  assign pop        = out_load && fifo_valid;
  assign push       = arrive && (fifo_valid || !out_load);
  assign head_word  = words[read_ptr_q[PTR_BITS-1:0]];
  assign head_data  = lines[read_ptr_q[PTR_BITS-1:0]];

  // waiting responses
  // An entry takes every arriving response, pushed or not, so that xrsp_ready stays off the clock
  // gate enables, which the tree reaches well before the registers. The entry at the write pointer
  // is free whenever a response can arrive.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    msc_clock_gate u_gate (
      .clk    (clk),
      .en     (arrive && (write_ptr_q[PTR_BITS-1:0] == PTR_BITS'(k))),
      .test_en(test_en),
      .gclk   (entry_clock[k])
    );

    logic [WORD_BITS-1:0] word_q;
    logic [LINE_BITS-1:0] data_q;

    always_ff @(posedge entry_clock[k]) begin
      word_q <= in_word;
      data_q <= arrive_data;
    end

    assign words[k] = word_q;
    assign lines[k] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

  // output register at the pins, with a copy for the logic inside so that the pin flops drive
  // the pins alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      held_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q  <= fifo_valid || arrive;
      held_valid_q <= fifo_valid || arrive;
    end
  end

  // These registers take the plain clock and hold by an enable mux on xrsp_ready. A clock gate's
  // branch reaches them before the mean arrival that the input budget counts from, which the ready
  // path cannot afford.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_word_q <= fifo_valid ? head_word[WORD_BITS-1:SIDE] : in_word[WORD_BITS-1:SIDE];
      out_data_q <= fifo_valid ? head_data : arrive_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      {held_opcode_q, held_port_q, held_side_q} <= fifo_valid ? {head_word[WORD_BITS-1 -: 3], head_word[SIDE +: 1], head_word[SIDE-1:0]} : {in_word[WORD_BITS-1 -: 3], in_word[SIDE +: 1], in_word[SIDE-1:0]};
    end
  end

  assign xrsp_valid  = out_valid_q;
  assign {xrsp_opcode, xrsp_id, xrsp_addr, xrsp_port} = out_word_q;
  assign xrsp_data   = out_data_q;

  assign sent_valid  = held_valid_q && xrsp_ready;
  assign sent_opcode = held_opcode_q;
  assign sent_port   = held_port_q;
  assign sent_side   = held_side_q;
  assign held        = ($clog2(DEPTH+1)+1)'(write_ptr_q - read_ptr_q) + {{$clog2(DEPTH+1){1'b0}}, held_valid_q};

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) push |-> (write_ptr_q - read_ptr_q) < (PTR_BITS+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) xrsp_valid && !xrsp_ready |=> xrsp_valid && $stable(xrsp_id) && $stable(xrsp_opcode));

endmodule
