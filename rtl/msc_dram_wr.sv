module msc_dram_wr
  import msc_pkg::*;
#(
  parameter int SIDE  = 8,
  parameter int DEPTH = 8
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  input  logic                  push_valid,
  input  logic                  push_zero,
  input  logic [5:0]            push_entry,
  input  logic [SIDE-1:0]       push_side,
  input  logic [SET_BITS-1:0]   push_set,
  output logic [3:0]            count,

  output logic                  cmd_valid,
  output logic [SET_BITS-1:0]   cmd_set,
  input  logic                  cmd_load,
  input  logic                  cmd_accept,

  input  logic                  pack_re,
  input  logic [5:0]            pack_raddr,
  output logic                  pack_space,

  output logic                  wbuf_re,
  output logic [5:0]            wbuf_raddr,
  input  logic [BURST_BITS-1:0] wbuf_rdata,

  output logic                  dram_wr_valid,
  input  logic                  dram_wr_ready,
  output logic [BEAT_BITS-1:0]  dram_wr_data,

  output logic                  done_valid,
  output logic [SIDE-1:0]       done_side,
  output logic                  busy
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic                zero_q  [DEPTH];
  logic [5:0]          entry_q [DEPTH];
  logic [SIDE-1:0]     side_q  [DEPTH];
  logic [SET_BITS-1:0] set_q   [DEPTH];
  logic [PTR_BITS:0]   write_ptr_q;
  logic [PTR_BITS:0]   head_ptr_q;
  logic [PTR_BITS:0]   fetch_ptr_q;
  logic [PTR_BITS:0]   cmd_ptr_q;
  logic [PTR_BITS:0]   accept_ptr_q;
  logic [PTR_BITS:0]   finish_ptr_q;
  logic [PTR_BITS:0]   done_ptr_q;
  logic                full_q;

  logic                re_q;
  logic [5:0]          raddr_q;
  logic [1:0]          fetch_pipe_q;
  logic [1:0]          pack_pipe_q;
  logic                slot_full_q;
  logic [PTR_BITS:0]   fetch_at_q [2];
  logic [PTR_BITS:0]   slot_at_q;
  logic                ahead_full_q;
  logic [BURST_BITS-1:0] ahead_data_q;

  logic                beat_valid_q;
  logic                beat_q;
  logic [BEAT_BITS-1:0] beat_data_q;
  logic [BEAT_BITS-1:0] hold_data_q;
  logic                done_valid_q;
  logic [SIDE-1:0]     done_side_q;

  logic                head_valid;
  logic                head_zero;
  logic                fetch_valid;
  logic                fetch_zero;
  logic                fetch_want;
  logic                fetch_issue;
  logic                beat_free;
  logic                load_zero;
  logic                load_slot;
  logic                load_ahead;
  logic                move_ahead;
  logic [2:0]          held;
  logic                leaving;
  logic                read_room;
  logic                landing;
  logic                lost;
  logic                ahead_clock;
  logic                last_taken;
  logic                beat_load;
  logic                burst_ready;
  logic                beat_next;
  logic [BEAT_BITS-1:0] beat_data;
  logic                beat_clock;
  logic                hold_clock;
  logic                done_ready;

  assign head_valid  = head_ptr_q != write_ptr_q;
  assign head_zero   = zero_q[head_ptr_q[PTR_BITS-1:0]];
  assign fetch_valid = fetch_ptr_q != write_ptr_q;
  assign fetch_zero  = zero_q[fetch_ptr_q[PTR_BITS-1:0]];

  // beat path
  assign last_taken = beat_valid_q && beat_q && dram_wr_ready;
  assign beat_free  = !beat_valid_q || last_taken;
  assign load_zero  = beat_free && head_valid && head_zero;
  assign load_ahead = beat_free && head_valid && !head_zero && ahead_full_q;
  assign load_slot  = beat_free && head_valid && !head_zero && !ahead_full_q && slot_full_q;

  // The read register passes a fetched burst on to the ahead register whenever that is free, so the
  // next read can be issued while the current burst still waits for the pins. A read starts while
  // the bursts in flight, in the read register and in the ahead register number at most one, or two
  // with one of them leaving in this cycle if the last beat is taken. The ready is left out of that
  // decision, because it arrives too late for the pack pick of the request queue. When the ready
  // stays low, a read can then land on a fetched burst that had nowhere to go. That burst and the
  // reads behind it are dropped and fetched again from the write buffer, which keeps every burst
  // until its write is done.
  assign move_ahead  = slot_full_q && !ahead_full_q && !load_slot;
  assign held        = 3'(fetch_pipe_q[0]) + 3'(fetch_pipe_q[1]) + 3'(slot_full_q) + 3'(ahead_full_q);
  assign leaving     = head_valid && !head_zero && (ahead_full_q || slot_full_q) && (!beat_valid_q || beat_q);
  assign read_room   = (held <= 3'd1) || ((held == 3'd2) && leaving);
  assign fetch_want  = fetch_valid && !fetch_zero && read_room;
  assign fetch_issue = fetch_want && !pack_re;
  assign landing     = fetch_pipe_q[1] || pack_pipe_q[1];
  assign lost        = landing && slot_full_q && !load_slot && !move_ahead;

  // The free place at the write pointer is written in every cycle, and a push only moves the
  // pointer, to keep the late push valid off the enables of the queue.
  always_ff @(posedge clk) begin
    if (!full_q) begin
      zero_q[write_ptr_q[PTR_BITS-1:0]]  <= push_zero;
      entry_q[write_ptr_q[PTR_BITS-1:0]] <= push_entry;
      side_q[write_ptr_q[PTR_BITS-1:0]]  <= push_side;
      set_q[write_ptr_q[PTR_BITS-1:0]]   <= push_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      head_ptr_q   <= '0;
      fetch_ptr_q  <= '0;
      cmd_ptr_q    <= '0;
      accept_ptr_q <= '0;
      finish_ptr_q <= '0;
      done_ptr_q   <= '0;
      full_q       <= 1'b0;
      re_q         <= 1'b0;
      fetch_pipe_q <= 2'b00;
      pack_pipe_q  <= 2'b00;
      slot_full_q  <= 1'b0;
      ahead_full_q <= 1'b0;
    end else begin
      if (push_valid) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      full_q <= (write_ptr_q + (PTR_BITS+1)'(push_valid) - done_ptr_q - (PTR_BITS+1)'(done_ready)) == (PTR_BITS+1)'(DEPTH);
      if (load_zero || load_ahead || load_slot) begin
        head_ptr_q <= head_ptr_q + 1'b1;
      end

      // commands, last beats and dones, each in queue order
      if (cmd_load) begin
        cmd_ptr_q <= cmd_ptr_q + 1'b1;
      end
      if (cmd_accept) begin
        accept_ptr_q <= accept_ptr_q + 1'b1;
      end
      if (last_taken) begin
        finish_ptr_q <= finish_ptr_q + 1'b1;
      end
      if (done_ready) begin
        done_ptr_q <= done_ptr_q + 1'b1;
      end

      // zero bursts need no read, so the fetch pointer steps over them
      if (lost) begin
        fetch_ptr_q <= slot_at_q;
      end else if (fetch_issue || (fetch_valid && fetch_zero)) begin
        fetch_ptr_q <= fetch_ptr_q + 1'b1;
      end

      re_q         <= fetch_issue || pack_re;
      fetch_pipe_q <= lost ? 2'b00 : {fetch_pipe_q[0], fetch_issue};
      pack_pipe_q  <= {pack_pipe_q[0], pack_re};
      if (lost) begin
        slot_full_q <= 1'b0;
      end else if (fetch_pipe_q[1]) begin
        slot_full_q <= 1'b1;
      end else if (load_slot || move_ahead) begin
        slot_full_q <= 1'b0;
      end
      if (move_ahead) begin
        ahead_full_q <= 1'b1;
      end else if (load_ahead) begin
        ahead_full_q <= 1'b0;
      end
    end
  end

  // queue places of the bursts in flight and in the read register
  always_ff @(posedge clk) begin
    fetch_at_q[0] <= fetch_ptr_q;
    fetch_at_q[1] <= fetch_at_q[0];
    if (fetch_pipe_q[1]) begin
      slot_at_q <= fetch_at_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      raddr_q <= entry_q[fetch_ptr_q[PTR_BITS-1:0]];
    end else if (pack_re) begin
      raddr_q <= pack_raddr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_q       <= 1'b0;
    end else if (load_zero || load_ahead || load_slot) begin
      beat_valid_q <= 1'b1;
      beat_q       <= 1'b0;
    end else if (beat_valid_q && dram_wr_ready) begin
      beat_valid_q <= !beat_q;
      beat_q       <= 1'b1;
    end
  end

  // The clock gates open by state alone, because the tree reaches them well before the registers
  // and dram_wr_ready arrives too late for their enables. The ready selects the hold path of the
  // beat register instead. The second beat is taken into the hold register whenever it is free,
  // also while the last beat waits, and again in the cycle the burst is loaded.
  assign beat_load   = load_zero || load_ahead || load_slot;
  assign burst_ready = head_valid && (head_zero || ahead_full_q || slot_full_q);
  assign beat_next   = !beat_valid_q || dram_wr_ready;
  assign beat_data   = (beat_valid_q && !beat_q) ? hold_data_q :
                       head_zero                 ? '0 :
                       ahead_full_q              ? ahead_data_q[BEAT_BITS-1:0] : wbuf_rdata[BEAT_BITS-1:0];

  // loaded by state alone, also in a cycle where the burst goes straight to the beat register
  msc_clock_gate u_ahead_gate (
    .clk    (clk),
    .en     (slot_full_q && !ahead_full_q),
    .test_en(test_en),
    .gclk   (ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    ahead_data_q <= wbuf_rdata;
  end

  msc_clock_gate u_beat_gate (
    .clk    (clk),
    .en     (beat_valid_q || burst_ready),
    .test_en(test_en),
    .gclk   (beat_clock)
  );

  msc_clock_gate u_hold_gate (
    .clk    (clk),
    .en     (burst_ready && (!beat_valid_q || beat_q)),
    .test_en(test_en),
    .gclk   (hold_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (beat_next) begin
      beat_data_q <= beat_data;
    end
  end

  always_ff @(posedge hold_clock) begin
    hold_data_q <= head_zero    ? '0 :
                   ahead_full_q ? ahead_data_q[BURST_BITS-1:BEAT_BITS] : wbuf_rdata[BURST_BITS-1:BEAT_BITS];
  end

  // A write command is offered once its burst has reached the beat register, so the controller sees
  // beat 0 at least a cycle before the command. A burst is done when its last beat has left and its
  // command has been accepted, in either order, and it is reported a cycle later to keep both
  // readies off the counters of the queue and the sweep.
  assign done_ready = (done_ptr_q != finish_ptr_q) && (done_ptr_q != accept_ptr_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= done_ready;
    end
  end

  always_ff @(posedge clk) begin
    done_side_q <= side_q[done_ptr_q[PTR_BITS-1:0]];
  end

  assign cmd_valid     = cmd_ptr_q != head_ptr_q;
  assign cmd_set       = set_q[cmd_ptr_q[PTR_BITS-1:0]];
  assign count         = 4'(write_ptr_q - done_ptr_q);
  assign pack_space    = read_room;
  assign wbuf_re       = re_q;
  assign wbuf_raddr    = raddr_q;
  assign dram_wr_valid = beat_valid_q;
  assign dram_wr_data  = beat_data_q;
  assign done_valid    = done_valid_q;
  assign done_side     = done_side_q;
  assign busy          = (done_ptr_q != write_ptr_q) || done_valid_q;

  // Assertions start at this unit's first reset, because a run may start from random state.
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) push_valid |-> !full_q);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) full_q == ((write_ptr_q - done_ptr_q) == (PTR_BITS+1)'(DEPTH)));

  // a command never passes its burst, and a burst is done only after its command
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) cmd_load |-> cmd_valid);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) cmd_accept |-> accept_ptr_q != cmd_ptr_q);
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) done_ready |-> (done_ptr_q != head_ptr_q));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) pack_re |-> pack_space);

  // one read a cycle, and a burst is dropped only after the ready was low at the last beat
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(fetch_issue && pack_re));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(fetch_pipe_q[1] && pack_pipe_q[1]));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) lost |-> $past(beat_valid_q && !dram_wr_ready, 2));
  assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) move_ahead |-> !ahead_full_q);

endmodule
