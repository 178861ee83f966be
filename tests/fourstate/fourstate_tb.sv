`ifndef FOURSTATE_DUT
`define FOURSTATE_DUT phoebe_msc
`endif

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import msc_pkg::*;

  localparam int SWEEP_SETS = 4;
  localparam int MAX_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [143:0] scan_in = '0;
  wire  [143:0] scan_out;

  always #0.3545ns clk = ~clk;

  // fabric ports

  logic [1:0]        req_valid = '0;
  wire  [1:0]        req_ready;
  logic [1:0][2:0]   req_opcode = '0;
  logic [1:0][7:0]   req_id = '0;
  logic [1:0][39:0]  req_addr = '0;
  logic [1:0][511:0] req_data = '0;
  wire  [1:0]        rsp_valid;
  logic [1:0]        rsp_ready = '1;
  wire  [1:0][2:0]   rsp_opcode;
  wire  [1:0][7:0]   rsp_id;
  wire  [1:0][39:0]  rsp_addr;
  wire  [1:0][511:0] rsp_data;

  // DRAM controller ports

  wire  [3:0]        cmd_valid;
  logic [3:0]        cmd_ready = '1;
  wire  [3:0]        cmd_write;
  wire  [3:0][22:0]  cmd_set;
  logic [3:0]        rd_valid = '0;
  logic [3:0][287:0] rd_data = '0;
  wire  [3:0]        wr_valid;
  logic [3:0]        wr_ready = '1;
  wire  [3:0][287:0] wr_data;

  `FOURSTATE_DUT dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fab0_req_valid  (req_valid[0]),
    .fab0_req_ready  (req_ready[0]),
    .fab0_req_opcode (req_opcode[0]),
    .fab0_req_id     (req_id[0]),
    .fab0_req_addr   (req_addr[0]),
    .fab0_req_data   (req_data[0]),
    .fab0_rsp_valid  (rsp_valid[0]),
    .fab0_rsp_ready  (rsp_ready[0]),
    .fab0_rsp_opcode (rsp_opcode[0]),
    .fab0_rsp_id     (rsp_id[0]),
    .fab0_rsp_addr   (rsp_addr[0]),
    .fab0_rsp_data   (rsp_data[0]),
    .fab1_req_valid  (req_valid[1]),
    .fab1_req_ready  (req_ready[1]),
    .fab1_req_opcode (req_opcode[1]),
    .fab1_req_id     (req_id[1]),
    .fab1_req_addr   (req_addr[1]),
    .fab1_req_data   (req_data[1]),
    .fab1_rsp_valid  (rsp_valid[1]),
    .fab1_rsp_ready  (rsp_ready[1]),
    .fab1_rsp_opcode (rsp_opcode[1]),
    .fab1_rsp_id     (rsp_id[1]),
    .fab1_rsp_addr   (rsp_addr[1]),
    .fab1_rsp_data   (rsp_data[1]),
    .dram0_cmd_valid (cmd_valid[0]),
    .dram0_cmd_ready (cmd_ready[0]),
    .dram0_cmd_write (cmd_write[0]),
    .dram0_cmd_set   (cmd_set[0]),
    .dram0_rd_valid  (rd_valid[0]),
    .dram0_rd_data   (rd_data[0]),
    .dram0_wr_valid  (wr_valid[0]),
    .dram0_wr_ready  (wr_ready[0]),
    .dram0_wr_data   (wr_data[0]),
    .dram1_cmd_valid (cmd_valid[1]),
    .dram1_cmd_ready (cmd_ready[1]),
    .dram1_cmd_write (cmd_write[1]),
    .dram1_cmd_set   (cmd_set[1]),
    .dram1_rd_valid  (rd_valid[1]),
    .dram1_rd_data   (rd_data[1]),
    .dram1_wr_valid  (wr_valid[1]),
    .dram1_wr_ready  (wr_ready[1]),
    .dram1_wr_data   (wr_data[1]),
    .dram2_cmd_valid (cmd_valid[2]),
    .dram2_cmd_ready (cmd_ready[2]),
    .dram2_cmd_write (cmd_write[2]),
    .dram2_cmd_set   (cmd_set[2]),
    .dram2_rd_valid  (rd_valid[2]),
    .dram2_rd_data   (rd_data[2]),
    .dram2_wr_valid  (wr_valid[2]),
    .dram2_wr_ready  (wr_ready[2]),
    .dram2_wr_data   (wr_data[2]),
    .dram3_cmd_valid (cmd_valid[3]),
    .dram3_cmd_ready (cmd_ready[3]),
    .dram3_cmd_write (cmd_write[3]),
    .dram3_cmd_set   (cmd_set[3]),
    .dram3_rd_valid  (rd_valid[3]),
    .dram3_rd_data   (rd_data[3]),
    .dram3_wr_valid  (wr_valid[3]),
    .dram3_wr_ready  (wr_ready[3]),
    .dram3_wr_data   (wr_data[3])
  );

  // DRAM controllers: every read returns an all-zero burst, which is an invalid slot
  int reads_pending[4] = '{0, 0, 0, 0};
  int beat_phase[4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (rst_n !== 1'b1) begin
        reads_pending[n] = 0;
        beat_phase[n] = 0;
        rd_valid[n] <= 1'b0;
      end else begin
        if (cmd_valid[n] === 1'b1 && cmd_ready[n] && cmd_write[n] === 1'b0) reads_pending[n]++;
        if (reads_pending[n] > 0) begin
          rd_valid[n] <= 1'b1;
          beat_phase[n]++;
          if (beat_phase[n] == 2) begin
            beat_phase[n] = 0;
            reads_pending[n]--;
          end
        end else begin
          rd_valid[n] <= 1'b0;
        end
      end
    end
  end

  // sampled outputs, one line a cycle after the falling edge

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    $display("FOURSTATE_SIGNALS rst_n fab0_req_ready fab1_req_ready fab0_rsp_valid fab1_rsp_valid %s %s",
             "dram0_cmd_valid dram1_cmd_valid dram2_cmd_valid dram3_cmd_valid",
             "dram0_wr_valid dram1_wr_valid dram2_wr_valid dram3_wr_valid");
    $display("FOURSTATE_QUALIFIED fab0_rsp_valid:fab0_rsp_opcode,fab0_rsp_id,fab0_rsp_addr %s %s",
             "fab1_rsp_valid:fab1_rsp_opcode,fab1_rsp_id,fab1_rsp_addr",
             "dram0_cmd_valid:dram0_cmd_write,dram0_cmd_set dram1_cmd_valid:dram1_cmd_write,dram1_cmd_set dram2_cmd_valid:dram2_cmd_write,dram2_cmd_set dram3_cmd_valid:dram3_cmd_write,dram3_cmd_set");
  end

  always @(negedge clk) begin
    $display("FOURSTATE %0d %b %b %b %b %b %b %b %b %b %b %b %b %b | %b,%b,%b %b,%b,%b %b,%b %b,%b %b,%b %b,%b",
             cycle, rst_n, req_ready[0], req_ready[1], rsp_valid[0], rsp_valid[1],
             cmd_valid[0], cmd_valid[1], cmd_valid[2], cmd_valid[3],
             wr_valid[0], wr_valid[1], wr_valid[2], wr_valid[3],
             rsp_opcode[0], rsp_id[0], rsp_addr[0], rsp_opcode[1], rsp_id[1], rsp_addr[1],
             cmd_write[0], cmd_set[0], cmd_write[1], cmd_set[1], cmd_write[2], cmd_set[2],
             cmd_write[3], cmd_set[3]);
  end

  initial begin
    repeat (MAX_CYCLES) @(posedge clk);
    $display("FOURSTATE_FAIL watchdog after %0d cycles", MAX_CYCLES);
    $finish;
  end

  // requests

  task automatic request(input int port, input logic [2:0] opcode, input logic [7:0] id,
                         input logic [39:0] addr, input logic [127:0] value, output logic [2:0] answer,
                         output logic [127:0] result);
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_opcode[port] = opcode;
    req_id[port] = id;
    req_addr[port] = addr;
    req_data[port] = '0;
    req_data[port][127:0] = value;
    do @(posedge clk); while (req_ready[port] !== 1'b1);
    @(negedge clk);
    req_valid[port] = 1'b0;
    do @(posedge clk); while (!(rsp_valid[port] === 1'b1 && rsp_id[port] === id && rsp_opcode[port] !== RSP_VICTIM));
    answer = rsp_opcode[port];
    result = rsp_data[port][127:0];
  endtask

  logic [2:0]   answer;
  logic [127:0] result;

  // power-up in reset, every register and memory unknown
  // rst_n starts low rather than unknown, because an unknown rst_n releases the synchronizer in
  // simulation (its if takes the else branch) and the slices would leave reset with unknown state
  initial begin
    repeat (10) @(posedge clk);
    #0.1ns rst_n = 1'b1;

    // the first request waits at the port through the predictor clear
    request(0, OP_CFG_WR, 8'd1, 40'(CFG_SWEEP), 128'(SWEEP_SETS), answer, result);
    if (answer !== RSP_DONE) $display("FOURSTATE_FAIL SWEEP answered %b", answer);

    // closed-state answers, then the ports open
    request(1, OP_LOOKUP, 8'd2, 40'h00_0000_0100, '0, answer, result);
    do begin
      request(0, OP_CFG_RD, 8'd3, 40'(CFG_STATUS), '0, answer, result);
      if (answer !== RSP_DONE) $display("FOURSTATE_FAIL STATUS answered %b", answer);
    end while (result[2] !== 1'b1 && cycle < MAX_CYCLES - 200);

    // one lookup in each slice, all miss in the swept sets
    for (int slice = 0; slice < 4; slice++) begin
      request(slice % 2, OP_LOOKUP, 8'(16 + slice), 40'(slice << 1), '0, answer, result);
      if (answer !== RSP_MISS) $display("FOURSTATE_FAIL lookup in slice %0d answered %b", slice, answer);
    end

    repeat (20) @(negedge clk);
    $display("FOURSTATE_END %0d", cycle);
    $finish;
  end

endmodule
