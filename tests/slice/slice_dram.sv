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

      // commands
      if (cmd_valid && cmd_ready) begin
        if (cmd_write) begin
          write_sets.push_back(int'(cmd_set));
          writes <= writes + 1;
        end else begin
          // the slice holds a set until its write data has gone out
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

      // write beats
      if (wr_valid && wr_ready) begin
        if (!have_low) begin
          low_beat <= wr_data;
          have_low <= 1'b1;
        end else begin
          if (write_sets.size() == 0) begin
            errors <= errors + 1;
            $display("slice_dram: write data with no write command");
          end else begin
            memory[write_sets.pop_front()] = {wr_data, low_beat};
          end
          have_low <= 1'b0;
        end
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
