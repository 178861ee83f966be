// test model of a slice for the top's smoke test, not the design: a lookup is answered MISS with its
// prediction in data bit 0, and an install or writeback sends a predictor update with index data bit 0.
// It holds at most CAPACITY requests and fails the run on a request that breaks the channel rule.
module msc_slice
  import msc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [31:0]          scan_in,
  output logic [31:0]          scan_out,
  input  logic [1:0]           slice_id,
  input  logic [4:0]           cfg_instance,
  input  logic                 sweep_start,
  input  logic [23:0]          sweep_count,
  output logic                 sweep_done,
  output logic                 slice_idle,
  output logic                 stray_beat,
  input  logic                 xreq_valid,
  output logic                 xreq_ready,
  input  logic [2:0]           xreq_opcode,
  input  logic [ID_BITS-1:0]   xreq_id,
  input  logic [ADDR_BITS-1:0] xreq_addr,
  input  logic [LINE_BITS-1:0] xreq_data,
  input  logic                 xreq_port,
  input  logic                 xreq_pred,
  input  logic [HASH_BITS-1:0] xreq_hash,
  output logic                 xrsp_valid,
  input  logic                 xrsp_ready,
  output logic [2:0]           xrsp_opcode,
  output logic [ID_BITS-1:0]   xrsp_id,
  output logic [ADDR_BITS-1:0] xrsp_addr,
  output logic [LINE_BITS-1:0] xrsp_data,
  output logic                 xrsp_port,
  input  logic [1:0]           xrsp_vack,
  output logic                 pupd_valid,
  output logic [HASH_BITS-1:0] pupd_hash,
  output logic                 pupd_index,
  input  logic [17:0]          bist_run,
  input  logic                 bist_elem_valid,
  input  logic [2:0]           bist_elem,
  output logic [17:0]          bist_done,
  output logic [17:0]          bist_fail,
  output logic                 dram_cmd_valid,
  input  logic                 dram_cmd_ready,
  output logic                 dram_cmd_write,
  output logic [SET_BITS-1:0]  dram_cmd_set,
  input  logic                 dram_rd_valid,
  input  logic [BEAT_BITS-1:0] dram_rd_data,
  output logic                 dram_wr_valid,
  input  logic                 dram_wr_ready,
  output logic [BEAT_BITS-1:0] dram_wr_data
);

  typedef struct packed {
    logic [2:0]           opcode;
    logic [ID_BITS-1:0]   id;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
    logic                 port;
    logic                 pred;
    logic [HASH_BITS-1:0] hash;
  } request_t;

  typedef struct packed {
    logic [2:0]           opcode;
    logic [ID_BITS-1:0]   id;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
    logic                 port;
  } response_t;

  localparam int CAPACITY = 6;

  logic      rst_q;
  logic      ready_seen;
  logic      gap_seen;
  int        held;
  logic      sweep_start_q;
  logic [23:0] sweep_count_q;
  logic [2:0] bist_elem_q;
  logic      bist_elem_valid_q;
  logic [17:0] bist_run_q;
  logic      in_valid_q;
  request_t  in_q;
  request_t  queue [$];
  response_t responses [$];
  request_t  current;
  bit        busy;
  int        reads_left;
  int        sweep_left;
  int        victims_sent;
  int        victims_acked;
  int        requests_seen;
  int        errors_seen = 0;
  int        margin;

  assign scan_out = '0;
  assign dram_cmd_write = 1'b0;
  assign dram_wr_valid = 1'b0;
  assign dram_wr_data = '0;

  // pin registers
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    sweep_start_q <= sweep_start;
    sweep_count_q <= sweep_count;
    bist_run_q <= bist_run;
    bist_elem_valid_q <= bist_elem_valid;
    bist_elem_q <= bist_elem;
  end

  // input register, then the queue, then the command register
  // Every request on the pins is taken, so ready is kept only while the one on the pins now and
  // the two that the top can send before it sees ready fall all fit.
  assign held = queue.size() + int'(in_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      xreq_ready <= 1'b0;
      ready_seen <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      in_valid_q <= xreq_valid;
      in_q <= '{xreq_opcode, xreq_id, xreq_addr, xreq_data, xreq_port, xreq_pred, xreq_hash};
      xreq_ready <= held + int'(xreq_valid) + margin <= CAPACITY;
      ready_seen <= xreq_ready;
      gap_seen <= xreq_valid && xreq_opcode != OP_LOOKUP && W != 64;
    end
  end

  // a margin one short, for the run that shows the capacity check fails
  initial begin
    margin = $test$plusargs("break_credit") ? 1 : 2;
  end

  // the channel rule
  always @(posedge clk) begin
    if (rst_n && xreq_valid && !ready_seen) begin
      $display("ERROR slice %0d: request without ready in the cycle before", slice_id);
      errors_seen++;
    end
    if (rst_n && xreq_valid && gap_seen) begin
      $display("ERROR slice %0d: request in the cycle after a line request", slice_id);
      errors_seen++;
    end
    if (held > CAPACITY) begin
      $display("ERROR slice %0d: %0d requests held, room for %0d", slice_id, held, CAPACITY);
      errors_seen++;
    end
  end

  always @(posedge clk) begin
    pupd_valid <= 1'b0;
    stray_beat <= dram_rd_valid;
    if (!rst_n) begin
      queue.delete();
      responses.delete();
      busy = 1'b0;
      dram_cmd_valid <= 1'b0;
      xrsp_valid <= 1'b0;
      sweep_done <= 1'b0;
      sweep_left = 0;
      victims_sent = 0;
      victims_acked = 0;
      requests_seen = 0;
      reads_left = 0;
    end else begin
      // commands: one read per lookup, a second one when address bit 5 is set; installs read both
      // candidate slots unless they coincide
      if (dram_cmd_valid && dram_cmd_ready) begin
        reads_left--;
        if (reads_left == 0) begin
          dram_cmd_valid <= 1'b0;
          busy = 1'b0;
          if (current.opcode == OP_LOOKUP) begin
            responses.push_back('{RSP_MISS, current.id, current.addr, LINE_BITS'(current.pred), current.port});
          end else begin
            if (current.opcode == OP_WRITEBACK && current.data[1]) begin
              responses.push_back('{RSP_VICTIM, current.id, current.addr, current.data, current.port});
              victims_sent++;
            end
            responses.push_back('{RSP_DONE, current.id, current.addr, '0, current.port});
            pupd_valid <= 1'b1;
            pupd_hash <= current.hash;
            pupd_index <= current.data[0];
          end
        end
      end
      if (!busy && queue.size() != 0) begin
        current = queue.pop_front();
        busy = 1'b1;
        dram_cmd_valid <= 1'b1;
        dram_cmd_set <= current.addr[22:0];
        if (current.opcode == OP_LOOKUP) begin
          reads_left = current.addr[5] ? 2 : 1;
        end else begin
          reads_left = (current.addr[0] == current.addr[30]) ? 1 : 2;
        end
      end

      // the queue entry is taken one edge after it is written
      if (in_valid_q) begin
        queue.push_back(in_q);
        requests_seen++;
      end

      // response register
      if (!xrsp_valid || xrsp_ready) begin
        xrsp_valid <= responses.size() != 0;
        if (responses.size() != 0) begin
          {xrsp_opcode, xrsp_id, xrsp_addr, xrsp_data, xrsp_port} <= responses.pop_front();
        end
      end
      victims_acked += int'(xrsp_vack[0]) + int'(xrsp_vack[1]);

      // sweep
      if (sweep_start_q) begin
        sweep_done <= 1'b0;
        sweep_left = int'(sweep_count_q);
      end else if (sweep_left > 0) begin
        sweep_left--;
        if (sweep_left == 0) begin
          sweep_done <= 1'b1;
        end
      end
    end
    slice_idle <= rst_n && !in_valid_q && queue.size() == 0 && !busy && responses.size() == 0 && !xrsp_valid && victims_sent == victims_acked;
  end

  // the real collars, macros idle in function
  for (genvar macro = 0; macro < 18; macro++) begin : g_macro
    msc_rf_64x64 u_rf (
      .clk            (clk),
      .rst_n          (rst_q),
      .we             (1'b0),
      .waddr          (6'd0),
      .wdata          (64'd0),
      .wmask          (64'd0),
      .re             (1'b0),
      .raddr          (6'd0),
      .rdata          (),
      .bist_run       (bist_run_q[macro]),
      .bist_elem_valid(bist_elem_valid_q),
      .bist_elem      (bist_elem_q),
      .bist_done      (bist_done[macro]),
      .bist_fail      (bist_fail[macro])
    );
  end

endmodule
