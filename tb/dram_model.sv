module dram_model #(
  parameter int CHANNEL = 0,
  parameter int LATENCY = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [22:0]  cmd_set,
  output logic         rd_valid,
  output logic [287:0] rd_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [287:0] wr_data,
  input  logic         stray_request,
  input  int           stall_percent,
  input  logic         hold_command,
  input  logic         hold_write,
  input  int           read_delay,
  input  int           extra_latency,
  output logic         seen_valid,
  output logic         seen_write,
  output logic [22:0]  seen_set,
  output logic [575:0] seen_burst,
  output logic         busy,
  output int           error_count
);

  localparam int COMMAND_DEPTH = 8;
  localparam int BEAT_DEPTH = 8;
  // beats may trail their command without bound; this only catches beats that never come
  localparam int WRITE_DATA_WAIT = 1000;

  typedef struct packed {
    logic        write;
    logic [22:0] set;
    longint      t;
  } command_t;

  typedef struct packed {
    longint       due;
    logic [575:0] burst;
  } return_t;

  logic [575:0] storage[int];
  command_t     commands[$];
  logic [287:0] beats[$];
  return_t      returns[$];
  longint       cycle;
  longint       last_due;
  bit           second_beat;
  logic [287:0] held_beat;
  bit           cmd_waiting;
  command_t     cmd_held;
  bit           wr_waiting;
  logic [287:0] wr_held;
  int           strays_pending;
  bit           late_reported;
  int           orphan_cycles;

  initial begin
    cmd_ready = 1'b0;
    wr_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    seen_valid = 1'b0;
    seen_write = 1'b0;
    seen_set = '0;
    seen_burst = '0;
    busy = 1'b0;
    error_count = 0;
    cycle = 0;
    last_due = 0;
    second_beat = 0;
    cmd_waiting = 0;
    wr_waiting = 0;
    strays_pending = 0;
    late_reported = 0;
    orphan_cycles = 0;
  end

  function automatic void fail(string text);
    error_count++;
    $display("BENCH ERROR: DRAM channel %0d at %0d: %s", CHANNEL, cycle, text);
  endfunction

  function automatic int write_commands();
    int count;
    count = 0;
    foreach (commands[i]) if (commands[i].write) count++;
    return count;
  endfunction

  function automatic bit reads_outstanding();
    foreach (commands[i]) if (!commands[i].write) return 1;
    return returns.size() != 0 || second_beat;
  endfunction

  always @(posedge clk) begin
    command_t head;
    return_t entry;
    logic [575:0] burst;
    cycle++;
    seen_valid <= 1'b0;
    if (!rst_n) begin
      // a reset drops every transfer in flight and keeps the stored bursts
      commands.delete();
      beats.delete();
      returns.delete();
      second_beat = 0;
      cmd_waiting = 0;
      wr_waiting = 0;
      late_reported = 0;
      orphan_cycles = 0;
      last_due = 0;
      rd_valid <= 1'b0;
      cmd_ready <= 1'b0;
      wr_ready <= 1'b0;
      if (stray_request) strays_pending++;
      busy <= strays_pending != 0;
    end else begin

      // handshake rules
      if (cmd_waiting && !(cmd_valid && cmd_write == cmd_held.write && cmd_set == cmd_held.set))
        fail("command withdrawn or changed before it was accepted");
      if (wr_waiting && !(wr_valid && wr_data == wr_held))
        fail("write beat withdrawn or changed before it was accepted");
      if ($isunknown(cmd_valid) || $isunknown(wr_valid)) fail("unknown valid on the command or write channel");
      cmd_waiting = cmd_valid && !cmd_ready;
      cmd_held.write = cmd_write;
      cmd_held.set = cmd_set;
      wr_waiting = wr_valid && !wr_ready;
      wr_held = wr_data;

      // accept
      if (cmd_valid && cmd_ready) begin
        head.write = cmd_write;
        head.set = cmd_set;
        head.t = cycle;
        if ($isunknown(cmd_set) || $isunknown(cmd_write)) fail("unknown command fields");
        commands.push_back(head);
      end
      if (wr_valid && wr_ready) beats.push_back(wr_data);

      // commands in order, one a cycle
      if (commands.size() != 0) begin
        head = commands[0];
        if (head.write) begin
          if (beats.size() >= 2) begin
            burst = {beats[1], beats[0]};
            void'(beats.pop_front());
            void'(beats.pop_front());
            storage[int'(head.set)] = burst;
            void'(commands.pop_front());
            seen_valid <= 1'b1;
            seen_write <= 1'b1;
            seen_set <= head.set;
            seen_burst <= burst;
            late_reported = 0;
          end else if (cycle - head.t > WRITE_DATA_WAIT && !late_reported) begin
            fail($sformatf("write command to set %06h has %0d of its two beats after %0d cycles", head.set,
                           beats.size(), WRITE_DATA_WAIT));
            late_reported = 1;
          end
        // Room for one read every two cycles over the whole latency, extra latency included, so that a
        // read never waits at the head for a return place while the writes behind it stall.
        end else if (returns.size() < (LATENCY + extra_latency) / 2) begin
          // an if, not ?:, because the simulator reads a missing key's default, which random start fills
          if (storage.exists(int'(head.set))) burst = storage[int'(head.set)];
          else burst = '0;
          entry.burst = burst;
          entry.due = head.t + LATENCY + extra_latency + read_delay;
          if (entry.due < last_due + 2) entry.due = last_due + 2;
          last_due = entry.due;
          returns.push_back(entry);
          void'(commands.pop_front());
          seen_valid <= 1'b1;
          seen_write <= 1'b0;
          seen_set <= head.set;
          seen_burst <= burst;
        end
      end

      // beats that no write command claims
      if (beats.size() > 2 * write_commands()) orphan_cycles++;
      else orphan_cycles = 0;
      if (orphan_cycles == WRITE_DATA_WAIT)
        fail($sformatf("%0d write beat(s) wait %0d cycles with no write command", beats.size(), WRITE_DATA_WAIT));

      // read beats, two a burst, no ready
      if (stray_request) strays_pending++;
      if (second_beat) begin
        rd_valid <= 1'b1;
        rd_data <= held_beat;
        second_beat = 0;
      end else if (returns.size() != 0 && returns[0].due <= cycle) begin
        entry = returns.pop_front();
        rd_valid <= 1'b1;
        rd_data <= entry.burst[287:0];
        held_beat = entry.burst[575:288];
        second_beat = 1;
      end else if (strays_pending != 0 && !reads_outstanding()) begin
        rd_valid <= 1'b1;
        rd_data <= {9{$urandom()}};
        strays_pending--;
      end else begin
        rd_valid <= 1'b0;
      end

      // optional backpressure, which the controller may apply on both channels, at random or held
      // low by the bench for long stretches
      cmd_ready <= commands.size() < COMMAND_DEPTH && $urandom_range(99) >= stall_percent && !hold_command;
      wr_ready <= beats.size() < BEAT_DEPTH && $urandom_range(99) >= stall_percent && !hold_write;
      busy <= commands.size() != 0 || beats.size() != 0 || returns.size() != 0 || second_beat || strays_pending != 0;
    end
  end

endmodule
