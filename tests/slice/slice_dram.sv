module slice_dram
  import msc_pkg::*;
#(
  parameter int LATENCY = 24
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic                  cmd_write,
  input  logic [SET_BITS-1:0]   cmd_set,
  output logic                  rd_valid,
  output logic [BEAT_BITS-1:0]  rd_data,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [BEAT_BITS-1:0]  wr_data,
  input  logic                  stall,
  input  logic                  wr_stall
);

  logic [BURST_BITS-1:0] memory [int];
  int                    write_sets [$];
  logic [BURST_BITS-1:0] write_bursts [$];
  int                    write_commands;
  int                    first_beats;
  bit                    cmd_waiting;
  int                    read_sets [$];
  longint                read_due [$];
  longint                cycle;
  logic [BEAT_BITS-1:0]  low_beat;
  bit                    have_low;
  int                    beat;
  logic [BURST_BITS-1:0] burst;
  int                    reads;
  int                    writes;
  int                    errors;

  assign cmd_ready = !stall;
  assign wr_ready  = !wr_stall;

  function automatic logic [BURST_BITS-1:0] peek(int set);
    if (memory.exists(set)) begin
      return memory[set];
    end
    return '0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      write_sets.delete();
      write_bursts.delete();
      write_commands = 0;
      first_beats    = 0;
      cmd_waiting    = 0;
      read_sets.delete();
      read_due.delete();
      have_low <= 1'b0;
      beat     <= 0;
      rd_valid <= 1'b0;
      cycle    <= 0;
      reads    <= 0;
      writes   <= 0;
      errors   <= 0;
    end else begin
      cycle <= cycle + 1;

      // Beat 0 of each burst must be on the write channel no later than the first cycle of its
      // write command, so that a write never holds up the commands behind it.
      if (cmd_valid && cmd_write && !cmd_waiting) begin
        if ((first_beats <= write_commands) && !(wr_valid && !have_low && (first_beats == write_commands))) begin
          errors <= errors + 1;
          $display("slice_dram: write command %0d to set %0d ahead of its data", write_commands, cmd_set);
        end
        write_commands++;
      end
      cmd_waiting = cmd_valid && !cmd_ready;

      // commands
      if (cmd_valid && cmd_ready) begin
        if (cmd_write) begin
          write_sets.push_back(int'(cmd_set));
          writes <= writes + 1;
        end else begin
          // the slice holds a set until its write has taken effect
          foreach (write_sets[k]) begin
            if (write_sets[k] == int'(cmd_set)) begin
              errors <= errors + 1;
              $display("slice_dram: read of set %0d passes a write still without data", cmd_set);
            end
          end
          read_sets.push_back(int'(cmd_set));
          read_due.push_back(cycle + LATENCY);
          reads <= reads + 1;
        end
      end

      // write beats, paired with their commands in order
      if (wr_valid && wr_ready) begin
        if (!have_low) begin
          low_beat <= wr_data;
          have_low <= 1'b1;
          first_beats++;
        end else begin
          write_bursts.push_back({wr_data, low_beat});
          have_low <= 1'b0;
        end
      end
      while ((write_sets.size() != 0) && (write_bursts.size() != 0)) begin
        memory[write_sets.pop_front()] = write_bursts.pop_front();
      end

      // read beats, one burst every two cycles
      rd_valid <= 1'b0;
      if (beat == 1) begin
        rd_valid <= 1'b1;
        rd_data  <= burst[BURST_BITS-1:BEAT_BITS];
        beat     <= 0;
      end else if (read_due.size() != 0 && read_due[0] <= cycle) begin
        burst = peek(read_sets[0]);
        void'(read_sets.pop_front());
        void'(read_due.pop_front());
        rd_valid <= 1'b1;
        rd_data  <= burst[BEAT_BITS-1:0];
        beat     <= 1;
      end
    end
  end

endmodule
