module msc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import msc_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_board::*;

  // clock and test pins

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [143:0] scan_in = '0;
  wire  [143:0] scan_out;
  real          period_ns = 0.709;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // fabric ports

  logic [1:0]        req_valid = '0;
  wire  [1:0]        req_ready;
  logic [1:0][2:0]   req_opcode = '0;
  logic [1:0][7:0]   req_id = '0;
  logic [1:0][39:0]  req_addr = '0;
  logic [1:0][511:0] req_data = '0;
  wire  [1:0]        rsp_valid;
  logic [1:0]        rsp_ready = '0;
  wire  [1:0][2:0]   rsp_opcode;
  wire  [1:0][7:0]   rsp_id;
  wire  [1:0][39:0]  rsp_addr;
  wire  [1:0][511:0] rsp_data;

  // DRAM controller ports

  wire  [3:0]        cmd_valid;
  wire  [3:0]        cmd_ready;
  wire  [3:0]        cmd_write;
  wire  [3:0][22:0]  cmd_set;
  wire  [3:0]        rd_valid;
  wire  [3:0][287:0] rd_data;
  wire  [3:0]        wr_valid;
  wire  [3:0]        wr_ready;
  wire  [3:0][287:0] wr_data;
  logic [3:0]        stray_request = '0;
  wire  [3:0]        seen_valid;
  wire  [3:0]        seen_write;
  wire  [3:0][22:0]  seen_set;
  wire  [3:0][575:0] seen_burst;
  wire  [3:0]        dram_busy;
  int                dram_errors[4];
  int                dram_stall[4] = '{0, 0, 0, 0};
  logic [3:0]        hold_command = '0;
  logic [3:0]        hold_write = '0;
  int                read_delay[4] = '{0, 0, 0, 0};
  int                extra_latency[4] = '{0, 0, 0, 0};

  phoebe_msc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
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

  // added read latency that takes the round trip from about 26 cycles to about 50
  localparam int LONG_ROUND_TRIP_EXTRA = 24;
  localparam int WRITE_RATE_REQUESTS = 256;
  // requests per slice in each phase of write_backpressure, and the stretches it must see
  localparam int BACKPRESSURE_REQUESTS = 128;
  localparam int HELD_CYCLES = 64;
  localparam int HELD_STRETCHES = 8;
  localparam int PORT_HELD_CYCLES = 32;
  localparam int HELD_WORD_FIRST = 64;
  localparam int HELD_WORD_LAST = 77;
  localparam int RESET_PHASES = 8;
  localparam int RACE_SWEEP_SETS = 600;
  localparam int RACE_ANSWER_CYCLES = 200;
  localparam int CLOSED_ANSWER_CYCLES = 100;
  localparam int PORT_WAIT_CYCLES = 100;

  for (genvar n = 0; n < 4; n++) begin : gen_dram
    dram_model #(.CHANNEL(n), .LATENCY(24)) u_dram (
      .clk           (clk),
      .rst_n         (rst_n),
      .cmd_valid     (cmd_valid[n]),
      .cmd_ready     (cmd_ready[n]),
      .cmd_write     (cmd_write[n]),
      .cmd_set       (cmd_set[n]),
      .rd_valid      (rd_valid[n]),
      .rd_data       (rd_data[n]),
      .wr_valid      (wr_valid[n]),
      .wr_ready      (wr_ready[n]),
      .wr_data       (wr_data[n]),
      .stray_request (stray_request[n]),
      .stall_percent (dram_stall[n]),
      .hold_command  (hold_command[n]),
      .hold_write    (hold_write[n]),
      .read_delay    (read_delay[n]),
      .extra_latency (extra_latency[n]),
      .seen_valid    (seen_valid[n]),
      .seen_write    (seen_write[n]),
      .seen_set      (seen_set[n]),
      .seen_burst    (seen_burst[n]),
      .busy          (dram_busy[n]),
      .error_count   (dram_errors[n])
    );
  end

  // bench state

  scoreboard   board = new();
  longint      cycle = 0;
  longint      max_cycles = 200000;
  longint      request_timeout = 6000;
  string       test_name = "";
  port_mode_t  mode = MODE_CLOSED;
  logic [4:0]  instance_number = '0;

  int          send_queue[2][$];
  int          presenting[2] = '{-1, -1};
  bit          id_busy[2][256];
  int          next_id[2] = '{0, 0};
  int          ready_mode[2] = '{0, 0};
  int          ready_percent[2] = '{100, 100};
  int          gap_percent[2] = '{0, 0};
  int          ready_hold[2] = '{0, 0};
  bit          ready_phase[2] = '{1, 1};

  int          reset_low_edges = 0;
  longint      since_release = 1000000;
  bit          accepted_since_reset = 1;
  int          early_offers = 0;
  bit          feeding = 0;

  bit          sweep_active = 0;
  int          sweep_sets = 0;
  int          sweep_expected = 0;
  bit          sweep_seen[4][int];
  int          sweep_remaining = 0;
  longint      sweep_last_write = -1;
  bit          sweep_racing = 0;
  int          sweep_rq = -1;
  bit          race_answered = 0;

  longint      bist_window_from = -1;
  longint      bist_window_to = -1;

  int          beat_parity[4] = '{0, 0, 0, 0};
  longint      last_beat_cycle[4] = '{-1, -1, -1, -1};
  longint      first_cmd_cycle[4] = '{-1, -1, -1, -1};
  bit          watch_cmd[4] = '{0, 0, 0, 0};

  // write burst starts and read round trips on the DRAM pins
  int          write_parity[4] = '{0, 0, 0, 0};
  bit          watch_writes = 0;
  longint      write_starts[4][$];
  longint      read_accepts[4][$];
  bit          watch_round_trip = 0;
  longint      round_trip_sum = 0;
  int          round_trip_count = 0;

  bit          rsp_waiting[2] = '{0, 0};
  response_t   rsp_held[2];
  logic [7:0]  rsp_held_id[2];

  int          watch_rsp[2] = '{-1, -1};
  bit          watch_idle = 0;
  longint      idle_cycles[$];
  longint      first_rsp_cycle[2] = '{-1, -1};
  longint      bist_started = -1;
  longint      bist_answered = -1;
  bit          stop_traffic = 0;
  bit          traffic_done = 0;
  int          sweep_slow_channel = 0;
  int          sweep_commands = 0;
  int          sweep_beats = 0;

  logic [11:0] unlisted_registers[4] = '{12'h00a, 12'h0ff, 12'h800, 12'hfff};
  logic [11:0] read_only_registers[7] = '{CFG_ID, CFG_STATUS, CFG_BIST_DONE, CFG_BIST_FAIL, CFG_ERRORS,
                                          CFG_LOOKUPS, CFG_SECOND_PROBES};

  line_t       latest_written[logic [39:0]];
  int          dram_write_count = 0;
  int          dram_read_count = 0;
  int          channel_reads[4] = '{0, 0, 0, 0};

  function automatic void fail(string text);
    board.fail(text);
  endfunction

  // requests

  task automatic send(input int port, input logic [2:0] opcode, input logic [39:0] addr, input line_t data,
                      output int rq);
    int id;
    while (1) begin
      id = -1;
      for (int k = 0; k < 256; k++) begin
        if (!id_busy[port][(next_id[port] + k) % 256]) begin
          id = (next_id[port] + k) % 256;
          break;
        end
      end
      if (id >= 0) break;
      @(posedge clk);
    end
    next_id[port] = (id + 1) % 256;
    id_busy[port][id] = 1;
    rq = board.new_request(port, opcode, addr, data);
    board.reqs[rq].id = id[7:0];
    if (opcode == OP_WRITEBACK) latest_written[addr] = data;
    send_queue[port].push_back(rq);
  endtask

  task automatic wait_done(input int rq, input longint limit = 20000);
    longint start;
    start = cycle;
    while (!board.reqs[rq].finished && !board.reqs[rq].dropped) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no answer after %0d cycles to %s", limit, board.req_text(rq)));
        finish_run();
      end
    end
  endtask

  task automatic request(input int port, input logic [2:0] opcode, input logic [39:0] addr, input line_t data,
                         output int rq);
    send(port, opcode, addr, data, rq);
    wait_done(rq);
  endtask

  function automatic line_t install_data(logic [39:0] addr);
    if (latest_written.exists(addr)) return latest_written[addr];
    return board.truth_value(addr);
  endfunction

  function automatic bit port_idle(int port);
    return send_queue[port].size() == 0 && presenting[port] < 0 && board.outstanding[port].size() == 0;
  endfunction

  task automatic wait_quiet(input longint limit = 20000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < 8) begin
      @(posedge clk);
      if (port_idle(0) && port_idle(1) && dram_busy == 4'b0000 && rsp_valid == 2'b00) calm++;
      else calm = 0;
      if (cycle - start > limit) begin
        fail($sformatf("block not quiet after %0d cycles (%0d outstanding)", limit, board.outstanding_count()));
        finish_run();
      end
    end
  endtask

  // configuration

  task automatic cfg_access(input int port, input logic [2:0] opcode, input logic [11:0] register,
                            input logic [127:0] value, output logic [2:0] answer, output logic [127:0] result,
                            input logic [27:0] upper = '0);
    int rq;
    line_t data;
    data = '0;
    data[127:0] = value;
    if ($urandom_range(1)) @(posedge clk);
    send(port, opcode, {upper, register}, data, rq);
    wait_done(rq);
    answer = board.reqs[rq].rsp_opcode;
    result = board.reqs[rq].rsp_data[127:0];
    if (port == 0 && opcode == OP_CFG_RD && register == CFG_STATUS && answer == RSP_DONE && result[2] &&
        mode == MODE_UNKNOWN && !sweep_active)
      mode = MODE_OPEN;
  endtask

  task automatic cfg_read(input logic [11:0] register, output logic [127:0] result);
    logic [2:0] answer;
    cfg_access(0, OP_CFG_RD, register, '0, answer, result);
    if (answer != RSP_DONE) fail($sformatf("CFG_RD of register %03h answered %0d", register, answer));
  endtask

  task automatic cfg_write(input logic [11:0] register, input logic [127:0] value);
    logic [2:0] answer;
    logic [127:0] result;
    cfg_access(0, OP_CFG_WR, register, value, answer, result);
    if (answer != RSP_DONE) fail($sformatf("CFG_WR of register %03h answered %0d", register, answer));
  endtask

  task automatic cfg_expect(input logic [11:0] register, input logic [127:0] expected, input string what);
    logic [127:0] result;
    cfg_read(register, result);
    if (result !== expected) fail($sformatf("%s: register %03h reads %0h, expected %0h", what, register, result,
                                            expected));
  endtask

  task automatic cfg_refused(input int port, input logic [2:0] opcode, input logic [11:0] register,
                             input logic [127:0] value, input string what);
    logic [2:0] answer;
    logic [127:0] result;
    cfg_access(port, opcode, register, value, answer, result);
    if (answer != RSP_ERROR) fail($sformatf("%s: answered %0d, expected ERROR", what, answer));
  endtask

  task automatic wait_open(input longint limit = 6000);
    logic [127:0] status;
    longint start;
    start = cycle;
    while (1) begin
      cfg_read(CFG_STATUS, status);
      if (status[2]) break;
      if (cycle - start > limit) begin
        fail($sformatf("ports still closed %0d cycles after the sweep started (STATUS %0h)", limit, status));
        finish_run();
      end
    end
    if (sweep_active || sweep_remaining != 0)
      fail($sformatf("STATUS shows ports open with %0d sweep writes still missing", sweep_remaining));
    mode = MODE_OPEN;
    dram_stall[sweep_slow_channel] = 0;
  endtask

  // one channel runs slow during the sweep, so that its slice finishes last
  task automatic start_sweep(input int sets);
    logic [127:0] value;
    value = 128'(sets);
    sweep_expected = sets;
    sweep_slow_channel = (sweep_slow_channel + 1 + int'(instance_number)) % 4;
    dram_stall = '{0, 0, 0, 0};
    dram_stall[sweep_slow_channel] = 60;
    cfg_write(CFG_SWEEP, value);
  endtask

  // reset and bring-up

  task automatic reset_begin();
    @(negedge clk);
    reset_now();
  endtask

  task automatic reset_now();
    rst_n = 1'b0;
    reset_low_edges = 0;
    board.reset();
    mode = MODE_CLOSED;
    sweep_active = 0;
    sweep_remaining = 0;
    sweep_expected = 0;
    latest_written.delete();
    instance_number = '0;
    board.instance_number = '0;
    for (int p = 0; p < 2; p++) begin
      send_queue[p].delete();
      for (int k = 0; k < 256; k++) id_busy[p][k] = 0;
      if (presenting[p] >= 0) id_busy[p][board.reqs[presenting[p]].id] = 1;
    end
    for (int n = 0; n < 4; n++) begin
      beat_parity[n] = 0;
      write_parity[n] = 0;
      read_accepts[n].delete();
    end
    bist_window_from = -1;
    bist_window_to = -1;
  endtask

  task automatic reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic assert_reset(input int cycles);
    reset_begin();
    repeat (cycles) @(posedge clk);
    reset_end();
  endtask

  task automatic wait_ready(input longint limit = 300);
    longint start;
    start = cycle;
    while (!(req_ready[0] && req_ready[1])) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("ports not ready %0d cycles after reset", limit));
        finish_run();
      end
    end
  endtask

  task automatic bring_up(input logic [4:0] number, input int sets = 64);
    assert_reset(8);
    wait_ready();
    open_block(number, sets);
  endtask

  task automatic open_block(input logic [4:0] number, input int sets);
    logic [127:0] status;
    stop_traffic = 0;
    instance_number = number;
    board.instance_number = number;
    cfg_expect(CFG_INSTANCE, 128'd0, "INSTANCE after reset");
    cfg_write(CFG_INSTANCE, 128'(number));
    cfg_expect(CFG_INSTANCE, 128'(number), "INSTANCE written");
    cfg_read(CFG_STATUS, status);
    if (status[4:0] != 5'b00001) fail($sformatf("STATUS after reset and clear reads %0h, expected 1", status));
    start_sweep(sets);
    wait_open();
  endtask

  // addresses of the swept range: L[22:6] = 0

  function automatic logic [39:0] line_at(int slice, logic [9:0] tag, logic [4:0] group, logic half);
    lnum_t l;
    l = {tag, 17'd0, group, half};
    return line_addr(instance_number, slice[1:0], l);
  endfunction

  // the two lines of a pair: P has one set under both indexes, Q has its own TSI set
  function automatic logic [39:0] pair_line(int slice, logic [9:0] tag, logic [4:0] group, bit p_half);
    logic half;
    half = p_half ? tag[0] : !tag[0];
    return line_at(slice, tag, group, half);
  endfunction

  function automatic bit sets_overlap(logic [39:0] a, logic [39:0] b);
    lnum_t la;
    lnum_t lb;
    if (slice_of(a) != slice_of(b)) return 0;
    la = lnum_of(a);
    lb = lnum_of(b);
    return tsi_set(la) == tsi_set(lb) || tsi_set(la) == bai_set(lb) || bai_set(la) == tsi_set(lb) ||
           bai_set(la) == bai_set(lb);
  endfunction

  // a writer may not overlap a writer of the other port on a shared set, so that the model knows their order
  function automatic bit writer_blocked(int port, logic [39:0] addr);
    int other;
    int rq;
    int accepted[int];
    other = 1 - port;
    accepted = board.outstanding[other];
    foreach (accepted[id]) begin
      rq = accepted[id];
      if (board.reqs[rq].opcode != OP_LOOKUP && sets_overlap(board.reqs[rq].addr, addr)) return 1;
    end
    for (int i = 0; i < send_queue[other].size(); i++) begin
      rq = send_queue[other][i];
      if (board.reqs[rq].opcode != OP_LOOKUP && sets_overlap(board.reqs[rq].addr, addr)) return 1;
    end
    if (presenting[other] >= 0) begin
      rq = presenting[other];
      if (board.reqs[rq].opcode != OP_LOOKUP && sets_overlap(board.reqs[rq].addr, addr)) return 1;
    end
    return 0;
  endfunction

  function automatic int in_flight(int port);
    return send_queue[port].size() + (presenting[port] >= 0 ? 1 : 0) + board.outstanding[port].size();
  endfunction

  // per-cycle bench: handshakes, checks, DRAM observation, drivers

  always @(posedge clk) begin
    int rq;
    int accepted[int];
    bit final_answer;
    cycle = cycle + 1;

    if (!rst_n) begin
      reset_low_edges++;
      since_release = 0;
      accepted_since_reset = 0;
    end else begin
      since_release++;
    end

    // a request taken at the edge that takes the DONE of a racing sweep still races it
    if (race_answered && mode == MODE_RACING) mode = MODE_CLOSED;
    race_answered = 0;

    for (int p = 0; p < 2; p++) begin

      // request handshake
      if (req_valid[p] && req_ready[p]) begin
        rq = presenting[p];
        presenting[p] = -1;
        if (!rst_n)
          fail($sformatf("port %0d took request id %0d (opcode %0d, addr %010h) at edge %0d of reset", p,
                         board.reqs[rq].id, board.reqs[rq].opcode, board.reqs[rq].addr, reset_low_edges));
        if (rst_n && since_release < 256)
          fail($sformatf("port %0d accepted a request %0d cycles after reset, during the predictor clear", p,
                         since_release));
        if (!rst_n) begin
          board.reqs[rq].dropped = 1;
          id_busy[p][board.reqs[rq].id] = 0;
        end else begin
          accepted_since_reset = 1;
          if (sweep_expected != 0 && p == 0 && board.reqs[rq].opcode == OP_CFG_WR &&
              board.reqs[rq].addr[11:0] == CFG_SWEEP) begin
            sweep_active = 1;
            sweep_sets = sweep_expected;
            sweep_remaining = 4 * sweep_expected;
            sweep_commands = 0;
            sweep_beats = 0;
            for (int n = 0; n < 4; n++) sweep_seen[n].delete();
            sweep_expected = 0;
            mode = sweep_racing ? MODE_RACING : MODE_CLOSED;
            if (sweep_racing) begin
              sweep_rq = rq;
              board.race_outstanding();
            end
            board.sweep(sweep_sets);
          end
          board.accept(rq, cycle, mode);
          if (bist_window_from >= 0 && cycle > bist_window_from + 4 && (bist_window_to < 0 || cycle < bist_window_to) &&
              (p == 1 || !is_cfg(board.reqs[rq].opcode)))
            fail($sformatf("port %0d accepted %s during MBIST", p, board.req_text(rq)));
        end
      end

      // response handshake
      if (rsp_valid[p] && rsp_ready[p] && rst_n) begin
        final_answer = is_final(rsp_opcode[p]);
        board.response(p, cycle, rsp_opcode[p], rsp_id[p], rsp_addr[p], rsp_data[p]);
        if (final_answer && !board.outstanding[p].exists(int'(rsp_id[p]))) id_busy[p][rsp_id[p]] = 0;
        if (mode == MODE_RACING && sweep_rq >= 0 && board.reqs[sweep_rq].finished) race_answered = 1;
      end

      if (!rst_n && reset_low_edges <= 2 && req_valid[p]) early_offers++;

      if (watch_rsp[p] >= 0 && first_rsp_cycle[p] < 0 && rsp_valid[p] && rsp_opcode[p] == RSP_HIT &&
          rsp_id[p] == board.reqs[watch_rsp[p]].id)
        first_rsp_cycle[p] = cycle;

      // handshake rules on the response channel
      if (rsp_waiting[p] && !(rsp_valid[p] && rsp_held[p] == {rsp_opcode[p], rsp_addr[p], rsp_data[p]} &&
                              rsp_held_id[p] == rsp_id[p]))
        fail($sformatf("port %0d response withdrawn or changed before it was accepted", p));
      // judged only once reset has acted, since a netlist starts from random state
      rsp_waiting[p] = (rst_n || reset_low_edges > 4) && rsp_valid[p] && !rsp_ready[p];
      rsp_held[p] = {rsp_opcode[p], rsp_addr[p], rsp_data[p]};
      rsp_held_id[p] = rsp_id[p];

      // outputs during reset and the predictor clear
      if ((!rst_n && reset_low_edges > 4) || (rst_n && since_release < 256)) begin
        if (req_ready[p] !== 1'b0) fail($sformatf("port %0d ready is %b during reset or the predictor clear", p,
                                                  req_ready[p]));
      end
      if (((!rst_n && reset_low_edges > 4) || (rst_n && !accepted_since_reset)) && rsp_valid[p] !== 1'b0)
        fail($sformatf("port %0d response valid is %b after reset with no request accepted", p, rsp_valid[p]));
      if (rst_n && since_release > 4 && ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p])))
        fail($sformatf("port %0d ready or response valid unknown after reset", p));
    end

    // main memory traffic
    for (int n = 0; n < 4; n++) begin
      if (rst_n && since_release > 4 && ($isunknown(cmd_valid[n]) || $isunknown(wr_valid[n])))
        fail($sformatf("DRAM channel %0d valid unknown after reset", n));
      if (!rst_n && reset_low_edges > 4 && (cmd_valid[n] !== 1'b0 || wr_valid[n] !== 1'b0))
        fail($sformatf("DRAM channel %0d valid is high during reset", n));
      // the block may open its ports once the last sweep write is on the pins, before the model stores it
      if (sweep_active && (mode == MODE_CLOSED || mode == MODE_RACING)) begin
        if (cmd_valid[n] && cmd_ready[n] && cmd_write[n]) sweep_commands++;
        if (wr_valid[n] && wr_ready[n]) sweep_beats++;
        if (sweep_commands >= 4 * sweep_sets || sweep_beats >= 8 * sweep_sets) begin
          mode = MODE_UNKNOWN;
          sweep_last_write = cycle;
        end
      end
      // the DRAM model reports a command one edge after it acts, so an event can land just after reset
      if (seen_valid[n] && !rst_n) begin
        if (seen_write[n]) begin
          board.mirror[set_key(n, seen_set[n])] = seen_burst[n];
          board.stale[set_key(n, seen_set[n])] = 1;
        end
      end else if (seen_valid[n]) begin
        if (seen_write[n]) begin
          dram_write_count++;
          if (sweep_active) begin
            if (seen_burst[n][1:0] != FMT_INVALID || int'(seen_set[n]) >= sweep_sets ||
                sweep_seen[n].exists(int'(seen_set[n])))
              fail($sformatf("sweep wrote %s to slice %0d set %06h", burst_text(seen_burst[n]), n, seen_set[n]));
            else begin
              sweep_seen[n][int'(seen_set[n])] = 1;
              sweep_remaining--;
            end
            board.mirror[set_key(n, seen_set[n])] = seen_burst[n];
            if (sweep_remaining == 0) sweep_active = 0;
          end else begin
            board.dram_write(n, seen_set[n], seen_burst[n], cycle);
          end
        end else begin
          dram_read_count++;
          channel_reads[n]++;
          board.dram_read(n, seen_set[n]);
        end
      end
      if (rst_n && cmd_valid[n] && cmd_ready[n] && !cmd_write[n]) read_accepts[n].push_back(cycle);
      if (rd_valid[n]) begin
        beat_parity[n] = 1 - beat_parity[n];
        if (beat_parity[n] == 0) begin
          last_beat_cycle[n] = cycle;
          if (read_accepts[n].size() != 0) begin
            if (watch_round_trip) begin
              round_trip_sum += cycle - read_accepts[n][0];
              round_trip_count++;
            end
            void'(read_accepts[n].pop_front());
          end
        end
      end
      if (rst_n && wr_valid[n] && wr_ready[n]) begin
        if (write_parity[n] == 0 && watch_writes) write_starts[n].push_back(cycle);
        write_parity[n] = 1 - write_parity[n];
      end
      if (watch_cmd[n] && cmd_valid[n] && first_cmd_cycle[n] < 0) first_cmd_cycle[n] = cycle;
    end

    // request timeouts
    if (cycle % 128 == 0) begin
      for (int p = 0; p < 2; p++) begin
        accepted = board.outstanding[p];
        foreach (accepted[id]) begin
          rq = accepted[id];
          if (cycle - board.reqs[rq].t_acc > request_timeout) begin
            fail($sformatf("no answer %0d cycles after accepting %s", request_timeout, board.req_text(rq)));
            finish_run();
          end
        end
      end
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end

    if (watch_idle && !req_valid[1]) idle_cycles.push_back(cycle);

    // drivers
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] < 0 && send_queue[p].size() != 0 && $urandom_range(99) >= gap_percent[p]) begin
        presenting[p] = send_queue[p].pop_front();
        board.reqs[presenting[p]].t_shown = cycle;
        req_opcode[p] <= board.reqs[presenting[p]].opcode;
        req_id[p] <= board.reqs[presenting[p]].id;
        req_addr[p] <= board.reqs[presenting[p]].addr;
        req_data[p] <= board.reqs[presenting[p]].data;
      end
      req_valid[p] <= presenting[p] >= 0;
      if (ready_hold[p] > 0) ready_hold[p]--;
      else begin
        ready_hold[p] = $urandom_range(40, 5);
        ready_phase[p] = !ready_phase[p];
      end
      case (ready_mode[p])
        0: rsp_ready[p] <= rst_n;
        1: rsp_ready[p] <= rst_n && ($urandom_range(99) < ready_percent[p]);
        3: rsp_ready[p] <= rst_n && ready_phase[p];
        default: rsp_ready[p] <= 1'b0;
      endcase
    end
  end

  // back pressure on the DRAM channels and the request ports, and the order of write data and
  // commands: a write command may be accepted only after beat 0 of its burst was presented in an
  // earlier cycle
  int          hold_phase = 0;
  bit          stop_holding = 0;
  bit          watch_write_order = 0;
  int          held_run[4] = '{0, 0, 0, 0};
  int          held_stretches[4] = '{0, 0, 0, 0};
  int          held_longest[4] = '{0, 0, 0, 0};
  int          port_run[2] = '{0, 0};
  int          port_stretches[2] = '{0, 0};
  int          write_commands[4] = '{0, 0, 0, 0};
  int          bursts_shown[4] = '{0, 0, 0, 0};
  int          beats_taken[4] = '{0, 0, 0, 0};
  bit          order_parity[4] = '{0, 0, 0, 0};
  bit          beat0_shown[4] = '{0, 0, 0, 0};
  line_t       backpressure_data[logic [39:0]];

  always @(posedge clk) begin
    bit blocked;
    if (rst_n && watch_write_order) begin
      for (int n = 0; n < 4; n++) begin
        blocked = hold_phase == 0 ? wr_valid[n] && !wr_ready[n] : cmd_valid[n] && !cmd_ready[n];
        if (blocked) begin
          held_run[n]++;
          if (held_run[n] > held_longest[n]) held_longest[n] = held_run[n];
        end else begin
          if (held_run[n] >= HELD_CYCLES) held_stretches[n]++;
          held_run[n] = 0;
        end
        if (cmd_valid[n] && cmd_ready[n] && cmd_write[n]) begin
          if (bursts_shown[n] <= write_commands[n])
            fail($sformatf("DRAM channel %0d: write command %0d accepted before beat 0 of its burst was presented",
                           n, write_commands[n]));
          write_commands[n]++;
        end
        if (wr_valid[n] && !order_parity[n] && !beat0_shown[n]) begin
          bursts_shown[n]++;
          beat0_shown[n] = 1;
        end
        if (wr_valid[n] && wr_ready[n]) begin
          beats_taken[n]++;
          if (!order_parity[n]) beat0_shown[n] = 0;
          order_parity[n] = !order_parity[n];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (req_valid[p] && !req_ready[p]) begin
          port_run[p]++;
        end else begin
          if (port_run[p] >= PORT_HELD_CYCLES) port_stretches[p]++;
          port_run[p] = 0;
        end
      end
    end else begin
      held_run = '{0, 0, 0, 0};
      port_run = '{0, 0};
    end
  end

  // run end

  task automatic finish_run();
    int total;
    total = board.errors;
    for (int n = 0; n < 4; n++) total += dram_errors[n];
    $display("bench: %s ran %0d cycles, %0d requests, %0d DRAM reads, %0d DRAM writes", test_name, cycle,
             board.reqs.size(), dram_read_count, dram_write_count);
    if (board.duplicate_writes != 0)
      $display("bench: note: %0d DRAM write(s) repeated the slot already written", board.duplicate_writes);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in %s", total, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic end_run();
    wait_quiet();
    board.final_check();
    finish_run();
  endtask

  // traffic

  task automatic random_port(input int port, input logic [39:0] pool[$], input int operations,
                             input int lookup_weight, input int install_weight, input int writeback_weight,
                             input int depth);
    int rq;
    int choice;
    logic [39:0] addr;
    logic [2:0] opcode;
    line_t data;
    for (int k = 0; k < operations; k++) begin
      while (in_flight(port) >= depth && !stop_traffic) @(posedge clk);
      if (stop_traffic) break;
      addr = pool[$urandom_range(pool.size() - 1)];
      choice = $urandom_range(lookup_weight + install_weight + writeback_weight - 1);
      if (choice < lookup_weight) opcode = OP_LOOKUP;
      else if (choice < lookup_weight + install_weight) opcode = OP_INSTALL;
      else opcode = OP_WRITEBACK;
      if (opcode != OP_LOOKUP && writer_blocked(port, addr)) opcode = OP_LOOKUP;
      data = '0;
      if (opcode == OP_INSTALL) data = install_data(addr);
      if (opcode == OP_WRITEBACK) data = make_any();
      send(port, opcode, addr, data, rq);
      if ($urandom_range(3) == 0) @(posedge clk);
    end
  endtask

  task automatic random_traffic(input logic [39:0] pool[$], input int operations, input int lookup_weight,
                                input int install_weight, input int writeback_weight, input int depth);
    fork
      random_port(0, pool, operations, lookup_weight, install_weight, writeback_weight, depth);
      random_port(1, pool, operations, lookup_weight, install_weight, writeback_weight, depth);
    join
  endtask

  function automatic void collision_pool(int slice, logic [4:0] group, ref logic [39:0] pool[$]);
    logic [9:0] tag;
    for (int t = 0; t < 4; t++) begin
      tag = 10'($urandom());
      tag[0] = t[0];
      for (int h = 0; h < 2; h++) pool.push_back(line_at(slice, tag, group, h[0]));
    end
  endfunction

  function automatic void standard_pool(ref logic [39:0] pool[$]);
    pool.delete();
    collision_pool(1, 5'd3, pool);
    collision_pool(2, 5'd9, pool);
  endfunction

  // lookups answered per 1000 cycles between two answers of a steady phase
  function automatic int answer_rate(int first, int last);
    longint span;
    span = board.answer_times[last] - board.answer_times[first];
    if (span <= 0) return 0;
    return int'(longint'(last - first) * 1000 / span);
  endfunction

  // runs

  task automatic run_workload();
    logic [39:0] slice_lines[4][$];
    logic [39:0] all_lines[$];
    logic [39:0] stream[2][$];
    logic [9:0] base_tag;
    logic [127:0] before_lookups;
    logic [127:0] after_lookups;
    logic [127:0] before_second;
    logic [127:0] after_second;
    line_t first_data[logic [39:0]];
    int rq;
    int first;
    int total;
    bring_up(5'h03);

    // working set: pages of raw lines at TSI sets 32..63, pages of compressed pairs at BAI sets 0..31
    base_tag = 10'h2a4;
    for (int s = 0; s < 4; s++) begin
      for (int g = 16; g < 32; g++) begin
        for (int h = 0; h < 2; h++) begin
          slice_lines[s].push_back(line_at(s, base_tag | 10'd2, g[4:0], h[0]));
          latest_written[slice_lines[s][$]] = make_incompressible();
        end
      end
      for (int t = 0; t < 2; t++) begin
        for (int g = 0; g < 16; g++) begin
          for (int h = 0; h < 2; h++) begin
            slice_lines[s].push_back(line_at(s, base_tag | 10'(t), g[4:0], h[0]));
            latest_written[slice_lines[s][$]] = make_compressible();
          end
        end
      end
      all_lines = {all_lines, slice_lines[s]};
    end
    foreach (all_lines[i]) begin
      first_data[all_lines[i]] = latest_written[all_lines[i]];
      while (in_flight(i % 2) >= 16) @(posedge clk);
      send(i % 2, OP_WRITEBACK, all_lines[i], latest_written[all_lines[i]], rq);
    end
    wait_quiet();
    $display("bench: workload wrote %0d lines", all_lines.size());

    // each port walks the slices in turn, so every slice sees a lookup every two cycles
    for (int k = 0; k < 96; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 2; p++) stream[p].push_back(slice_lines[(s + 2 * p) % 4][(k * 37 + p * 11) % 96]);
      end
    end
    workload_training(slice_lines[0]);
    cfg_read(CFG_LOOKUPS, before_lookups);
    cfg_read(CFG_SECOND_PROBES, before_second);
    total = board.lookups_answered;
    first = board.answer_times.size();
    round_trip_sum = 0;
    round_trip_count = 0;
    watch_round_trip = 1;
    workload_stream(stream);
    watch_round_trip = 0;
    $display("FIGURE lookups_per_kcycle %0d", answer_rate(first + 500, first + 2500));
    $display("bench: workload DRAM round trip %0d cycles", round_trip_sum / round_trip_count);
    cfg_read(CFG_LOOKUPS, after_lookups);
    cfg_read(CFG_SECOND_PROBES, after_second);
    if (after_lookups - before_lookups != 128'(board.lookups_answered - total))
      fail($sformatf("LOOKUPS advanced by %0d over %0d lookups", after_lookups - before_lookups,
                     board.lookups_answered - total));
    $display("bench: workload second probes %0d of %0d lookups", after_second - before_second,
             board.lookups_answered - total);
    if (after_second != before_second)
      fail($sformatf("trained lookups took %0d second probes", after_second - before_second));

    // mixed tail: rewrites move lines between the formats and displace pairs
    random_traffic(all_lines, 150, 6, 1, 3, 16);
    wait_quiet();
    // the activity for power ends here, before the phase at the long round trip
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // The same stream with every read taking about 50 cycles from the command's accept to its last
    // beat, where 32 queue entries are just enough for a lookup every two cycles in each slice.
    // lines are now present in either format, so a writer waits for a writer of a shared set on the
    // other port, whose order against it the scoreboard could not know
    foreach (all_lines[i]) begin
      while (in_flight(i % 2) >= 16 || writer_blocked(i % 2, all_lines[i])) @(posedge clk);
      send(i % 2, OP_WRITEBACK, all_lines[i], first_data[all_lines[i]], rq);
    end
    wait_quiet();
    extra_latency = '{LONG_ROUND_TRIP_EXTRA, LONG_ROUND_TRIP_EXTRA, LONG_ROUND_TRIP_EXTRA, LONG_ROUND_TRIP_EXTRA};
    workload_training(slice_lines[0]);
    cfg_read(CFG_SECOND_PROBES, before_second);
    first = board.answer_times.size();
    round_trip_sum = 0;
    round_trip_count = 0;
    watch_round_trip = 1;
    workload_stream(stream);
    watch_round_trip = 0;
    cfg_read(CFG_SECOND_PROBES, after_second);
    extra_latency = '{0, 0, 0, 0};
    $display("FIGURE round_trip_cycles_long %0d", round_trip_sum / round_trip_count);
    $display("FIGURE lookups_per_kcycle_long_round_trip %0d", answer_rate(first + 500, first + 2500));
    if (after_second != before_second)
      fail($sformatf("trained lookups at the long round trip took %0d second probes", after_second - before_second));
    end_run();
  endtask

  // one slow pass over every line corrects any prediction whose update was dropped while writing
  task automatic workload_training(input logic [39:0] lines[$]);
    int rq;
    for (int i = 0; i < lines.size(); i += 2) begin
      while (in_flight(0) >= 4) @(posedge clk);
      send(0, OP_LOOKUP, lines[i], '0, rq);
    end
    wait_quiet();
    repeat (64) @(posedge clk);
  endtask

  task automatic workload_stream(input logic [39:0] stream[2][$]);
    int rq;
    for (int round = 0; round < 4; round++) begin
      fork
        for (int i = 0; i < stream[0].size(); i++) begin
          while (in_flight(0) >= 64) @(posedge clk);
          send(0, OP_LOOKUP, stream[0][i], '0, rq);
        end
        for (int i = 0; i < stream[1].size(); i++) begin
          while (in_flight(1) >= 64) @(posedge clk);
          send(1, OP_LOOKUP, stream[1][i], '0, rq);
        end
      join
    end
    wait_quiet();
  endtask

  // Installs and writebacks back to back, each slice taking one every two cycles from the two ports in
  // turn. Every line has one set under both indexes and a set of its own, so each request reads one
  // burst and writes one, and the write channel must then carry a burst every two cycles.
  task automatic run_write_rate();
    logic [39:0] lines[4][$];
    logic [22:0] set;
    logic [9:0] tag;
    int count;
    int interval;
    int worst;
    bring_up(5'h0c, WRITE_RATE_REQUESTS);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < WRITE_RATE_REQUESTS; k++) begin
        set = 23'(k);
        tag = 10'(37 * k + 101 * s);
        tag[0] = set[0];
        lines[s].push_back(line_addr(instance_number, 2'(s), raw_lnum(tag, set)));
      end
    end
    watch_writes = 1;
    for (int n = 0; n < 4; n++) write_starts[n].delete();
    fork
      write_rate_port(0, lines);
      write_rate_port(1, lines);
    join
    wait_quiet();
    watch_writes = 0;

    // mean interval over the middle of each channel's bursts, in hundredths of a cycle
    worst = 0;
    for (int n = 0; n < 4; n++) begin
      count = write_starts[n].size();
      if (count != WRITE_RATE_REQUESTS) begin
        fail($sformatf("write_rate: channel %0d carried %0d write bursts, expected %0d", n, count,
                       WRITE_RATE_REQUESTS));
        continue;
      end
      interval = int'((write_starts[n][count - 33] - write_starts[n][32]) * 100 / (count - 65));
      $display("bench: write_rate channel %0d, %0d bursts, %0d.%02d cycles between bursts", n, count,
               interval / 100, interval % 100);
      if (interval > worst) worst = interval;
    end
    $display("FIGURE write_burst_interval_cycles %0d.%02d", worst / 100, worst % 100);
    if (worst > 200)
      fail($sformatf("write_rate: write bursts %0d.%02d cycles apart, against one every two cycles",
                     worst / 100, worst % 100));
    end_run();
  endtask

  task automatic write_rate_port(input int port, input logic [39:0] lines[4][$]);
    logic [39:0] line;
    int rq;
    for (int k = port; k < WRITE_RATE_REQUESTS; k += 2) begin
      for (int s = 0; s < 4; s++) begin
        line = lines[(s + 2 * port) % 4][k];
        while (in_flight(port) >= 64) @(posedge clk);
        if (k % 4 < 2) send(port, OP_WRITEBACK, line, make_any(), rq);
        else send(port, OP_INSTALL, line, install_data(line), rq);
      end
    end
  endtask

  // Installs and writebacks back to back on every channel while the controller model holds its write
  // ready low, then its command ready, for long stretches, so that the slices' write interfaces fill and
  // the request queues wait for write room. Every line has one set under both indexes and a set of its
  // own, so each request reads one burst and writes exactly one.
  task automatic run_write_backpressure();
    logic [39:0] lines[4][$];
    logic [22:0] set;
    logic [9:0] tag;
    int rq;
    int lookups[$];
    line_t expected;
    string waiting;
    bring_up(5'h0e, 2 * BACKPRESSURE_REQUESTS);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 2 * BACKPRESSURE_REQUESTS; k++) begin
        set = 23'(k);
        tag = 10'(53 * k + 89 * s + 7);
        tag[0] = set[0];
        lines[s].push_back(line_addr(instance_number, 2'(s), raw_lnum(tag, set)));
      end
    end
    watch_writes = 1;
    watch_write_order = 1;
    for (int n = 0; n < 4; n++) begin
      write_starts[n].delete();
      write_commands[n] = 0;
      bursts_shown[n] = 0;
      beats_taken[n] = 0;
      order_parity[n] = 0;
      beat0_shown[n] = 0;
    end
    board.duplicate_writes = 0;

    // write ready held low, then the command ready
    for (int phase = 0; phase < 2; phase++) begin
      waiting = phase == 0 ? "a write beat" : "a command";
      $display("bench: write_backpressure phase %0d, ready of the %s channel held low", phase,
               phase == 0 ? "write" : "command");
      for (int n = 0; n < 4; n++) begin
        held_stretches[n] = 0;
        held_longest[n] = 0;
      end
      port_stretches = '{0, 0};
      hold_phase = phase;
      stop_holding = 0;
      fork
        begin
          fork
            backpressure_port(0, lines, phase);
            backpressure_port(1, lines, phase);
          join
          while (!(port_idle(0) && port_idle(1))) @(posedge clk);
          stop_holding = 1;
        end
        hold_ready(0, phase);
        hold_ready(1, phase);
        hold_ready(2, phase);
        hold_ready(3, phase);
      join
      hold_command = '0;
      hold_write = '0;
      wait_quiet();
      for (int n = 0; n < 4; n++) begin
        $display("bench: write_backpressure phase %0d channel %0d: %0d stretches of %0d cycles or more held with %s waiting, longest %0d",
                 phase, n, held_stretches[n], HELD_CYCLES, waiting, held_longest[n]);
        if (held_stretches[n] < HELD_STRETCHES)
          fail($sformatf("write_backpressure: phase %0d held channel %0d only %0d times for %0d cycles, expected %0d",
                         phase, n, held_stretches[n], HELD_CYCLES, HELD_STRETCHES));
      end
      $display("bench: write_backpressure phase %0d: request ports held %0d and %0d times for %0d cycles or more",
               phase, port_stretches[0], port_stretches[1], PORT_HELD_CYCLES);
      for (int p = 0; p < 2; p++)
        if (port_stretches[p] == 0)
          fail($sformatf("write_backpressure: phase %0d never held back request port %0d for %0d cycles", phase, p,
                         PORT_HELD_CYCLES));
    end
    watch_writes = 0;
    watch_write_order = 0;
    for (int n = 0; n < 4; n++) begin
      if (beats_taken[n] != 2 * write_commands[n])
        fail($sformatf("write_backpressure: channel %0d took %0d write beats for %0d write commands", n,
                       beats_taken[n], write_commands[n]));
    end

    // one write burst per request, none repeated
    for (int n = 0; n < 4; n++) begin
      if (write_starts[n].size() != 2 * BACKPRESSURE_REQUESTS)
        fail($sformatf("write_backpressure: channel %0d carried %0d write bursts, expected %0d", n,
                       write_starts[n].size(), 2 * BACKPRESSURE_REQUESTS));
    end
    if (board.duplicate_writes != 0)
      fail($sformatf("write_backpressure: %0d DRAM write(s) repeated a burst", board.duplicate_writes));

    // every line hits with the data of its request
    for (int k = 0; k < 2 * BACKPRESSURE_REQUESTS; k++) begin
      for (int s = 0; s < 4; s++) begin
        while (in_flight((k + s) % 2) >= 32) @(posedge clk);
        send((k + s) % 2, OP_LOOKUP, lines[s][k], '0, rq);
        lookups.push_back(rq);
      end
    end
    wait_quiet();
    foreach (lookups[i]) begin
      rq = lookups[i];
      expected = backpressure_data[board.reqs[rq].addr];
      if (board.reqs[rq].rsp_opcode != RSP_HIT || board.reqs[rq].rsp_data != expected)
        fail($sformatf("write_backpressure: %s did not hit with its installed line", board.req_text(rq)));
    end
    end_run();
  endtask

  // each port sends its half of the phase's lines, a request for every slice in turn
  task automatic backpressure_port(input int port, input logic [39:0] lines[4][$], input int phase);
    logic [39:0] line;
    line_t data;
    int rq;
    for (int k = phase * BACKPRESSURE_REQUESTS + port; k < (phase + 1) * BACKPRESSURE_REQUESTS; k += 2) begin
      for (int s = 0; s < 4; s++) begin
        line = lines[(s + 2 * port) % 4][k];
        while (in_flight(port) >= 64) @(posedge clk);
        if (k % 4 < 2) begin
          data = make_any();
          send(port, OP_WRITEBACK, line, data, rq);
        end else begin
          data = install_data(line);
          send(port, OP_INSTALL, line, data, rq);
        end
        backpressure_data[line] = data;
      end
    end
  endtask

  // long stretches low with short ones high between, at a random phase of the bursts
  task automatic hold_ready(input int channel, input int phase);
    int length;
    while (!stop_holding) begin
      length = $urandom_range(HELD_CYCLES + 80, HELD_CYCLES / 2);
      if (phase == 0) hold_write[channel] = 1'b1;
      else hold_command[channel] = 1'b1;
      repeat (length) begin
        @(posedge clk);
        if (stop_holding) break;
      end
      hold_write[channel] = 1'b0;
      hold_command[channel] = 1'b0;
      repeat ($urandom_range(12, 1)) @(posedge clk);
    end
  endtask

  task automatic run_latency();
    logic [127:0] id_value;
    logic [39:0] line;
    int rq;
    int width;
    int lookup_edges;
    int hit_edges;
    int worst_lookup;
    int worst_hit;
    string kind_name;
    logic [39:0] codec_lines[$];
    bring_up(5'h05);
    codec_self_test();
    cfg_read(CFG_ID, id_value);
    if (id_value[31:0] != ID_VALUE || id_value[127:40] != '0)
      fail($sformatf("ID reads %0h", id_value));
    width = int'(id_value[39:32]);
    $display("FIGURE width_bytes %0d", width);
    if (width != 32 && width != 64) fail($sformatf("ID reports width %0d", width));
    worst_lookup = 0;
    worst_hit = 0;
    for (int s = 0; s < 4; s++) begin
      for (int kind = 0; kind < 2; kind++) begin
        // the two indexes of these lines coincide, so one probe serves whatever the prediction
        if (kind == 0) begin
          line = line_at(s, 10'h155, 5'(s + 3), 1'b1);
          request(s % 2, OP_WRITEBACK, line, make_incompressible(), rq);
        end else begin
          line = line_at(s, 10'h0aa, 5'(s + 9), 1'b0);
          request(s % 2, OP_WRITEBACK, line, make_compressible(), rq);
        end
        for (int p = 0; p < 2; p++) begin
          wait_quiet();
          first_cmd_cycle[s] = -1;
          watch_cmd[s] = 1;
          first_rsp_cycle[p] = -1;
          send(p, OP_LOOKUP, line, '0, rq);
          watch_rsp[p] = rq;
          wait_done(rq);
          watch_cmd[s] = 0;
          watch_rsp[p] = -1;
          if (board.reqs[rq].rsp_opcode != RSP_HIT) fail("latency lookup did not hit");
          lookup_edges = int'(first_cmd_cycle[s] - board.reqs[rq].t_acc) - SLICE_CMD_EDGES;
          hit_edges = int'(first_rsp_cycle[p] - last_beat_cycle[s]);
          if (kind == 0) kind_name = "raw";
          else kind_name = "compressed";
          $display("bench: latency slice %0d port %0d %s line: lookup %0d, hit %0d", s, p, kind_name, lookup_edges,
                   hit_edges);
          if (lookup_edges > worst_lookup) worst_lookup = lookup_edges;
          if (hit_edges > worst_hit) worst_hit = hit_edges;
        end
      end
    end
    $display("FIGURE lookup_latency_cycles %0d", worst_lookup);
    $display("FIGURE hit_latency_cycles %0d", worst_hit);

    // lines on the edges of every encoding, through the compressor and back
    for (int i = 0; i < 128; i++) begin
      line = line_at(i % 4, 10'h300 + 10'(i / 64), 5'((i / 4) % 16), 1'((i / 4) / 16));
      while (in_flight(i % 2) >= 8) @(posedge clk);
      send(i % 2, OP_WRITEBACK, line, make_data(i % 3 == 0 ? DATA_FPC_EDGE : DATA_EDGE), rq);
      codec_lines.push_back(line);
    end
    wait_quiet();
    foreach (codec_lines[i]) begin
      while (in_flight(1 - i % 2) >= 8) @(posedge clk);
      send(1 - i % 2, OP_LOOKUP, codec_lines[i], '0, rq);
    end

    // B8D2 lines whose 16-bit deltas carry or borrow from bit 16 up to bit j, in every element after
    // the base, so that the elements of the second half are measured against a base of the first
    $display("bench: case b8d2_long_carry");
    wait_quiet();
    codec_lines.delete();
    for (int i = 0; i < 16; i++) begin
      line_t d;
      logic [63:0] base;
      logic [3:0] enc;
      int size;
      payload_t payload;
      int j;
      // the top byte keeps every high word out of reach of FPC, whatever the random bits
      j = 17 + (i * 11) % 39;
      base = {8'h5a, 24'($urandom()), $urandom()};
      base = (base >> j) << j;
      if (i % 2 == 0) base = base | ((64'd1 << j) - 64'h1234);
      else base = base | 64'h0321;
      d = '0;
      d[63:0] = base;
      for (int e = 1; e < 8; e++) begin
        logic [63:0] delta;
        delta = 64'h1300 + 64'(e * 'h0d00);
        d[64 * e +: 64] = i % 2 == 0 ? base + delta : base - delta;
      end
      compress(d, enc, size, payload);
      if (enc != ENC_B8D2) fail($sformatf("b8d2_long_carry: test line %0d takes encoding %0d, not B8D2", i, enc));
      line = line_at(i % 4, 10'h3e0 + 10'(i / 4), 5'(16 + i), 1'b0);
      request(i % 2, OP_WRITEBACK, line, d, rq);
      request(1 - i % 2, OP_LOOKUP, line, '0, rq);
      if (board.reqs[rq].rsp_opcode != RSP_HIT || board.reqs[rq].rsp_data != d)
        fail($sformatf("b8d2_long_carry: line %0d did not hit with its data", i));
    end
    end_run();
  endtask

  task automatic codec_self_test();
    line_t d;
    line_t back;
    logic [3:0] enc;
    int size;
    payload_t p;
    int counts[16];
    foreach (counts[i]) counts[i] = 0;
    for (int k = 0; k < 400; k++) begin
      d = make_data(data_kind_t'(k % int'(DATA_KINDS)));
      compress(d, enc, size, p);
      counts[enc]++;
      if (enc != ENC_RAW) begin
        back = decompress(enc, p);
        if (back != d) fail($sformatf("bench codec: encoding %0d does not return the line", enc));
        if (size > 32 || (size < 32 && (p >> (8 * size)) != '0))
          fail($sformatf("bench codec: encoding %0d of %0d bytes leaves payload bits set", enc, size));
      end
    end
    foreach (counts[i]) if (i <= 4 || i == 8 || i == 15)
      if (counts[i] == 0) fail($sformatf("bench codec: no test line took encoding %0d", i));
  endtask

  task automatic run_random(input int seed);
    logic [39:0] pool[$];
    bring_up(seed == 1 ? 5'h09 : 5'h11);
    for (int s = 0; s < 4; s++) collision_pool(s, 5'(seed * 5 + s), pool);
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    ready_percent[0] = 70;
    ready_percent[1] = 60;
    gap_percent[0] = 20;
    gap_percent[1] = 30;
    dram_stall = '{25, 25, 25, 25};
    random_traffic(pool, 320, 5, 2, 4, 10);
    wait_quiet();

    // then two slices only, with long response stalls, so their queues and response paths fill
    pool.delete();
    collision_pool((seed + 1) % 4, 5'(seed * 5 + 11), pool);
    collision_pool((seed + 2) % 4, 5'(seed * 5 + 13), pool);
    ready_mode[0] = 3;
    ready_mode[1] = 3;
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    random_traffic(pool, 220, 4, 2, 5, 16);
    wait_quiet();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    dram_stall = '{0, 0, 0, 0};
    cfg_expect(CFG_ERRORS, 128'd0, "ERRORS after random traffic");
    end_run();
  endtask

  task automatic run_collide();
    logic [39:0] x;
    logic [39:0] partner;
    logic [39:0] y;
    logic [39:0] p_line;
    logic [39:0] q_line;
    logic [39:0] r_line;
    line_t v0;
    int reads_before;
    int order;
    int orders[2];
    lnum_t l;
    logic [39:0] acked_lines[$];
    logic [127:0] before_second;
    logic [127:0] after_second;
    line_t v1;
    line_t v2;
    int rq;
    int rq_lookup;
    int rq_writeback;
    int rq_second;
    bring_up(5'h0a);

    // R1: the lookup misses at its predicted set while the other port moves the line
    $display("bench: case R1");
    cfg_read(CFG_SECOND_PROBES, before_second);
    for (int d = 0; d < 12; d++) begin
      x = line_at(d % 4, 10'h301, 5'(d), 1'b0);
      partner = line_at(d % 4, 10'h301, 5'(d), 1'b1);
      request(0, OP_WRITEBACK, x, make_incompressible(), rq);
      request(0, OP_INSTALL, partner, make_compressible(), rq);
      send(0, OP_LOOKUP, x, '0, rq_lookup);
      while (!board.reqs[rq_lookup].accepted) @(posedge clk);
      repeat (d) @(posedge clk);
      send(1, OP_WRITEBACK, x, make_compressible(), rq);
      wait_done(rq_lookup);
      wait_done(rq);
      if (board.reqs[rq_lookup].rsp_opcode != RSP_HIT) fail($sformatf("R1 with delay %0d: lookup missed", d));
    end
    wait_quiet();
    cfg_read(CFG_SECOND_PROBES, after_second);
    if (after_second == before_second) fail("R1: no lookup took a second probe");
    $display("bench: R1 second probes %0d", after_second - before_second);

    // R2: the install that follows a miss finds newer dirty data and writes nothing
    $display("bench: case R2");
    for (int k = 0; k < 4; k++) begin
      x = line_at(k, 10'h0c2 + 10'(k), 5'(20 + k), k[0]);
      v1 = board.memory_value(x);
      v2 = k[1] ? make_compressible() : make_incompressible();
      request(0, OP_LOOKUP, x, '0, rq);
      if (board.reqs[rq].rsp_opcode != RSP_MISS) fail("R2: first lookup did not miss");
      request(1, OP_WRITEBACK, x, v2, rq);
      request(0, OP_INSTALL, x, v1, rq);
      request(0, OP_LOOKUP, x, '0, rq);
      if (board.reqs[rq].rsp_opcode != RSP_HIT || board.reqs[rq].rsp_data != v2)
        fail("R2: the stale install replaced the written-back line");
    end

    // D2: a victim held at a stalled port is not overtaken by a miss on the other port
    $display("bench: case D2");
    for (int k = 0; k < 4; k++) begin
      x = line_at((k + 1) % 4, 10'h111, 5'(26 + k % 2), 1'b0);
      y = line_at((k + 1) % 4, 10'h222, 5'(26 + k % 2), 1'b0);
      v2 = make_incompressible();
      request(0, OP_WRITEBACK, x, v2, rq);
      ready_mode[0] = 2;
      send(0, OP_WRITEBACK, y, make_incompressible(), rq_writeback);
      repeat (60) @(posedge clk);
      send(1, OP_LOOKUP, x, '0, rq_lookup);
      repeat (200) @(posedge clk);
      if (board.reqs[rq_lookup].finished)
        fail("D2: lookup answered while the VICTIM of its line waited at the other port");
      ready_mode[0] = 0;
      wait_done(rq_writeback);
      wait_done(rq_lookup);
      if (board.reqs[rq_lookup].rsp_opcode != RSP_MISS) fail("D2: lookup after the eviction did not miss");
    end

    // predictor: on an idle block a lookup 64 cycles after a write predicts the index that write used
    $display("bench: case predictor");
    // pages outside the swept range reach every bank, and the DRAM model starts empty there
    for (int k = 0; k < 8; k++) begin
      l = 33'({$urandom(), $urandom()});
      l[0] = !l[23];
      // bank = h[1:0] = A[7:6] ^ A[24:23], two pages in each bank
      l[17:16] = 2'(k) ^ instance_number[4:3] ^ l[12:11];
      y = line_addr(instance_number, 2'(k), l);
      // same page, the next slice, two different sets
      x = line_addr(instance_number, 2'(k + 1), l);
      check_probes(0, OP_WRITEBACK, y, make_incompressible(), 0);
      check_probes(1, OP_LOOKUP, y, '0, 0);
      check_probes(0, OP_WRITEBACK, x, make_compressible(), 0);
      check_probes(1, OP_LOOKUP, x, '0, 0);
      check_probes(0, OP_LOOKUP, y, '0, 1);
      check_probes(1, OP_LOOKUP, x, '0, 1);
      check_probes(0, OP_LOOKUP, x, '0, 0);
    end

    // A word read for a lookup just before an update writes it is replaced by the written word as it
    // is loaded. Port 1 reads the word of a page that a writeback on port 0 moves to its BAI index, at
    // each offset around that update, and its next lookup of the moved line must then predict BAI.
    $display("bench: case held_word_around_update");
    for (int b = 0; b < 4; b++) begin
      for (int d = HELD_WORD_FIRST; d <= HELD_WORD_LAST; d++) begin
        l = 33'({$urandom(), $urandom()});
        l[0] = !l[23];
        x = line_addr(instance_number, 2'(d), l);
        l[17:16] = l[17:16] ^ page_hash(x)[1:0] ^ 2'(b);
        x = line_addr(instance_number, 2'(d), l);
        // the neighbouring page of the same word, one probe whatever its prediction
        y = x;
        y[8] = !y[8];
        y[0] = y[30];
        wait_quiet();
        send(0, OP_WRITEBACK, x, make_compressible(), rq_writeback);
        while (!board.reqs[rq_writeback].accepted) @(posedge clk);
        repeat (d) @(posedge clk);
        send(1, OP_LOOKUP, y, '0, rq_lookup);
        wait_done(rq_writeback);
        wait_done(rq_lookup);
        check_probes(1, OP_LOOKUP, x, '0, 0);
      end
    end

    // counterexample 1: a miss on port 0 waits for the VICTIM held at port 1
    $display("bench: case victim_before_miss");
    for (int k = 0; k < 4; k++) begin
      p_line = pair_line((k + 2) % 4, 10'h137, 5'(28 + k % 2), 1);
      q_line = pair_line((k + 2) % 4, 10'h137, 5'(28 + k % 2), 0);
      v1 = make_incompressible();
      request(0, OP_WRITEBACK, p_line, v1, rq);
      ready_mode[1] = 2;
      send(1, OP_WRITEBACK, q_line, make_compressible(), rq_writeback);
      repeat (100) @(posedge clk);
      send(0, OP_LOOKUP, p_line, '0, rq_lookup);
      repeat (200) @(posedge clk);
      if (board.reqs[rq_lookup].finished) fail("victim_before_miss: lookup answered before the VICTIM was accepted");
      ready_mode[1] = 0;
      wait_done(rq_writeback);
      wait_done(rq_lookup);
      if (board.reqs[rq_writeback].victims_received != 1) fail("victim_before_miss: no VICTIM of P");
      if (board.reqs[rq_lookup].rsp_opcode != RSP_MISS) fail("victim_before_miss: lookup did not miss");
    end

    // counterexample 2: a lookup behind a waiting writeback of its line
    $display("bench: case lookup_behind_waiting_writeback");
    for (int k = 0; k < 2; k++) begin
      p_line = pair_line(k, 10'h14b, 5'(30 + k), 1);
      q_line = pair_line(k, 10'h14b, 5'(30 + k), 0);
      v1 = make_any();
      wait_quiet();
      reads_before = channel_reads[k];
      read_delay[k] = 50;
      send(0, OP_LOOKUP, q_line, '0, rq_lookup);
      send(0, OP_WRITEBACK, p_line, v1, rq_writeback);
      send(0, OP_LOOKUP, p_line, '0, rq_second);
      while (channel_reads[k] == reads_before) @(posedge clk);
      read_delay[k] = 0;
      wait_done(rq_second);
      wait_done(rq_writeback);
      wait_done(rq_lookup);
      if (board.reqs[rq_lookup].rsp_opcode != RSP_MISS) fail("lookup_behind_waiting_writeback: Q did not miss");
      if (board.reqs[rq_second].rsp_opcode != RSP_HIT || board.reqs[rq_second].rsp_data != v1)
        fail("lookup_behind_waiting_writeback: P did not hit with the written-back line");
      if (!(board.reqs[rq_lookup].t_fin < board.reqs[rq_writeback].t_fin &&
            board.reqs[rq_writeback].t_fin < board.reqs[rq_second].t_fin))
        fail("lookup_behind_waiting_writeback: answers not in the order MISS Q, DONE P, HIT P");
    end

    // counterexample 4: an install after a writeback on one port writes nothing
    $display("bench: case install_after_writeback");
    for (int k = 0; k < 2; k++) begin
      p_line = pair_line(k + 1, 10'h1a3, 5'(24 + k), 1);
      v0 = board.memory_value(p_line);
      v2 = k[0] ? make_compressible() : make_incompressible();
      request(0, OP_LOOKUP, p_line, '0, rq);
      if (board.reqs[rq].rsp_opcode != RSP_MISS) fail("install_after_writeback: first lookup did not miss");
      request(0, OP_WRITEBACK, p_line, v2, rq);
      request(0, OP_INSTALL, p_line, v0, rq);
      request(0, OP_LOOKUP, p_line, '0, rq);
      if (board.reqs[rq].rsp_opcode != RSP_HIT || board.reqs[rq].rsp_data != v2)
        fail("install_after_writeback: the install replaced the written-back line");
    end

    // counterexample 5: two lookups of one line around a predictor change
    $display("bench: case lookups_in_any_order");
    for (int k = 0; k < 2; k++) begin
      q_line = pair_line(k + 2, 10'h0d9, 5'(22 + k), 0);
      r_line = pair_line((k + 3) % 4, 10'h0d9, 5'(22 + k), 1);
      v1 = make_incompressible();
      request(0, OP_INSTALL, q_line, v1, rq);
      request(0, OP_INSTALL, r_line, make_compressible(), rq);
      wait_quiet();
      repeat (64) @(posedge clk);
      send(0, OP_LOOKUP, q_line, '0, rq_lookup);
      send(0, OP_WRITEBACK, r_line, make_incompressible(), rq_writeback);
      send(0, OP_LOOKUP, q_line, '0, rq_second);
      wait_done(rq_lookup);
      wait_done(rq_second);
      if (board.reqs[rq_lookup].rsp_opcode != RSP_HIT || board.reqs[rq_lookup].rsp_data != v1 ||
          board.reqs[rq_second].rsp_opcode != RSP_HIT || board.reqs[rq_second].rsp_data != v1)
        fail("lookups_in_any_order: a lookup of Q did not hit");
    end

    // the two lines of a pair written back from both ports at once, from several starting slots
    $display("bench: case pair_writers_both_ports");
    orders = '{0, 0};
    for (int k = 0; k < 16; k++) begin
      p_line = pair_line(k % 4, 10'h2e5 + 10'(2 * (k / 8)), 5'(k % 8), 1);
      q_line = pair_line(k % 4, 10'h2e5 + 10'(2 * (k / 8)), 5'(k % 8), 0);
      if (k[1]) request(0, OP_WRITEBACK, p_line, k[0] ? make_compressible() : make_incompressible(), rq);
      if (k[2]) request(1, OP_WRITEBACK, q_line, k[0] ? make_incompressible() : make_compressible(), rq);
      wait_quiet();
      send(0, OP_WRITEBACK, p_line, k[3] ^ k[0] ? make_compressible() : make_incompressible(), rq_writeback);
      send(1, OP_WRITEBACK, q_line, k[3] ? make_compressible() : make_incompressible(), rq_second);
      board.hold_keys(rq_writeback, rq_second);
      wait_done(rq_writeback);
      wait_done(rq_second);
      wait_quiet();
      order = board.resolve_pair(rq_writeback, rq_second);
      if (order >= 0) orders[order]++;
      request(1, OP_LOOKUP, p_line, '0, rq);
      request(0, OP_LOOKUP, q_line, '0, rq);
    end
    $display("bench: pair_writers_both_ports took port 0 first %0d times, port 1 first %0d times", orders[0],
             orders[1]);

    // several VICTIMs of one slice wait at one port; each acknowledge must free only its own request
    $display("bench: case victim_acks");
    for (int s = 0; s < 4; s++) begin
      acked_lines.delete();
      for (int g = 0; g < 4; g++) begin
        x = line_at(s, 10'h0e1, 5'(8 + g), 1'b1);
        request(0, OP_WRITEBACK, x, make_incompressible(), rq);
        acked_lines.push_back(x);
      end
      ready_mode[0] = 2;
      for (int g = 0; g < 4; g++) send(0, OP_WRITEBACK, line_at(s, 10'h1e1, 5'(8 + g), 1'b1), make_any(), rq);
      repeat (80) @(posedge clk);
      foreach (acked_lines[g]) send(1, OP_LOOKUP, acked_lines[g], '0, rq);
      repeat (80) @(posedge clk);
      ready_mode[0] = 3;
      wait_quiet();
      ready_mode[0] = 0;
    end

    // stalled responses keep lookups in the low queue entries, so writers with VICTIMs take the high ones
    $display("bench: case queue_fill");
    for (int s = 0; s < 4; s++) begin
      for (int round = 0; round < 2; round++) begin
        acked_lines.delete();
        for (int g = 0; g < 8; g++) begin
          x = line_at(s, 10'h0f3 + 10'(2 * round), 5'(16 + g), 1'b1);
          request(g % 2, OP_WRITEBACK, x, make_incompressible(), rq);
          acked_lines.push_back(x);
        end
        wait_quiet();
        ready_mode[0] = 2;
        ready_mode[1] = 2;
        for (int i = 0; i < 18 + 10 * round; i++) send(i % 2, OP_LOOKUP, acked_lines[(i * 3) % 8], '0, rq);
        for (int g = 0; g < 8; g++)
          send(0, OP_WRITEBACK, line_at(s, 10'h1f3 + 10'(2 * round), 5'(16 + g), 1'b1), make_any(), rq);
        foreach (acked_lines[g]) send(1, OP_LOOKUP, acked_lines[g], '0, rq);
        repeat (150) @(posedge clk);
        ready_mode[0] = 3;
        ready_mode[1] = 3;
        wait_quiet();
        ready_mode[0] = 0;
        ready_mode[1] = 0;
      end
    end

    // D4: lookup, writeback, lookup of one line from one port
    $display("bench: case D4");
    for (int k = 0; k < 4; k++) begin
      x = line_at(k, 10'h3c0 + 10'(k), 5'(12 + k), k[1]);
      if (k[0]) request(0, OP_WRITEBACK, x, make_any(), rq);
      v2 = make_any();
      send(0, OP_LOOKUP, x, '0, rq_lookup);
      send(0, OP_WRITEBACK, x, v2, rq_writeback);
      send(0, OP_LOOKUP, x, '0, rq_second);
      wait_done(rq_second);
      if (board.reqs[rq_second].rsp_opcode != RSP_HIT || board.reqs[rq_second].rsp_data != v2)
        fail("D4: the second lookup did not see the writeback");
    end

    // Every queue entry of a slice holds a request while its command channel is stalled, and the
    // channel then takes commands at random, so many entries want a command in the same cycles.
    $display("bench: case full_queue_commands");
    for (int s = 0; s < 4; s++) begin
      acked_lines.delete();
      for (int g = 0; g < 32; g++) begin
        x = line_at(s, 10'h154, 5'(g), g[0]);
        acked_lines.push_back(x);
        send(g % 2, OP_WRITEBACK, x, g % 3 == 0 ? make_compressible() : make_incompressible(), rq);
      end
      wait_quiet();
      for (int round = 0; round < 2; round++) begin
        dram_stall[s] = 100;
        for (int i = 0; i < 48; i++) send(i % 2, OP_LOOKUP, acked_lines[(i * 7 + round) % 32], '0, rq);
        repeat (120) @(posedge clk);
        dram_stall[s] = 40 + 30 * round;
        wait_quiet();
      end
      dram_stall[s] = 0;
    end
    end_run();
  endtask

  task automatic check_probes(input int port, input logic [2:0] opcode, input logic [39:0] addr, input line_t data,
                              input int expected);
    logic [127:0] before_count;
    logic [127:0] after_count;
    int rq;
    wait_quiet();
    repeat (64) @(posedge clk);
    cfg_read(CFG_SECOND_PROBES, before_count);
    request(port, opcode, addr, data, rq);
    cfg_read(CFG_SECOND_PROBES, after_count);
    if (after_count - before_count != 128'(expected))
      fail($sformatf("predictor: %s took %0d second probes, expected %0d", board.req_text(rq),
                     after_count - before_count, expected));
  endtask

  task automatic run_reset();
    longint opened;
    longint opened_bypassed;
    logic [39:0] pool[$];
    logic [39:0] stream_lines[$];
    int rq_writeback;
    int rq_lookup;
    int rq_install;
    int rq;
    int first_open;
    int last_closed;
    int stream[$];
    bit seen_open;
    bring_up(5'h0c);
    standard_pool(pool);

    // reset in mid-traffic; new requests wait at both ports across it
    stop_traffic = 0;
    traffic_done = 0;
    fork
      begin
        random_traffic(pool, 400, 4, 2, 4, 6);
        traffic_done = 1;
      end
    join_none
    repeat (300) @(posedge clk);
    stop_traffic = 1;
    reset_begin();
    repeat (5) @(posedge clk);
    send(0, OP_WRITEBACK, line_at(0, 10'h2f0, 5'd1, 1'b1), make_compressible(), rq_writeback);
    send(0, OP_INSTALL, line_at(2, 10'h2f1, 5'd2, 1'b0), make_any(), rq_install);
    send(1, OP_LOOKUP, line_at(3, 10'h2f2, 5'd4, 1'b1), '0, rq_lookup);
    repeat (10) @(posedge clk);
    reset_end();
    while (!traffic_done) @(posedge clk);
    wait_done(rq_writeback);
    wait_done(rq_install);
    wait_done(rq_lookup);
    if (board.reqs[rq_lookup].rsp_opcode != RSP_MISS) fail("closed port: lookup did not miss");
    if (board.reqs[rq_writeback].victims_received != 1) fail("closed port: writeback did not return its line");
    cfg_expect(CFG_INSTANCE, 128'd0, "INSTANCE after reset");
    cfg_expect(CFG_ERRORS, 128'd0, "ERRORS after reset");
    cfg_write(CFG_INSTANCE, 128'h13);
    instance_number = 5'h13;
    board.instance_number = 5'h13;

    // writebacks stream through the sweep, so one is accepted in the first cycle the ports open
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 32; g++)
        for (int h = 0; h < 2; h++) stream_lines.push_back(line_at(s, 10'h040 | 10'(h), g[4:0], h[0]));
    start_sweep(64);
    seen_open = 0;
    idle_cycles.delete();
    watch_idle = 1;
    foreach (stream_lines[i]) begin
      while (in_flight(1) >= 64) @(posedge clk);
      foreach (stream[k]) if (board.reqs[stream[k]].finished && board.reqs[stream[k]].mode == MODE_OPEN) seen_open = 1;
      if (seen_open) break;
      send(1, OP_WRITEBACK, stream_lines[i], make_any(), rq);
      stream.push_back(rq);
    end
    watch_idle = 0;
    wait_quiet();
    wait_open();
    first_open = -1;
    last_closed = -1;
    foreach (stream[k]) begin
      if (board.reqs[stream[k]].mode == MODE_OPEN && first_open < 0) first_open = k;
      if (board.reqs[stream[k]].mode == MODE_CLOSED) last_closed = k;
    end
    if (first_open < 0) fail("no writeback of the stream met open ports");
    if (last_closed > first_open) fail("a writeback met closed ports after an earlier one met open ports");
    if (first_open >= 0) begin
      if (board.reqs[stream[first_open]].t_acc <= sweep_last_write) fail("ports opened before the last sweep write");
      foreach (idle_cycles[k])
        if (first_open > 0 && idle_cycles[k] > board.reqs[stream[first_open - 1]].t_acc &&
            idle_cycles[k] < board.reqs[stream[first_open]].t_acc)
          fail("bench left port 1 without a request while the ports opened");
      $display("bench: first open access accepted %0d cycles after the last sweep write, after %0d closed ones",
               board.reqs[stream[first_open]].t_acc - sweep_last_write, first_open);
    end

    // stray read beats are dropped and counted
    wait_quiet();
    stray_beat(2);
    stray_beat(0);
    stray_beat(0);
    cfg_expect(CFG_ERRORS, 128'h0001_0002, "ERRORS after stray beats");
    standard_pool(pool);
    random_traffic(pool, 150, 4, 2, 4, 6);
    wait_quiet();

    // a second reset in the middle of a sweep
    assert_reset(8);
    wait_ready();
    cfg_write(CFG_INSTANCE, 128'h1b);
    instance_number = 5'h1b;
    board.instance_number = 5'h1b;
    start_sweep(64);
    repeat (20) @(posedge clk);
    assert_reset(9);
    wait_ready();
    cfg_write(CFG_INSTANCE, 128'h1b);
    instance_number = 5'h1b;
    board.instance_number = 5'h1b;
    start_sweep(64);
    wait_open();
    standard_pool(pool);
    random_traffic(pool, 100, 4, 2, 4, 6);
    wait_quiet();

    // with test_mode high the synchronizer's output follows rst_n, so the ports open two cycles sooner
    $display("bench: case test_mode_reset");
    assert_reset(8);
    wait_ready();
    opened = since_release;
    test_mode = 1'b1;
    assert_reset(8);
    wait_ready();
    opened_bypassed = since_release;
    test_mode = 1'b0;
    if (opened_bypassed != opened - 2)
      fail($sformatf("ports opened %0d cycles after reset with test_mode high and %0d without", opened_bypassed,
                     opened));
    bring_up(5'h1b);
    random_traffic(pool, 40, 4, 2, 4, 6);
    reset_phases();
    end_run();
  endtask

  // rst_n falls between two edges, at another phase of the period each time, while both ports present
  // lookups back to back, so that a request waits at every edge of the reset
  task automatic reset_phases();
    int offered;
    $display("bench: case reset_phases");
    for (int k = 0; k < RESET_PHASES; k++) begin
      wait_quiet();
      feeding = 1;
      fork
        while (feeding) begin
          feed_lookups();
          @(negedge clk);
        end
      join_none
      repeat (6) @(posedge clk);
      #(period_ns * real'(2 * k + 1) / real'(2 * RESET_PHASES) * 1ns);
      offered = early_offers;
      reset_now();
      feed_lookups();
      repeat (9) @(posedge clk);
      feeding = 0;
      reset_end();
      if (early_offers - offered != 4)
        fail($sformatf("reset at phase %0d/%0d: requests presented at %0d of the 4 port edges that follow the fall",
                       2 * k + 1, 2 * RESET_PHASES, early_offers - offered));
      wait_ready();
      open_block(5'h1b, 2);
    end
  endtask

  // lines of sets 0 and 1, which a sweep of two sets covers
  task automatic feed_lookups();
    int rq;
    for (int p = 0; p < 2; p++) begin
      if (send_queue[p].size() == 0)
        send(p, OP_LOOKUP, line_at($urandom_range(3), 10'($urandom()), 5'd0, 1'($urandom())), '0, rq);
    end
  endtask

  task automatic stray_beat(input int channel);
    @(posedge clk);
    stray_request[channel] <= 1'b1;
    @(posedge clk);
    stray_request[channel] <= 1'b0;
    repeat (4) @(posedge clk);
    while (dram_busy[channel]) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic run_config();
    logic [127:0] value;
    logic [127:0] status;
    logic [2:0] answer;
    logic [39:0] lines[$];
    longint done_cycle;
    int second;
    int rq;
    bring_up(5'h12);

    $display("bench: registers after bring-up");
    cfg_read(CFG_ID, value);
    if (value[31:0] != ID_VALUE || (value[39:32] != 8'd32 && value[39:32] != 8'd64) || value[127:40] != '0)
      fail($sformatf("ID reads %0h", value));
    cfg_expect(CFG_STATUS, 128'h5, "STATUS with ports open");
    cfg_expect(CFG_ERRORS, 128'd0, "ERRORS");
    cfg_expect(CFG_LOOKUPS, 128'd0, "LOOKUPS");
    cfg_expect(CFG_SECOND_PROBES, 128'd0, "SECOND_PROBES");
    cfg_expect(CFG_BIST_DONE, 128'd0, "BIST_DONE");
    cfg_expect(CFG_BIST_FAIL, 128'd0, "BIST_FAIL");
    cfg_access(0, OP_CFG_RD, CFG_ID, '0, answer, value, 28'habcdef1);
    if (answer != RSP_DONE || value[31:0] != ID_VALUE) fail("address bits above 11 change the register read");

    $display("bench: INSTANCE");
    cfg_write(CFG_INSTANCE, 128'h3f5);
    cfg_expect(CFG_INSTANCE, 128'h15, "INSTANCE keeps bits 4:0");
    cfg_write(CFG_INSTANCE, 128'h12);
    cfg_refused(1, OP_CFG_WR, CFG_INSTANCE, 128'h7, "CFG_WR on port 1");
    cfg_refused(1, OP_CFG_RD, CFG_ID, '0, "CFG_RD on port 1");
    cfg_expect(CFG_INSTANCE, 128'h12, "INSTANCE after a refused write on port 1");

    $display("bench: refused accesses");
    foreach (unlisted_registers[i]) begin
      cfg_refused(0, OP_CFG_RD, unlisted_registers[i], '0, $sformatf("CFG_RD of unlisted %03h", unlisted_registers[i]));
      cfg_refused(0, OP_CFG_WR, unlisted_registers[i], 128'h1, $sformatf("CFG_WR of unlisted %03h",
                                                                          unlisted_registers[i]));
    end
    cfg_refused(0, OP_CFG_RD, CFG_SWEEP, '0, "CFG_RD of SWEEP");
    cfg_refused(0, OP_CFG_RD, CFG_BIST_START, '0, "CFG_RD of BIST_START");
    foreach (read_only_registers[i])
      cfg_refused(0, OP_CFG_WR, read_only_registers[i], 128'h1, $sformatf("CFG_WR of read-only %03h",
                                                                           read_only_registers[i]));
    for (int p = 0; p < 2; p++) begin
      for (int op = 3; op < 8; op++) begin
        if (op == 4 || op == 5) continue;
        cfg_refused(p, 3'(op), CFG_ID, '0, $sformatf("reserved opcode %0d on port %0d", op, p));
      end
    end
    cfg_refused(0, OP_CFG_WR, CFG_SWEEP, 128'd0, "SWEEP of 0 sets");
    cfg_refused(0, OP_CFG_WR, CFG_SWEEP, 128'h80_0001, "SWEEP beyond 2^23 sets");
    cfg_refused(0, OP_CFG_WR, CFG_SWEEP, 128'hff_ffff, "SWEEP of 2^24 - 1 sets");

    $display("bench: SWEEP while a sweep runs");
    start_sweep(48);
    cfg_refused(0, OP_CFG_WR, CFG_SWEEP, 128'd16, "SWEEP while a sweep runs");
    cfg_refused(0, OP_CFG_WR, CFG_BIST_START, 128'h1, "BIST_START while a sweep runs");
    wait_open();

    $display("bench: LOOKUPS and SECOND_PROBES");
    for (int k = 0; k < 6; k++) lines.push_back(line_at(k % 4, 10'h201 + 10'(k), 5'(k), k[0] ^ k[1]));
    second = 0;
    foreach (lines[i]) begin
      request(i % 2, OP_LOOKUP, lines[i], '0, rq);
      if (tsi_set(lnum_of(lines[i])) != bai_set(lnum_of(lines[i]))) second++;
    end
    cfg_expect(CFG_LOOKUPS, 128'd6, "LOOKUPS after six misses");
    // every miss of a line whose two sets differ needs its second probe
    cfg_expect(CFG_SECOND_PROBES, 128'(second), "SECOND_PROBES after six misses");

    $display("bench: ERRORS saturates");
    for (int k = 0; k < 258; k++) begin
      @(posedge clk);
      stray_request[3] <= 1'b1;
    end
    @(posedge clk);
    stray_request[3] <= 1'b0;
    wait_quiet();
    cfg_expect(CFG_ERRORS, 128'hff00_0000, "ERRORS after 258 stray beats on slice 3");

    $display("bench: BIST_START");
    cfg_write(CFG_BIST_START, 128'd0);
    cfg_expect(CFG_STATUS, 128'h5, "STATUS after an empty BIST start");
    request(1, OP_LOOKUP, lines[0], '0, rq);
    bist_start(128'h1);
    cfg_read(CFG_STATUS, status);
    if (status[3] != 1'b1) fail($sformatf("STATUS reads %0h during MBIST", status));
    cfg_refused(0, OP_CFG_WR, CFG_BIST_START, 128'h20, "BIST_START while a collar runs");
    cfg_refused(0, OP_CFG_WR, CFG_SWEEP, 128'd16, "SWEEP during MBIST");
    send(1, OP_CFG_RD, {28'd0, CFG_ID}, '0, rq);
    bist_wait(128'h1, 12000, done_cycle);
    wait_done(rq);
    if (board.reqs[rq].t_acc < bist_window_to) fail("port 1 accepted a request during MBIST");
    cfg_expect(CFG_BIST_DONE, 128'h1, "BIST_DONE after bank 0");
    cfg_expect(CFG_BIST_FAIL, 128'h0, "BIST_FAIL after bank 0");
    cfg_expect(CFG_STATUS, 128'h5, "STATUS after MBIST");
    bist_start(128'h2);
    cfg_expect(CFG_BIST_DONE, 128'h1, "BIST_DONE of a start that names only bank 1");
    bist_wait(128'h2, 12000, done_cycle);
    cfg_expect(CFG_BIST_DONE, 128'h3, "BIST_DONE after banks 0 and 1");
    bist_start(128'h1);
    cfg_expect(CFG_BIST_DONE, 128'h2, "BIST_DONE cleared by the start that names it");
    bist_wait(128'h1, 12000, done_cycle);
    foreach (lines[i]) request(i % 2, OP_INSTALL, lines[i], install_data(lines[i]), rq);
    foreach (lines[i]) request(1 - i % 2, OP_LOOKUP, lines[i], '0, rq);
    wait_quiet();

    $display("bench: MBIST from the closed state");
    assert_reset(8);
    wait_ready();
    bist_start(128'h4);
    bist_wait(128'h4, 12000, done_cycle);
    cfg_expect(CFG_STATUS, 128'h1, "STATUS after MBIST in the closed state");
    request(1, OP_LOOKUP, lines[1], '0, rq);
    if (board.reqs[rq].rsp_opcode != RSP_MISS) fail("closed state after MBIST: lookup did not miss");
    cfg_write(CFG_INSTANCE, 128'h12);
    instance_number = 5'h12;
    board.instance_number = 5'h12;
    start_sweep(64);
    wait_open();
    foreach (lines[i]) request(i % 2, OP_LOOKUP, lines[i], '0, rq);
    sweep_race();
    end_run();
  endtask

  // A sweep taken with lookups outstanding and more arriving behind it. The lines that they hit lie
  // above the swept sets, so the last lookup must hit again once the ports open.
  task automatic sweep_race();
    logic [39:0] line_x;
    logic [39:0] line_y;
    logic [39:0] line;
    line_t data_x;
    line_t data;
    logic [127:0] status;
    int rq;
    int early;
    int sweep;
    int status_rq;
    int closed_x;
    int install_x;
    int racing[$];
    int closed[$];
    int watched[$];
    int limit;
    bit is_closed;
    longint answer;
    longint longest_racing;
    longint longest_closed;
    longint longest_wait;
    string outcomes;
    $display("bench: case sweep_race");
    wait_quiet();
    line_x = line_addr(instance_number, 2'd1, raw_lnum(10'h1a5, 23'h002345));
    line_y = line_addr(instance_number, 2'd2, raw_lnum(10'h0b6, 23'h002346));
    data_x = make_any();
    send(0, OP_WRITEBACK, line_y, make_any(), rq);
    request(1, OP_WRITEBACK, line_x, data_x, rq);
    wait_quiet();

    // lookup X reaches slice 1 one edge before the sweep is taken
    send(1, OP_LOOKUP, line_x, '0, early);
    while (!board.reqs[early].accepted) @(negedge clk);
    repeat (4) @(negedge clk);
    data = '0;
    data[127:0] = 128'(RACE_SWEEP_SETS);
    sweep_expected = RACE_SWEEP_SETS;
    sweep_racing = 1;
    send(0, OP_CFG_WR, {28'd0, CFG_SWEEP}, data, sweep);
    send(0, OP_LOOKUP, line_y, '0, rq);
    racing.push_back(early);
    racing.push_back(rq);
    while (!board.reqs[sweep].accepted) @(negedge clk);
    send(1, OP_LOOKUP, line_x, '0, rq);
    racing.push_back(rq);
    wait_done(sweep);
    if (board.reqs[sweep].rsp_opcode != RSP_DONE) fail("sweep_race: SWEEP refused");

    // behind the DONE, with the sweep still running
    send(0, OP_CFG_RD, {28'd0, CFG_STATUS}, '0, status_rq);
    send(1, OP_LOOKUP, line_x, '0, closed_x);
    send(1, OP_INSTALL, line_x, data_x, install_x);
    closed.push_back(status_rq);
    closed.push_back(closed_x);
    repeat (4) @(posedge clk);
    for (int k = 0; k < 14; k++) begin
      line = line_addr(instance_number, 2'(k % 4), raw_lnum(10'h300 + 10'(k), 23'h003000 + 23'(k)));
      send(k == 0 ? 0 : 1, OP_LOOKUP, line, '0, rq);
      closed.push_back(rq);
    end
    watched.push_back(sweep);
    watched.push_back(install_x);
    foreach (racing[i]) watched.push_back(racing[i]);
    foreach (closed[i]) watched.push_back(closed[i]);
    foreach (watched[i]) wait_done(watched[i]);

    $display("bench: sweep_race: lookups taken %0d, %0d and %0d cycles after the SWEEP, its DONE after %0d",
             board.reqs[racing[0]].t_acc - board.reqs[sweep].t_acc, board.reqs[racing[1]].t_acc - board.reqs[sweep].t_acc,
             board.reqs[racing[2]].t_acc - board.reqs[sweep].t_acc, board.reqs[sweep].t_fin - board.reqs[sweep].t_acc);
    longest_racing = 0;
    longest_closed = 0;
    longest_wait = 0;
    foreach (watched[i]) begin
      rq = watched[i];
      is_closed = 0;
      foreach (closed[j]) if (closed[j] == rq) is_closed = 1;
      limit = is_closed ? CLOSED_ANSWER_CYCLES : RACE_ANSWER_CYCLES;
      answer = board.reqs[rq].t_fin - board.reqs[rq].t_acc;
      if (rq != sweep && is_closed && answer > longest_closed) longest_closed = answer;
      if (rq != sweep && rq != install_x && !is_closed && answer > longest_racing) longest_racing = answer;
      if (rq != sweep && answer > limit)
        fail($sformatf("sweep_race: %s answered %0d cycles after its accept, limit %0d", board.req_text(rq), answer,
                       limit));
      if (board.reqs[rq].t_acc - board.reqs[rq].t_shown > longest_wait)
        longest_wait = board.reqs[rq].t_acc - board.reqs[rq].t_shown;
      if (board.reqs[rq].t_acc - board.reqs[rq].t_shown > PORT_WAIT_CYCLES)
        fail($sformatf("sweep_race: %s waited %0d cycles at its port", board.req_text(rq),
                       board.reqs[rq].t_acc - board.reqs[rq].t_shown));
    end
    outcomes = "";
    foreach (racing[i]) outcomes = {outcomes, board.reqs[racing[i]].rsp_opcode == RSP_HIT ? " HIT" : " MISS"};
    $display("bench: sweep_race: racing lookups answered%s, longest %0d cycles, later requests in %0d at most, longest wait at a port %0d",
             outcomes, longest_racing, longest_closed, longest_wait);
    $display("bench: sweep_race: the lookup of X taken before the SWEEP answered %0d, the one taken after its DONE %0d",
             board.reqs[early].t_fin, board.reqs[closed_x].t_fin);

    wait_open();
    sweep_racing = 0;
    sweep_rq = -1;
    status = board.reqs[status_rq].rsp_data[127:0];
    if (board.reqs[status_rq].t_fin < sweep_last_write && status != 128'h3)
      fail($sformatf("sweep_race: STATUS reads %0h while the sweep runs", status));
    request(0, OP_LOOKUP, line_x, '0, rq);
    if (board.reqs[rq].rsp_opcode != RSP_HIT || board.reqs[rq].rsp_data != data_x)
      fail("sweep_race: lookup of X after the sweep did not hit with its line");
  endtask

  // MBIST

  task automatic bist_start(input logic [127:0] macros);
    int rq;
    line_t data;
    data = '0;
    data[127:0] = macros;
    send(0, OP_CFG_WR, {28'd0, CFG_BIST_START}, data, rq);
    while (!board.reqs[rq].accepted) @(posedge clk);
    bist_started = board.reqs[rq].t_acc;
    bist_window_from = bist_started;
    bist_window_to = -1;
    wait_done(rq);
    bist_answered = board.reqs[rq].t_fin;
    if (board.reqs[rq].rsp_opcode != RSP_DONE) fail("BIST_START refused");
    // the shortest run is one 256-deep March C-: elements 0 to 4 paced, element 5 one pass
    bist_window_to = board.reqs[rq].t_fin + 5 * MARCH_ELEMENT_CYCLES + 256 - 64;
    if (macros[75:4] != '0 && macros[3:0] == '0) bist_window_to = board.reqs[rq].t_fin + 5 * MARCH_ELEMENT_CYCLES;
  endtask

  task automatic bist_wait(input logic [127:0] macros, input longint limit, output longint done_cycle);
    logic [127:0] value;
    longint start;
    start = cycle;
    while (1) begin
      cfg_read(CFG_BIST_DONE, value);
      if ((value & macros) == macros) break;
      if (cycle - start > limit) begin
        fail($sformatf("BIST_DONE reads %0h after %0d cycles", value, limit));
        finish_run();
      end
    end
    done_cycle = cycle;
  endtask

  task automatic bist_coupling(input string name, input int aggressor, input int victim, input bit trigger,
                               input logic [127:0] macros);
    longint done_cycle;
    $display("bench: case %s", name);
    sram_fault_pkg::add_coupling("u_macro", aggressor, victim, 13, trigger, 1'b1);
    bist_start(macros);
    bist_wait(macros, 20000, done_cycle);
    cfg_expect(CFG_BIST_FAIL, macros, $sformatf("BIST_FAIL with a coupling fault in every macro (%s)", name));
    sram_fault_pkg::clear_couplings();
  endtask

  task automatic run_mbist();
    logic [39:0] pool[$];
    logic [127:0] value;
    logic [127:0] all_macros;
    logic [127:0] status;
    longint done_cycle;
    int rq;
    int faulty;
    bring_up(5'h14);
    standard_pool(pool);
    random_traffic(pool, 60, 4, 3, 3, 4);
    wait_quiet();

    // one stuck bit in write buffer bank 3 of slice 2, and coupling faults in predictor bank 2
    // (aggressor above its victim) and return buffer bank 6 of slice 0 (aggressor below)
    faulty = 4 + 18 * 2 + 9 + 3;
    sram_fault_pkg::stuck_path = "u_slice2.u_wbuf.u_bank3.u_macro";
    sram_fault_pkg::stuck_word = 37;
    sram_fault_pkg::stuck_bit = 21;
    sram_fault_pkg::stuck_value = 1'b1;
    sram_fault_pkg::add_coupling("u_predictor.u_bank2.u_sram.u_macro", 203, 58, 77, 1'b1, 1'b1);
    sram_fault_pkg::add_coupling("u_slice0.u_rbuf.u_bank6.u_macro", 9, 50, 40, 1'b1, 1'b1);
    all_macros = '0;
    all_macros[75:0] = '1;
    request_timeout = 30000;
    bist_start(all_macros);
    send(1, OP_LOOKUP, pool[0], '0, rq);
    cfg_read(CFG_STATUS, status);
    if (status[3] != 1'b1) fail($sformatf("STATUS reads %0h during MBIST", status));
    bist_wait(all_macros, 20000, done_cycle);
    $display("FIGURE mbist_cycles %0d", done_cycle - bist_started);
    value = '0;
    value[faulty] = 1'b1;
    value[2] = 1'b1;
    value[4 + 6] = 1'b1;
    cfg_expect(CFG_BIST_FAIL, value, "BIST_FAIL with one stuck bit and two coupling faults");
    cfg_expect(CFG_BIST_DONE, all_macros, "BIST_DONE");
    sram_fault_pkg::stuck_path = "";
    sram_fault_pkg::clear_couplings();
    wait_done(rq);
    if (board.reqs[rq].t_acc < bist_window_to) fail("port 1 accepted a lookup during MBIST");
    cfg_expect(CFG_STATUS, 128'h5, "STATUS after MBIST");

    // the predictor reads all zero after March C-, so traffic only costs probes
    random_traffic(pool, 120, 4, 3, 3, 6);
    wait_quiet();

    // word 0 stuck in every macro at once
    $display("bench: case every_collar_fails");
    sram_fault_pkg::stuck_path = "u_macro";
    sram_fault_pkg::stuck_word = 0;
    sram_fault_pkg::stuck_bit = 5;
    sram_fault_pkg::stuck_value = 1'b1;
    bist_start(all_macros);
    bist_wait(all_macros, 20000, done_cycle);
    cfg_expect(CFG_BIST_FAIL, all_macros, "BIST_FAIL with word 0 stuck at 1 in every macro");
    sram_fault_pkg::stuck_path = "";

    // Each coupling fault below sits in every macro and is found by one March element alone: a rise
    // of a lower aggressor by element 1 (up), a rise of a higher one by element 3 (down), and a fall
    // of a lower one by the final read of element 5, which must read every word.
    bist_coupling("coupling_rise_below", 20, 41, 1'b1, all_macros);
    bist_coupling("coupling_rise_above", 41, 20, 1'b1, all_macros);
    bist_coupling("coupling_fall_below", 20, 41, 1'b0, all_macros);

    // element 5 reads a 64-deep macro once a word, so a buffer-only run ends 64 cycles after it starts;
    // the predictor bits keep the values of the run before
    $display("bench: case buffer_run_length");
    value = all_macros;
    value[3:0] = '0;
    bist_start(value);
    while (cycle < bist_answered + 5 * MARCH_ELEMENT_CYCLES + 16) @(posedge clk);
    cfg_read(CFG_STATUS, status);
    if (status[3] != 1'b1) fail($sformatf("STATUS reads %0h while element 5 runs", status));
    while (cycle < bist_answered + 5 * MARCH_ELEMENT_CYCLES + 64 + 30) @(posedge clk);
    cfg_expect(CFG_BIST_DONE, all_macros, "BIST_DONE 94 cycles after element 5 of a buffer-only run");
    cfg_expect(CFG_BIST_FAIL, 128'hf, "BIST_FAIL of a buffer-only run");

    // a reset in element 3 leaves the macros half written, and the next run starts from there
    $display("bench: case reset_during_mbist");
    bist_start(all_macros);
    while (cycle < bist_answered + 3 * MARCH_ELEMENT_CYCLES + 100) @(posedge clk);
    bring_up(5'h14);
    cfg_expect(CFG_BIST_DONE, 128'd0, "BIST_DONE after a reset during MBIST");
    cfg_expect(CFG_BIST_FAIL, 128'd0, "BIST_FAIL after a reset during MBIST");
    bist_start(all_macros);
    bist_wait(all_macros, 20000, done_cycle);
    cfg_expect(CFG_BIST_FAIL, 128'd0, "BIST_FAIL of the run after a reset during MBIST");
    cfg_expect(CFG_STATUS, 128'h5, "STATUS after the run that followed a reset during MBIST");
    random_traffic(pool, 60, 4, 3, 3, 6);
    end_run();
  endtask

  task automatic run_mbist_traffic();
    logic [39:0] lines[$];
    logic [127:0] all_macros;
    logic [127:0] status;
    int rq;
    int rq_status;
    int rq_start;
    line_t data;
    rq_start = -1;
    rq_status = -1;
    bring_up(5'h18);
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 8; g++) lines.push_back(line_at(s, 10'h0f0 + 10'(g % 3), g[4:0], g[0]));
    foreach (lines[i]) request(i % 2, OP_WRITEBACK, lines[i], make_any(), rq);
    all_macros = '0;
    all_macros[75:0] = '1;
    data = '0;
    data[127:0] = all_macros;
    request_timeout = 30000;
    fork
      for (int k = 0; k < 400; k++) begin
        while (in_flight(1) >= 12) @(posedge clk);
        send(1, OP_LOOKUP, lines[$urandom_range(lines.size() - 1)], '0, rq);
      end
      begin
        for (int k = 0; k < 200; k++) begin
          while (in_flight(0) >= 12) @(posedge clk);
          send(0, OP_LOOKUP, lines[$urandom_range(lines.size() - 1)], '0, rq);
          if (k == 60) begin
            send(0, OP_CFG_WR, {28'd0, CFG_BIST_START}, data, rq_start);
            send(0, OP_CFG_RD, {28'd0, CFG_STATUS}, '0, rq_status);
          end
        end
      end
      begin
        while (rq_start < 0 || !board.reqs[rq_start].accepted) @(posedge clk);
        bist_started = board.reqs[rq_start].t_acc;
        bist_window_from = bist_started;
        bist_window_to = -1;
        wait_done(rq_start);
        if (board.reqs[rq_start].rsp_opcode != RSP_DONE) fail("BIST_START refused during traffic");
        bist_window_to = board.reqs[rq_start].t_fin + 5 * MARCH_ELEMENT_CYCLES + 256 - 64;
      end
    join
    wait_quiet(40000);
    status = board.reqs[rq_status].rsp_data[127:0];
    if (status[4:3] == 2'b00) fail($sformatf("STATUS read behind BIST_START shows neither MBIST nor drain: %0h",
                                             status));
    cfg_expect(CFG_BIST_DONE, all_macros, "BIST_DONE after MBIST in traffic");
    cfg_expect(CFG_BIST_FAIL, 128'd0, "BIST_FAIL after MBIST in traffic");
    end_run();
  endtask

  // A writer whose VICTIM waits at a stalled port is placed at each queue entry of each slice in turn,
  // behind lookups of its own port that hold the entries below it. The writer's own reads are delayed
  // so that those lookups have answered before its port stalls.
  task automatic run_queue_entries();
    logic [39:0] holder[4];
    logic [39:0] writer;
    longint delayed_at;
    int reads_before;
    int rq;
    int rq_writer;
    int rq_lookup;
    int fillers[$];
    bring_up(5'h06);
    for (int s = 0; s < 4; s++) begin
      holder[s] = line_at(s, 10'h2c0, 5'd31, 1'b0);
      request(s % 2, OP_WRITEBACK, holder[s], make_incompressible(), rq);
    end
    for (int entries = 0; entries < 32; entries++) begin
      for (int s = 0; s < 4; s++) begin
        wait_quiet();
        reads_before = channel_reads[s];
        read_delay[s] = entries + 60;
        fillers.delete();
        for (int f = 0; f < entries; f++) begin
          send(1, OP_LOOKUP, pair_line(s, 10'h3a0 + 10'(2 * (f / 16)), 5'(f % 16), 1), '0, rq);
          fillers.push_back(rq);
        end
        writer = line_at(s, 10'h2c1 + 10'(entries), 5'd31, 1'b0);
        send(1, OP_WRITEBACK, writer, make_incompressible(), rq_writer);
        while (channel_reads[s] < reads_before + entries) @(posedge clk);
        read_delay[s] = 150;
        delayed_at = cycle;
        foreach (fillers[i]) wait_done(fillers[i]);
        ready_mode[1] = 2;
        read_delay[s] = 0;
        send(0, OP_LOOKUP, holder[s], '0, rq_lookup);
        while (cycle < delayed_at + 300) @(posedge clk);
        if (board.reqs[rq_lookup].finished)
          fail($sformatf("queue_entries: slice %0d answered a lookup while the VICTIM of its line waited, writer behind %0d lookups",
                         s, entries));
        ready_mode[1] = 0;
        wait_done(rq_writer);
        wait_done(rq_lookup);
        if (board.reqs[rq_lookup].rsp_opcode != RSP_MISS)
          fail($sformatf("queue_entries: slice %0d did not miss on the victim line", s));
        holder[s] = writer;
      end
    end
    end_run();
  endtask

  task automatic run_random_pages();
    logic [39:0] lines[$];
    lnum_t l;
    int rq;
    int first;
    bring_up(5'h1d);
    // pages spread over every predictor bank; their sets lie outside the swept range, which is safe only
    // because the DRAM model starts empty and this run has one reset
    for (int k = 0; k < 256; k++) begin
      l = 33'({$urandom(), $urandom()});
      lines.push_back(line_addr(instance_number, 2'(k % 4), l));
    end
    foreach (lines[i]) begin
      while (in_flight(i % 2) >= 16) @(posedge clk);
      send(i % 2, OP_WRITEBACK, lines[i], make_any(), rq);
    end
    wait_quiet();
    first = board.answer_times.size();
    for (int round = 0; round < 4; round++) begin
      fork
        for (int i = 0; i < 256; i++) begin
          while (in_flight(0) >= 64) @(posedge clk);
          send(0, OP_LOOKUP, lines[(i * 5 + round) % 256], '0, rq);
        end
        for (int i = 0; i < 256; i++) begin
          while (in_flight(1) >= 64) @(posedge clk);
          send(1, OP_LOOKUP, lines[(i * 7 + 3 + round) % 256], '0, rq);
        end
      join
    end
    wait_quiet();
    $display("FIGURE random_page_lookups_per_kcycle %0d", answer_rate(first + 300, first + 1700));
    end_run();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 7919 + test_name.len()));
    $display("bench: run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "write_rate": run_write_rate();
      "write_backpressure": run_write_backpressure();
      "random": run_random(seed);
      "collide": run_collide();
      "reset": run_reset();
      "config": run_config();
      "mbist": run_mbist();
      "mbist_traffic": run_mbist_traffic();
      "random_pages": run_random_pages();
      "queue_entries": run_queue_entries();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
