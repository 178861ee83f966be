`timescale 1ns/1ps

module top_tb;
  import msc_pkg::*;
  import sram_fault_pkg::*;

  typedef struct packed {
    logic [2:0]           opcode;
    logic [ID_BITS-1:0]   id;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
  } packet_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   break_expect = 1'b0;

  logic [1:0]                 req_valid = '0;
  logic [1:0]                 req_ready;
  packet_t                    req_packet [2];
  logic [1:0]                 rsp_valid;
  logic [1:0]                 rsp_ready = 2'b11;
  packet_t                    rsp_packet [2];

  logic [3:0]                 cmd_valid;
  logic [3:0]                 cmd_ready = '1;
  logic [3:0]                 cmd_write;
  logic [3:0][SET_BITS-1:0]   cmd_set;
  logic [3:0]                 rd_valid = '0;
  logic [3:0]                 wr_valid;
  logic [3:0][BEAT_BITS-1:0]  wr_data;

  packet_t send_queue [2][$];
  packet_t rsp_queue [2][$];
  int      accept_cycle [2];
  int      first_cmd_cycle [4];
  int      first_xrsp_cycle [4];
  int      response_cycle [2];
  int      accepted [2];
  int      lookups_sent = 0;
  bit      bist_window = 1'b0;
  int      bist_window_from = 0;
  bit      closed_seen = 1'b0;
  int      second_probes_expected = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  phoebe_msc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .fab0_req_valid (req_valid[0]),
    .fab0_req_ready (req_ready[0]),
    .fab0_req_opcode(req_packet[0].opcode),
    .fab0_req_id    (req_packet[0].id),
    .fab0_req_addr  (req_packet[0].addr),
    .fab0_req_data  (req_packet[0].data),
    .fab0_rsp_valid (rsp_valid[0]),
    .fab0_rsp_ready (rsp_ready[0]),
    .fab0_rsp_opcode(rsp_packet[0].opcode),
    .fab0_rsp_id    (rsp_packet[0].id),
    .fab0_rsp_addr  (rsp_packet[0].addr),
    .fab0_rsp_data  (rsp_packet[0].data),
    .fab1_req_valid (req_valid[1]),
    .fab1_req_ready (req_ready[1]),
    .fab1_req_opcode(req_packet[1].opcode),
    .fab1_req_id    (req_packet[1].id),
    .fab1_req_addr  (req_packet[1].addr),
    .fab1_req_data  (req_packet[1].data),
    .fab1_rsp_valid (rsp_valid[1]),
    .fab1_rsp_ready (rsp_ready[1]),
    .fab1_rsp_opcode(rsp_packet[1].opcode),
    .fab1_rsp_id    (rsp_packet[1].id),
    .fab1_rsp_addr  (rsp_packet[1].addr),
    .fab1_rsp_data  (rsp_packet[1].data),
    .dram0_cmd_valid(cmd_valid[0]),
    .dram0_cmd_ready(cmd_ready[0]),
    .dram0_cmd_write(cmd_write[0]),
    .dram0_cmd_set  (cmd_set[0]),
    .dram0_rd_valid (rd_valid[0]),
    .dram0_rd_data  ('0),
    .dram0_wr_valid (wr_valid[0]),
    .dram0_wr_ready (1'b1),
    .dram0_wr_data  (wr_data[0]),
    .dram1_cmd_valid(cmd_valid[1]),
    .dram1_cmd_ready(cmd_ready[1]),
    .dram1_cmd_write(cmd_write[1]),
    .dram1_cmd_set  (cmd_set[1]),
    .dram1_rd_valid (rd_valid[1]),
    .dram1_rd_data  ('0),
    .dram1_wr_valid (wr_valid[1]),
    .dram1_wr_ready (1'b1),
    .dram1_wr_data  (wr_data[1]),
    .dram2_cmd_valid(cmd_valid[2]),
    .dram2_cmd_ready(cmd_ready[2]),
    .dram2_cmd_write(cmd_write[2]),
    .dram2_cmd_set  (cmd_set[2]),
    .dram2_rd_valid (rd_valid[2]),
    .dram2_rd_data  ('0),
    .dram2_wr_valid (wr_valid[2]),
    .dram2_wr_ready (1'b1),
    .dram2_wr_data  (wr_data[2]),
    .dram3_cmd_valid(cmd_valid[3]),
    .dram3_cmd_ready(cmd_ready[3]),
    .dram3_cmd_write(cmd_write[3]),
    .dram3_cmd_set  (cmd_set[3]),
    .dram3_rd_valid (rd_valid[3]),
    .dram3_rd_data  ('0),
    .dram3_wr_valid (wr_valid[3]),
    .dram3_wr_ready (1'b1),
    .dram3_wr_data  (wr_data[3])
  );

  // request drivers, one packet at a time per port, changed only away from the rising edge
  for (genvar port = 0; port < 2; port++) begin : g_port
    always @(posedge clk) begin
      if (!rst_n) begin
        send_queue[port].delete();
        rsp_queue[port].delete();
      end
      if (req_valid[port] && req_ready[port]) begin
        accept_cycle[port] = cycle;
        accepted[port]++;
        if (bist_window && cycle > bist_window_from && (dut.ports_closed || !closed_seen) && (port == 1 || (req_packet[port].opcode != OP_CFG_WR && req_packet[port].opcode != OP_CFG_RD))) begin
          errors++;
          $display("ERROR cycle %0d: port %0d accepted opcode %0d during BIST", cycle, port, req_packet[port].opcode);
        end
        if (port == 0 && req_packet[port].opcode == OP_CFG_WR && req_packet[port].addr[11:0] == CFG_BIST_START
            && req_packet[port].data[ALL_MACROS-1:0] != '0) begin
          bist_window = 1'b1;
          bist_window_from = cycle;
        end
      end
      if (rsp_valid[port] && rsp_ready[port]) begin
        rsp_queue[port].push_back(rsp_packet[port]);
        response_cycle[port] = cycle;
      end
    end

    always @(negedge clk) begin
      if (!rst_n) begin
        req_valid[port] <= 1'b0;
      end else if (!req_valid[port] || accept_cycle[port] == cycle - 1) begin
        if (send_queue[port].size() != 0) begin
          req_packet[port] <= send_queue[port].pop_front();
          req_valid[port] <= 1'b1;
        end else begin
          req_valid[port] <= 1'b0;
        end
      end
    end
  end

  // the window closes at the edge the accept of a start is seen and opens when the collars are done
  always @(posedge clk) begin
    if (dut.ports_closed) begin
      closed_seen <= 1'b1;
    end else if (closed_seen) begin
      closed_seen <= 1'b0;
      bist_window = 1'b0;
    end
  end

  // first command seen on each channel since the last clear of the record
  for (genvar slice = 0; slice < 4; slice++) begin : g_cmd
    always @(posedge clk) begin
      if (cmd_valid[slice] && first_cmd_cycle[slice] < 0) begin
        first_cmd_cycle[slice] = cycle;
      end
      if (dut.xrsp_valid[slice] && first_xrsp_cycle[slice] < 0) begin
        first_xrsp_cycle[slice] = cycle;
      end
    end
  end

  // with no read of its own in flight, a held word may differ from its macro word only for the few
  // edges around a write
  int stale_cycles [4][2];
  bit watch_held = 1'b0;

  function automatic void watch(input int bank, input int port, input bit valid, input logic [5:0] loading,
                                input logic [7:0] addr, input logic [127:0] word, input logic [127:0] stored);
    if (watch_held && valid && loading[port] == 1'b0 && loading[port + 2] == 1'b0 && loading[port + 4] == 1'b0
        && word !== stored) begin
      stale_cycles[bank][port]++;
      if (stale_cycles[bank][port] == 5) begin
        errors++;
        $display("ERROR cycle %0d: bank %0d port %0d held word %h stale", cycle, bank, port, addr);
      end
    end else begin
      stale_cycles[bank][port] = 0;
    end
  endfunction

  always @(posedge clk) begin
    watch(0, 0, dut.u_predictor.u_bank0.held_valid[0], {dut.u_predictor.u_bank0.from_read_q, dut.u_predictor.look_read_q[0]}, dut.u_predictor.u_bank0.held_addr[0], dut.u_predictor.u_bank0.g_held[0].word_q, dut.u_predictor.u_bank0.u_sram.u_macro.memory[dut.u_predictor.u_bank0.held_addr[0]]);
    watch(0, 1, dut.u_predictor.u_bank0.held_valid[1], {dut.u_predictor.u_bank0.from_read_q, dut.u_predictor.look_read_q[0]}, dut.u_predictor.u_bank0.held_addr[1], dut.u_predictor.u_bank0.g_held[1].word_q, dut.u_predictor.u_bank0.u_sram.u_macro.memory[dut.u_predictor.u_bank0.held_addr[1]]);
    watch(1, 0, dut.u_predictor.u_bank1.held_valid[0], {dut.u_predictor.u_bank1.from_read_q, dut.u_predictor.look_read_q[1]}, dut.u_predictor.u_bank1.held_addr[0], dut.u_predictor.u_bank1.g_held[0].word_q, dut.u_predictor.u_bank1.u_sram.u_macro.memory[dut.u_predictor.u_bank1.held_addr[0]]);
    watch(1, 1, dut.u_predictor.u_bank1.held_valid[1], {dut.u_predictor.u_bank1.from_read_q, dut.u_predictor.look_read_q[1]}, dut.u_predictor.u_bank1.held_addr[1], dut.u_predictor.u_bank1.g_held[1].word_q, dut.u_predictor.u_bank1.u_sram.u_macro.memory[dut.u_predictor.u_bank1.held_addr[1]]);
    watch(2, 0, dut.u_predictor.u_bank2.held_valid[0], {dut.u_predictor.u_bank2.from_read_q, dut.u_predictor.look_read_q[2]}, dut.u_predictor.u_bank2.held_addr[0], dut.u_predictor.u_bank2.g_held[0].word_q, dut.u_predictor.u_bank2.u_sram.u_macro.memory[dut.u_predictor.u_bank2.held_addr[0]]);
    watch(2, 1, dut.u_predictor.u_bank2.held_valid[1], {dut.u_predictor.u_bank2.from_read_q, dut.u_predictor.look_read_q[2]}, dut.u_predictor.u_bank2.held_addr[1], dut.u_predictor.u_bank2.g_held[1].word_q, dut.u_predictor.u_bank2.u_sram.u_macro.memory[dut.u_predictor.u_bank2.held_addr[1]]);
    watch(3, 0, dut.u_predictor.u_bank3.held_valid[0], {dut.u_predictor.u_bank3.from_read_q, dut.u_predictor.look_read_q[3]}, dut.u_predictor.u_bank3.held_addr[0], dut.u_predictor.u_bank3.g_held[0].word_q, dut.u_predictor.u_bank3.u_sram.u_macro.memory[dut.u_predictor.u_bank3.held_addr[0]]);
    watch(3, 1, dut.u_predictor.u_bank3.held_valid[1], {dut.u_predictor.u_bank3.from_read_q, dut.u_predictor.look_read_q[3]}, dut.u_predictor.u_bank3.held_addr[1], dut.u_predictor.u_bank3.g_held[1].word_q, dut.u_predictor.u_bank3.u_sram.u_macro.memory[dut.u_predictor.u_bank3.held_addr[1]]);
  end

  // control outputs known from the fourth edge of reset on, through the synchronizer and reset register
  bit reset_seen = 1'b0;
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      reset_seen <= reset_seen || reset_edges >= 2;
    end
    if (reset_seen && $isunknown({req_ready, rsp_valid})) begin
      errors++;
      $display("ERROR cycle %0d: unknown ready or valid at a fabric port", cycle);
    end
    for (int port = 0; port < 2; port++) begin
      if (reset_seen && rsp_valid[port] && $isunknown({rsp_packet[port].opcode, rsp_packet[port].id, rsp_packet[port].addr})) begin
        errors++;
        $display("ERROR cycle %0d: unknown response fields on port %0d", cycle, port);
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input int port, input logic [2:0] opcode, input logic [ID_BITS-1:0] id,
                      input logic [ADDR_BITS-1:0] addr, input logic [LINE_BITS-1:0] data);
    send_queue[port].push_back('{opcode, id, addr, data});
    if (opcode == OP_LOOKUP) begin
      lookups_sent++;
      if (addr[5] && dut.ports_open) begin
        second_probes_expected++;
      end
    end
  endtask

  task automatic receive(input int port, output packet_t packet);
    int waited;
    waited = 0;
    while (rsp_queue[port].size() == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (rsp_queue[port].size() == 0) begin
      check(1'b0, $sformatf("no response on port %0d", port));
      packet = '0;
    end else begin
      packet = rsp_queue[port].pop_front();
    end
  endtask

  task automatic expect_response(input int port, input logic [2:0] opcode, input logic [ID_BITS-1:0] id,
                                 input logic [ADDR_BITS-1:0] addr, input logic [LINE_BITS-1:0] data,
                                 input string what);
    packet_t packet;
    receive(port, packet);
    check(packet.opcode == opcode && packet.id == id && packet.addr == addr && packet.data == data,
          $sformatf("%s: got opcode %0d id %0d addr %h data %h", what, packet.opcode, packet.id, packet.addr, packet.data[127:0]));
  endtask

  task automatic cfg_read(input int port, input logic [11:0] register_address, output packet_t packet);
    send(port, OP_CFG_RD, 8'hc0, {28'h0, register_address}, '0);
    receive(port, packet);
  endtask

  task automatic cfg_write(input logic [11:0] register_address, input logic [127:0] value, output logic [2:0] answer);
    packet_t packet;
    send(0, OP_CFG_WR, 8'hc1, {28'h0, register_address}, LINE_BITS'(value));
    receive(0, packet);
    answer = packet.opcode;
    if (register_address == CFG_BIST_START && answer == RSP_ERROR && !dut.ports_closed && !closed_seen) begin
      bist_window = 1'b0;
    end
  endtask

  function automatic logic [ADDR_BITS-1:0] page_address(input logic [16:0] hash, input logic [5:0] offset);
    return {hash[16:0], 17'h0, offset} ^ 40'h0;
  endfunction

  function automatic logic [1:0] slice_of(input logic [ADDR_BITS-1:0] addr);
    return addr[2:1] ^ addr[14:13];
  endfunction

  task automatic reset_block();
    rst_n = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // tests
  task automatic test_clear();
    int released;
    released = -1;
    reset_block();
    for (int count = 0; count < 400 && released < 0; count++) begin
      @(posedge clk);
      if (req_ready[0]) begin
        released = count;
      end
      check(req_ready[0] == req_ready[1], "both ports open together");
    end
    $display("FIGURE clear_cycles %0d", released);
    check(released >= 256 && released < 270, $sformatf("ready after the clear, seen at %0d", released));
  endtask

  task automatic test_config();
    packet_t packet;
    logic [2:0] answer;
    cfg_read(0, CFG_ID, packet);
    check(packet.opcode == RSP_DONE && packet.data[39:0] == {8'(W), ID_VALUE}, "ID register");
    cfg_read(0, CFG_STATUS, packet);
    check(packet.data[4:0] == 5'b00001, $sformatf("status after reset %b", packet.data[4:0]));
    cfg_read(1, CFG_ID, packet);
    check(packet.opcode == RSP_ERROR, "configuration on port 1 answers ERROR");
    cfg_read(0, 12'h0ff, packet);
    check(packet.opcode == RSP_ERROR, "unlisted register answers ERROR");
    cfg_write(CFG_INSTANCE, 128'h1b, answer);
    check(answer == RSP_DONE, "INSTANCE write");
    cfg_read(0, CFG_INSTANCE, packet);
    check(packet.data[4:0] == 5'h1b, "INSTANCE read back");
    check(dut.instance_number == 5'h1b, "INSTANCE reaches the slices");
    cfg_write(CFG_SWEEP, 128'h0, answer);
    check(answer == RSP_ERROR, "sweep of 0 sets");
    cfg_write(CFG_SWEEP, 128'h80_0001, answer);
    check(answer == RSP_ERROR, "sweep of more than 2^23 sets");
    cfg_write(CFG_SWEEP, 128'h1_0000_0000, answer);
    check(answer == RSP_ERROR, "sweep of zero sets in bits 23:0, upper bits ignored");
    cfg_write(CFG_ID, 128'h1, answer);
    check(answer == RSP_ERROR, "write to a read-only register");
    send(0, 3'd3, 8'h33, 40'h123, '0);
    expect_response(0, RSP_ERROR, 8'h33, 40'h123, '0, "reserved opcode");
  endtask

  task automatic test_closed();
    logic [LINE_BITS-1:0] line;
    line = {16{32'hdead_beef}};
    foreach (first_cmd_cycle[slice]) first_cmd_cycle[slice] = -1;
    send(0, OP_LOOKUP, 8'h01, 40'h12345, '0);
    expect_response(0, RSP_MISS, 8'h01, 40'h12345, '0, "closed lookup");
    send(1, OP_INSTALL, 8'h02, 40'h12346, line);
    expect_response(1, RSP_DONE, 8'h02, 40'h12346, '0, "closed install");
    send(1, OP_WRITEBACK, 8'h03, 40'h12347, line);
    expect_response(1, RSP_VICTIM, 8'h03, 40'h12347, line, "closed writeback victim");
    expect_response(1, RSP_DONE, 8'h03, 40'h12347, '0, "closed writeback done");
    wait_cycles(20);
    foreach (first_cmd_cycle[slice]) check(first_cmd_cycle[slice] < 0, "no DRAM command while closed");
  endtask

  task automatic test_sweep();
    packet_t packet;
    logic [2:0] answer;
    cfg_write(CFG_SWEEP, 128'd40, answer);
    check(answer == RSP_DONE, "sweep start");
    cfg_read(0, CFG_STATUS, packet);
    check(packet.data[2:1] == 2'b01, $sformatf("sweep running %b", packet.data[4:0]));
    cfg_write(CFG_SWEEP, 128'd40, answer);
    check(answer == RSP_ERROR, "sweep while a sweep runs");
    cfg_write(CFG_BIST_START, 128'h1, answer);
    check(answer == RSP_ERROR, "BIST start while a sweep runs");
    wait_cycles(60);
    cfg_read(0, CFG_STATUS, packet);
    check(packet.data[2:1] == 2'b10, $sformatf("ports open after the sweep %b", packet.data[4:0]));
  endtask

  // edges from the accept to the command at the slice pins, less the slice's own two
  task automatic test_latency();
    packet_t packet;
    int edges;
    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 2; port++) begin
        logic [ADDR_BITS-1:0] addr;
        addr = page_address(17'h0a5 + 17'(slice), 6'(2 * slice));
        foreach (first_cmd_cycle[channel]) first_cmd_cycle[channel] = -1;
        foreach (first_xrsp_cycle[channel]) first_xrsp_cycle[channel] = -1;
        send(port, OP_LOOKUP, 8'(16 * port + slice), addr, '0);
        receive(port, packet);
        edges = response_cycle[port] - first_xrsp_cycle[slice_of(addr)];
        check(edges == 2, $sformatf("slice response to port %0d in %0d edges", port, edges));
        edges = first_cmd_cycle[slice_of(addr)] - accept_cycle[port];
        $display("FIGURE lookup_latency_cycles %0d", edges - SLICE_CMD_EDGES);
        check(edges - SLICE_CMD_EDGES <= (break_expect ? 5 : 6), $sformatf("lookup latency %0d edges", edges - SLICE_CMD_EDGES));
        check(packet.opcode == RSP_MISS && packet.id == 8'(16 * port + slice), "lookup answered");
      end
    end
  endtask

  task automatic lookup_prediction(input int port, input logic [16:0] hash, output logic prediction);
    packet_t packet;
    send(port, OP_LOOKUP, 8'h55, page_address(hash, 6'd0), '0);
    receive(port, packet);
    prediction = packet.data[0];
  endtask

  task automatic install_index(input int port, input logic [16:0] hash, input logic index);
    packet_t packet;
    send(port, OP_INSTALL, 8'h66, page_address(hash, 6'd8), LINE_BITS'(index));
    receive(port, packet);
    check(packet.opcode == RSP_DONE, "install done");
    wait_cycles(12);
  endtask

  task automatic test_predictor();
    logic prediction;
    logic [16:0] page_a;
    logic [16:0] page_b;
    logic [16:0] page_c;
    page_a = {8'h21, 7'h11, 2'd2};
    page_b = {8'h21, 7'h12, 2'd2};
    page_c = {8'h22, 7'h11, 2'd2};
    lookup_prediction(0, page_a, prediction);
    check(prediction == 1'b0, "cleared table predicts TSI");
    install_index(0, page_a, 1'b1);
    lookup_prediction(0, page_a, prediction);
    check(prediction == 1'b1, "held word refreshed by the update");
    lookup_prediction(1, page_a, prediction);
    check(prediction == 1'b1, "other port reads the updated word");
    lookup_prediction(0, page_b, prediction);
    check(prediction == 1'b0, "neighbour bit untouched");
    lookup_prediction(1, page_c, prediction);
    check(prediction == 1'b0, "other word untouched");
    install_index(1, page_c, 1'b1);
    install_index(1, page_a, 1'b0);
    lookup_prediction(0, page_a, prediction);
    check(prediction == 1'b0, "update back to TSI");
    lookup_prediction(0, page_c, prediction);
    check(prediction == 1'b1, "second word updated");
  endtask

  // both ports in one cycle: one word is shared, two words in one bank cost one port a cycle
  task automatic test_bank_conflict();
    packet_t packet;
    int edges [2];
    logic [16:0] hashes [2];
    for (int round = 0; round < 2; round++) begin
      hashes[0] = {(round == 0) ? 8'h40 : 8'h50, 7'h01, 2'd1};
      hashes[1] = {(round == 0) ? 8'h40 : 8'h51, 7'h02, 2'd1};
      foreach (first_cmd_cycle[channel]) first_cmd_cycle[channel] = -1;
      @(negedge clk);
      send(0, OP_LOOKUP, 8'h70, page_address(hashes[0], 6'd0), '0);
      send(1, OP_LOOKUP, 8'h71, page_address(hashes[1], 6'd6), '0);
      receive(0, packet);
      receive(1, packet);
      check(accept_cycle[0] == accept_cycle[1], "both lookups accepted in one cycle");
      edges[0] = first_cmd_cycle[slice_of(page_address(hashes[0], 6'd0))] - accept_cycle[0];
      edges[1] = first_cmd_cycle[slice_of(page_address(hashes[1], 6'd6))] - accept_cycle[1];
      if (round == 0) begin
        check(edges[0] == 8 && edges[1] == 8, $sformatf("shared word read, edges %0d %0d", edges[0], edges[1]));
      end else begin
        check((edges[0] == 8 && edges[1] == 9) || (edges[0] == 9 && edges[1] == 8),
              $sformatf("bank conflict, edges %0d %0d", edges[0], edges[1]));
      end
    end
  endtask

  // same pages, then random pages with each port on its own two slices, then random slices too
  // lookups and updates mixed on a few words, with the held words watched against the macros
  task automatic test_predictor_mix();
    logic [16:0] hash;
    logic prediction;
    logic [16:0] pages [16];
    foreach (pages[index]) pages[index] = {8'h10 + 8'(index / 2 % 4), 7'(index / 8) * 7'd9, 2'(index % 2 + 1)};
    watch_held = 1'b1;
    for (int round = 0; round < 1500; round++) begin
      for (int port = 0; port < 2; port++) begin
        hash = pages[$urandom % 16];
        if ($urandom % 4 == 0) begin
          send(port, OP_INSTALL, 8'h20, page_address(hash, 6'($urandom % 32)), LINE_BITS'($urandom % 2));
        end else begin
          send(port, OP_LOOKUP, 8'h21, page_address(hash, 6'($urandom % 32)), '0);
        end
      end
    end
    while (send_queue[0].size() != 0 || send_queue[1].size() != 0) wait_cycles(1);
    wait_cycles(200);
    rsp_queue[0].delete();
    rsp_queue[1].delete();
    foreach (pages[index]) begin
      install_index(index % 2, pages[index], 1'(index % 3 == 0));
    end
    foreach (pages[index]) begin
      lookup_prediction((index + 1) % 2, pages[index], prediction);
      check(prediction == 1'(index % 3 == 0), $sformatf("page %h predicts %0d after the mixed run", pages[index], prediction));
    end
    watch_held = 1'b0;
  endtask

  task automatic test_throughput();
    int start;
    int base [2];
    int sent;
    int rate;
    logic [16:0] hash;
    logic [5:0] offset;
    string names [3];
    names = '{"lookups_per_kcycle", "random_page_lookups_per_kcycle", "random_slice_lookups_per_kcycle"};
    for (int pass = 0; pass < 3; pass++) begin
      for (int port = 0; port < 2; port++) begin
        for (int index = 0; index < 3000; index++) begin
          hash = (pass == 0) ? 17'(100 * port + index / 64) : 17'($urandom);
          case (pass)
            0: offset = 6'((index + 2 * port) % 32);
            1: offset = {3'b000, 1'(port), 1'(index), 1'b0};
            default: offset = 6'($urandom % 32);
          endcase
          send(port, OP_LOOKUP, 8'(index), page_address(hash, offset), '0);
        end
      end
      wait_cycles(100);
      base[0] = accepted[0];
      base[1] = accepted[1];
      start = cycle;
      wait_cycles(2000);
      sent = accepted[0] - base[0] + accepted[1] - base[1];
      rate = sent * 1000 / (cycle - start);
      $display("FIGURE %s %0d", names[pass], rate);
      if (pass == 0) begin
        check(rate >= 1990, "same-page streams at two lookups a cycle");
      end
      while (send_queue[0].size() != 0 || send_queue[1].size() != 0) wait_cycles(1);
      wait_cycles(100);
      rsp_queue[0].delete();
      rsp_queue[1].delete();
    end
  endtask

  // both ports on one slice whose DRAM channel stalls fill its queue, and the slice then takes
  // the requests the top sends after its ready falls
  task automatic test_slice_full();
    packet_t packet;
    int full_cycles;
    full_cycles = 0;
    cmd_ready[0] = 1'b0;
    for (int index = 0; index < 100; index++) begin
      for (int port = 0; port < 2; port++) begin
        send(port, OP_LOOKUP, 8'(index), page_address(17'(2 * index + port), 6'h20), '0);
      end
    end
    wait_cycles(60);
    @(negedge clk);
    cmd_ready[0] = 1'b1;
    for (int index = 0; index < 100; index++) begin
      for (int port = 0; port < 2; port++) begin
        receive(port, packet);
        check(packet.opcode == RSP_MISS && packet.id == 8'(index), $sformatf("lookup %0d on port %0d to a full slice", index, port));
        if (!dut.u_slice0.xreq_ready) begin
          full_cycles++;
        end
      end
    end
    check(full_cycles > 0, "slice 0 never closed its ready");
  endtask

  task automatic test_counters(input int lookups, input int second_probes);
    packet_t packet;
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge clk);
      rd_valid[2] = 1'b1;
      @(negedge clk);
      rd_valid[2] = 1'b0;
    end
    wait_cycles(10);
    cfg_read(0, CFG_ERRORS, packet);
    check(packet.data[31:0] == 32'h0003_0000, $sformatf("stray beats %h", packet.data[31:0]));
    cfg_read(0, CFG_LOOKUPS, packet);
    check(packet.data[31:0] == 32'(lookups), $sformatf("lookups %0d, expected %0d", packet.data[31:0], lookups));
    cfg_read(0, CFG_SECOND_PROBES, packet);
    check(packet.data[31:0] == 32'(second_probes), $sformatf("second probes %0d, expected %0d", packet.data[31:0], second_probes));
  endtask

  task automatic test_victim();
    logic [LINE_BITS-1:0] line;
    line = {8{64'h0123_4567_89ab_cdef}} | 512'h2;
    send(1, OP_WRITEBACK, 8'h90, page_address(17'h300, 6'd2), line);
    expect_response(1, RSP_VICTIM, 8'h90, page_address(17'h300, 6'd2), line, "slice victim");
    expect_response(1, RSP_DONE, 8'h90, page_address(17'h300, 6'd2), '0, "writeback done");
    wait_cycles(5);
    check(dut.u_slice1.victims_acked == 1 || dut.u_slice0.victims_acked == 1 || dut.u_slice2.victims_acked == 1
          || dut.u_slice3.victims_acked == 1, "victim acknowledged to its slice");
  endtask

  task automatic run_bist(input logic [ALL_MACROS-1:0] mask, input bit traffic, input bit hold, output int cycles,
                          output logic [ALL_MACROS-1:0] done, output logic [ALL_MACROS-1:0] fail);
    packet_t packet;
    logic [2:0] answer;
    int start;
    int last;
    int accepted_before;
    int port1_before;
    int traffic_count;
    int held_back;
    traffic_count = traffic ? 200 : int'(hold);
    port1_before = accepted[1];
    rsp_queue[1].delete();
    // without traffic a single answer waits in the port's output register
    if (hold && !traffic) begin
      rsp_ready[1] = 1'b0;
    end
    for (int index = 0; index < traffic_count; index++) begin
      send(1, OP_LOOKUP, 8'(index), page_address(17'($urandom), 6'(index)), '0);
    end
    wait_cycles(30);
    accepted_before = accepted[0];
    send(0, OP_CFG_WR, 8'hb0, {28'h0, CFG_BIST_START}, LINE_BITS'(mask));
    while (accepted[0] == accepted_before) wait_cycles(1);
    start = accept_cycle[0];
    // responses held back by the fabric must still all be taken before any collar starts
    if (hold) begin
      rsp_ready[1] = 1'b0;
      wait_cycles(300);
      check(dut.bist_run == '0, "collars started with responses not yet taken");
      rsp_ready[1] = 1'b1;
      while (dut.bist_run == '0) wait_cycles(1);
      check(rsp_queue[1].size() == accepted[1] - port1_before, $sformatf("%0d of %0d port 1 answers taken before the collars start",
            rsp_queue[1].size(), accepted[1] - port1_before));
    end
    receive(0, packet);
    check(packet.opcode == RSP_DONE && packet.id == 8'hb0, "BIST start answered DONE after the drain");
    check(req_ready[1] == 1'b0, "port 1 closed during BIST");
    cfg_read(0, CFG_STATUS, packet);
    check(packet.data[3] == 1'b1, "STATUS shows BIST running");
    cfg_write(CFG_BIST_START, 128'h1, answer);
    check(answer == RSP_ERROR, "start while collars run is refused");
    cfg_write(CFG_SWEEP, 128'h4, answer);
    check(answer == RSP_ERROR, "sweep during BIST is refused");
    send(1, OP_LOOKUP, 8'hff, 40'h0, '0);
    last = start;
    while (dut.ports_closed) begin
      check(!req_ready[1] && !(req_valid[0] && req_ready[0] && req_packet[0].opcode == OP_LOOKUP), "only configuration during BIST");
      last = cycle;
      wait_cycles(1);
    end
    cycles = last - start + 1;
    cfg_read(0, CFG_BIST_DONE, packet);
    done = packet.data[ALL_MACROS-1:0];
    cfg_read(0, CFG_BIST_FAIL, packet);
    fail = packet.data[ALL_MACROS-1:0];
    while (send_queue[1].size() != 0) wait_cycles(1);
    wait_cycles(100);
    held_back = 0;
    foreach (rsp_queue[1][index]) begin
      if (rsp_queue[1][index].id == 8'hff && rsp_queue[1][index].opcode == RSP_MISS) begin
        held_back++;
      end
    end
    check(held_back == 1, "lookup held back during BIST is served after it");
    check(rsp_queue[1].size() == traffic_count + 1, $sformatf("%0d answers on port 1 for %0d lookups", rsp_queue[1].size(), traffic_count + 1));
    rsp_queue[1].delete();
  endtask

  task automatic test_bist();
    int cycles;
    logic [ALL_MACROS-1:0] done;
    logic [ALL_MACROS-1:0] fail;
    run_bist('1, 1'b0, 1'b0, cycles, done, fail);
    $display("FIGURE mbist_cycles %0d", cycles);
    check(cycles <= 20000, "full memory test within 20000 cycles");
    check(done == '1 && fail == '0, $sformatf("clean run done %h fail %h", done, fail));

    stuck_path = "u_predictor.u_bank2.u_sram.u_macro";
    stuck_word = 17;
    stuck_bit = 5;
    stuck_value = 1'b1;
    run_bist('1, 1'b1, 1'b1, cycles, done, fail);
    check(done == '1 && fail == ALL_MACROS'(1) << 2, $sformatf("predictor bank 2 fault, fail %h", fail));

    stuck_path = "u_slice1.g_macro[5].u_rf.u_macro";
    stuck_word = 63;
    stuck_bit = 60;
    stuck_value = 1'b0;
    run_bist(ALL_MACROS'(1) << (4 + 18 + 5) | ALL_MACROS'(1), 1'b0, 1'b1, cycles, done, fail);
    // bits of macros not named by the start keep their earlier values
    check(done == '1 && fail == (ALL_MACROS'(1) << (4 + 18 + 5) | ALL_MACROS'(1) << 2),
          $sformatf("slice 1 macro 5 fault, done %h fail %h", done, fail));
    stuck_path = "";
  endtask

  task automatic test_reset_mid_traffic();
    packet_t packet;
    for (int index = 0; index < 100; index++) begin
      send(0, OP_LOOKUP, 8'(index), page_address(17'($urandom), 6'(index)), '0);
    end
    wait_cycles(40);
    test_clear();
    cfg_read(0, CFG_STATUS, packet);
    check(packet.data[4:0] == 5'b00001, $sformatf("status after a reset in traffic %b", packet.data[4:0]));
    send(0, OP_LOOKUP, 8'h44, 40'h777, '0);
    expect_response(0, RSP_MISS, 8'h44, 40'h777, '0, "closed again after the reset");
  endtask

  initial begin
    packet_t packet;
    break_expect = $test$plusargs("break_expect");
    foreach (first_cmd_cycle[slice]) first_cmd_cycle[slice] = -1;
    foreach (first_xrsp_cycle[slice]) first_xrsp_cycle[slice] = -1;
    accepted[0] = 0;
    accepted[1] = 0;
    test_clear();
    test_config();
    test_closed();
    test_sweep();
    test_latency();
    test_predictor();
    test_bank_conflict();
    test_predictor_mix();
    test_throughput();
    test_victim();
    test_slice_full();
    test_counters(lookups_sent, second_probes_expected);
    test_bist();
    test_reset_mid_traffic();
    errors += dut.u_slice0.errors_seen + dut.u_slice1.errors_seen + dut.u_slice2.errors_seen + dut.u_slice3.errors_seen;
    $display("BENCH %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
