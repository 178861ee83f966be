module slice_tb;
  import msc_pkg::*;

  localparam logic [1:0] SLICE    = 2'd1;
  localparam logic [4:0] INSTANCE = 5'd3;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   sweep_start = 1'b0;
  logic [23:0]            sweep_count = '0;
  logic                   sweep_done;
  logic                   slice_idle;
  logic                   stray_beat;
  logic                   xreq_valid = 1'b0;
  logic                   xreq_ready;
  logic [2:0]             xreq_opcode = '0;
  logic [ID_BITS-1:0]     xreq_id = '0;
  logic [ADDR_BITS-1:0]   xreq_addr = '0;
  logic [LINE_BITS-1:0]   xreq_data = '0;
  logic                   xreq_port = 1'b0;
  logic                   xreq_pred = 1'b0;
  logic [HASH_BITS-1:0]   xreq_hash = '0;
  logic                   xrsp_valid;
  logic                   xrsp_ready = 1'b1;
  logic [2:0]             xrsp_opcode;
  logic [ID_BITS-1:0]     xrsp_id;
  logic [ADDR_BITS-1:0]   xrsp_addr;
  logic [LINE_BITS-1:0]   xrsp_data;
  logic                   xrsp_port;
  logic [1:0]             xrsp_vack = 2'b00;
  logic                   pupd_valid;
  logic [HASH_BITS-1:0]   pupd_hash;
  logic                   pupd_index;
  logic [SLICE_MACROS-1:0] bist_run = '0;
  logic                   bist_elem_valid = 1'b0;
  logic [2:0]             bist_elem = '0;
  logic [SLICE_MACROS-1:0] bist_done;
  logic [SLICE_MACROS-1:0] bist_fail;
  logic                   dram_cmd_valid;
  logic                   dram_cmd_ready;
  logic                   dram_cmd_write;
  logic [SET_BITS-1:0]    dram_cmd_set;
  logic                   model_rd_valid;
  logic [BEAT_BITS-1:0]   model_rd_data;
  logic                   dram_wr_valid;
  logic                   dram_wr_ready;
  logic [BEAT_BITS-1:0]   dram_wr_data;
  logic                   stray_inject = 1'b0;
  logic                   cmd_stall = 1'b0;
  logic                   write_stall = 1'b0;
  logic [31:0]            scan_out;

  always #1 clk = !clk;

  msc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out),
    .slice_id       (SLICE),
    .cfg_instance   (INSTANCE),
    .sweep_start    (sweep_start),
    .sweep_count    (sweep_count),
    .sweep_done     (sweep_done),
    .slice_idle     (slice_idle),
    .stray_beat     (stray_beat),
    .xreq_valid     (xreq_valid),
    .xreq_ready     (xreq_ready),
    .xreq_opcode    (xreq_opcode),
    .xreq_id        (xreq_id),
    .xreq_addr      (xreq_addr),
    .xreq_data      (xreq_data),
    .xreq_port      (xreq_port),
    .xreq_pred      (xreq_pred),
    .xreq_hash      (xreq_hash),
    .xrsp_valid     (xrsp_valid),
    .xrsp_ready     (xrsp_ready),
    .xrsp_opcode    (xrsp_opcode),
    .xrsp_id        (xrsp_id),
    .xrsp_addr      (xrsp_addr),
    .xrsp_data      (xrsp_data),
    .xrsp_port      (xrsp_port),
    .xrsp_vack      (xrsp_vack),
    .pupd_valid     (pupd_valid),
    .pupd_hash      (pupd_hash),
    .pupd_index     (pupd_index),
    .bist_run       (bist_run),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .dram_cmd_valid (dram_cmd_valid),
    .dram_cmd_ready (dram_cmd_ready),
    .dram_cmd_write (dram_cmd_write),
    .dram_cmd_set   (dram_cmd_set),
    .dram_rd_valid  (model_rd_valid || stray_inject),
    .dram_rd_data   (model_rd_data),
    .dram_wr_valid  (dram_wr_valid),
    .dram_wr_ready  (dram_wr_ready),
    .dram_wr_data   (dram_wr_data)
  );

  slice_dram #(.LATENCY(24)) u_dram (
    .clk      (clk),
    .rst_n    (rst_n),
    .cmd_valid(dram_cmd_valid),
    .cmd_ready(dram_cmd_ready),
    .cmd_write(dram_cmd_write),
    .cmd_set  (dram_cmd_set),
    .rd_valid (model_rd_valid),
    .rd_data  (model_rd_data),
    .wr_valid (dram_wr_valid),
    .wr_ready (dram_wr_ready),
    .wr_data  (dram_wr_data),
    .stall    (cmd_stall),
    .wr_stall (write_stall)
  );

  logic [ADDR_BITS-1:0] stream [16];

  // checking
  int     failures = 0;
  longint cycle = 0;
  bit     break_expect;
  bit     random_ready = 1'b0;
  bit     random_write = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string what);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // responses and victim acknowledges
  typedef struct {
    logic [2:0]           opcode;
    logic [ID_BITS-1:0]   id;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
    logic                 port;
    longint               cycle;
  } response_t;

  response_t responses [$];
  int        stray_count = 0;
  int        update_count = 0;
  logic [HASH_BITS-1:0] last_update_hash;
  logic      last_update_index;

  always @(posedge clk) begin
    xrsp_vack <= 2'b00;
    if (xrsp_valid && xrsp_ready) begin
      responses.push_back('{xrsp_opcode, xrsp_id, xrsp_addr, xrsp_data, xrsp_port, cycle});
      if (xrsp_opcode == RSP_VICTIM) begin
        xrsp_vack[xrsp_port] <= 1'b1;
      end
    end
    if (stray_beat) begin
      stray_count++;
    end
    if (pupd_valid) begin
      update_count++;
      last_update_hash  <= pupd_hash;
      last_update_index <= pupd_index;
    end
  end

  always @(negedge clk) begin
    if (random_ready) begin
      xrsp_ready  <= ($urandom_range(0, 1) == 1);
      cmd_stall   <= ($urandom_range(0, 3) == 0);
      write_stall <= ($urandom_range(0, 2) == 0);
    end else if (random_write) begin
      xrsp_ready  <= 1'b1;
      cmd_stall   <= 1'b0;
      write_stall <= ($urandom_range(0, 1) == 0);
    end else begin
      xrsp_ready  <= 1'b1;
      cmd_stall   <= 1'b0;
      write_stall <= 1'b0;
    end
  end

  // latency probes
  longint accept_cycle;
  longint command_cycle;
  longint last_beat_cycle;
  longint first_valid_cycle;
  bit     watch_command = 1'b0;
  bit     watch_hit = 1'b0;
  bit     beat_phase = 1'b0;

  // the channel rule: a request only in the cycle after ready, and below full width none in
  // the cycle after an install or writeback
  logic ready_seen = 1'b0;
  logic gap_seen = 1'b0;

  always @(posedge clk) begin
    ready_seen <= xreq_ready;
    gap_seen <= xreq_valid && xreq_opcode != OP_LOOKUP;
  end

  task automatic wait_slot();
    while (!ready_seen || gap_seen) begin
      xreq_valid <= 1'b0;
      @(negedge clk);
    end
  endtask

  always @(posedge clk) begin
    if (xreq_valid) begin
      accept_cycle <= cycle;
    end
    if (watch_command && dram_cmd_valid && !dram_cmd_write) begin
      command_cycle <= cycle;
      watch_command <= 1'b0;
    end
    if (model_rd_valid) begin
      beat_phase <= !beat_phase;
      if (beat_phase) begin
        last_beat_cycle <= cycle;
      end
    end
    if (watch_hit && xrsp_valid) begin
      first_valid_cycle <= cycle;
      watch_hit <= 1'b0;
    end
  end

  // first beats of write bursts at the pins
  longint write_starts [$];
  bit     write_phase = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else if (dram_wr_valid && dram_wr_ready) begin
      write_phase <= !write_phase;
      if (!write_phase) begin
        write_starts.push_back(cycle);
      end
    end
  end

  // stimulus
  function automatic logic [ADDR_BITS-1:0] line_address(logic [9:0] tag, logic [21:0] high, logic half);
    logic [ADDR_BITS-1:0] a;
    a         = '0;
    a[39:30]  = tag;
    a[29:8]   = high;
    a[0]      = half;
    a[7:3]    = INSTANCE ^ a[19:15];
    a[2:1]    = SLICE ^ a[14:13];
    return a;
  endfunction

  function automatic logic [LINE_BITS-1:0] raw_line(int seed);
    logic [LINE_BITS-1:0] d;
    for (int k = 0; k < 16; k++) begin
      d[32*k +: 32] = 32'h9e37_79b9 * (seed + k + 1) ^ 32'h5bd1_e995 * (k + 7);
    end
    return d;
  endfunction

  // eight 64-bit words near a common base compress to B8D1
  function automatic logic [LINE_BITS-1:0] small_line(int seed);
    logic [LINE_BITS-1:0] d;
    for (int k = 0; k < 8; k++) begin
      d[64*k +: 64] = 64'h0000_7f00_1234_0000 + 64'(seed * 16 + k);
    end
    return d;
  endfunction

  task automatic send(logic [2:0] opcode, logic [ID_BITS-1:0] id, logic [ADDR_BITS-1:0] addr,
                      logic [LINE_BITS-1:0] data, logic pred);
    @(negedge clk);
    wait_slot();
    xreq_valid  <= 1'b1;
    xreq_opcode <= opcode;
    xreq_id     <= id;
    xreq_addr   <= addr;
    xreq_data   <= data;
    xreq_pred   <= pred;
    xreq_port   <= id[0];
    xreq_hash   <= addr[16:0];
    @(negedge clk);
    xreq_valid <= 1'b0;
  endtask

  // requests on consecutive cycles while the slice is ready
  task automatic send_lookups(int count, logic [ID_BITS-1:0] first_id, int stride);
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      wait_slot();
      xreq_valid  <= 1'b1;
      xreq_opcode <= OP_LOOKUP;
      xreq_id     <= first_id + ID_BITS'(k);
      xreq_addr   <= stream[(stride * k) % 16];
      xreq_data   <= '0;
      xreq_pred   <= 1'b0;
      xreq_port   <= k[0];
      xreq_hash   <= stream[(stride * k) % 16][16:0];
      @(negedge clk);
    end
    xreq_valid <= 1'b0;
  endtask

  task automatic expect_response(string name, logic [2:0] opcode, logic [ID_BITS-1:0] id,
                                 logic [ADDR_BITS-1:0] addr, logic [LINE_BITS-1:0] data);
    response_t r;
    int        waited;
    waited = 0;
    while (responses.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("%s: no response", name));
      return;
    end
    r = responses.pop_front();
    if (break_expect) begin
      data = ~data;
    end
    if (r.opcode != opcode || r.id != id || r.addr != addr || r.port != id[0]) begin
      fail($sformatf("%s: got opcode %0d id %0d addr %h, expected opcode %0d id %0d addr %h",
                     name, r.opcode, r.id, r.addr, opcode, id, addr));
    end else if ((opcode == RSP_HIT || opcode == RSP_VICTIM || opcode == RSP_MISS || opcode == RSP_DONE) && r.data != data) begin
      fail($sformatf("%s: data differs", name));
    end
  endtask

  // responses of different lines may come in any order
  task automatic expect_hits(string name, int count, logic [ID_BITS-1:0] first_id, int range, int stride);
    response_t r;
    int        waited;
    int        index;
    for (int k = 0; k < count; k++) begin
      waited = 0;
      while (responses.size() == 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (responses.size() == 0) begin
        fail($sformatf("%s: %0d responses missing", name, count - k));
        return;
      end
      r = responses.pop_front();
      index = int'(r.id - first_id);
      if (r.opcode != RSP_HIT || index < 0 || index >= range || r.addr != stream[(stride * index) % 16]) begin
        fail($sformatf("%s: unexpected opcode %0d id %0d addr %h", name, r.opcode, r.id, r.addr));
      end else if (r.data != (break_expect ? ~raw_line(100 + (stride * index) % 16) : raw_line(100 + (stride * index) % 16))) begin
        fail($sformatf("%s: data differs for id %0d", name, r.id));
      end
    end
  endtask

  task automatic expect_quiet(string name, int cycles);
    repeat (cycles) @(posedge clk);
    if (responses.size() != 0) begin
      fail($sformatf("%s: %0d unexpected responses, first opcode %0d", name, responses.size(), responses[0].opcode));
      responses.delete();
    end
  endtask

  task automatic expect_update(string name, int updates_before, logic [HASH_BITS-1:0] hash, logic index);
    repeat (4) @(posedge clk);
    if (update_count != updates_before + 1 || last_update_hash != hash || last_update_index != index) begin
      fail($sformatf("%s: predictor update count %0d hash %h index %0d, expected one with hash %h index %0d",
                     name, update_count - updates_before, last_update_hash, last_update_index, hash, index));
    end
  endtask


  // reference of the cache semantics, executed in the order the slice accepts requests
  typedef struct {
    logic [1:0]           format;
    logic [9:0]           raw_tag;
    logic                 raw_dirty;
    logic [LINE_BITS-1:0] raw_data;
    logic [1:0]           half_valid;
    logic [9:0]           half_tag [2];
    logic [1:0]           half_dirty;
    logic [LINE_BITS-1:0] half_data [2];
  } slot_t;

  typedef struct {
    logic [2:0]           opcode;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
  } expect_t;

  slot_t   slots [int];
  expect_t expected [int][$];
  int      outstanding = 0;

  function automatic logic [LNUM_BITS-1:0] line_number(logic [ADDR_BITS-1:0] a);
    return {a[39:8], a[0]};
  endfunction

  function automatic int tsi_set(logic [LNUM_BITS-1:0] l);
    return int'(l[22:0]);
  endfunction

  function automatic int bai_set(logic [LNUM_BITS-1:0] l);
    return int'({l[22:1], l[23]});
  endfunction

  function automatic logic [ADDR_BITS-1:0] rebuild(logic [LNUM_BITS-1:0] l);
    logic [ADDR_BITS-1:0] a;
    a[39:8] = l[32:1];
    a[0]    = l[0];
    a[7:3]  = INSTANCE ^ a[19:15];
    a[2:1]  = SLICE ^ a[14:13];
    return a;
  endfunction

  function automatic slot_t empty_slot();
    slot_t empty;
    empty = '{default: '0, half_tag: '{default: '0}, half_data: '{default: '0}};
    return empty;
  endfunction

  function automatic slot_t slot_at(int set);
    if (slots.exists(set)) begin
      return slots[set];
    end
    return empty_slot();
  endfunction

  task automatic model_victim(int id, logic [LNUM_BITS-1:0] l, logic dirty, logic [LINE_BITS-1:0] data, logic [LNUM_BITS-1:0] own);
    if (dirty && l != own) begin
      expected[id].push_back('{RSP_VICTIM, rebuild(l), data});
    end
  endtask

  task automatic model_request(int id, logic [2:0] opcode, logic [ADDR_BITS-1:0] a, logic [LINE_BITS-1:0] data, bit fits);
    logic [LNUM_BITS-1:0] l;
    logic [9:0]           tag;
    logic                 half;
    int                   tsi;
    int                   bai;
    slot_t                ts;
    slot_t                bs;
    bit                   found_tsi;
    bit                   found_bai;
    bit                   dirty;

    l    = line_number(a);
    tag  = l[32:23];
    half = l[0];
    tsi  = tsi_set(l);
    bai  = bai_set(l);
    ts   = slot_at(tsi);
    bs   = slot_at(bai);
    found_tsi = (ts.format == FMT_RAW) && (ts.raw_tag == tag);
    found_bai = (bs.format == FMT_PAIR) && bs.half_valid[half] && (bs.half_tag[half] == tag);
    expected[id] = {};

    if (opcode == OP_LOOKUP) begin
      if (found_tsi) begin
        expected[id].push_back('{RSP_HIT, a, ts.raw_data});
      end else if (found_bai) begin
        expected[id].push_back('{RSP_HIT, a, bs.half_data[half]});
      end else begin
        expected[id].push_back('{RSP_MISS, a, '0});
      end
      return;
    end

    if (opcode == OP_INSTALL && (found_tsi || found_bai)) begin
      expected[id].push_back('{RSP_DONE, a, '0});
      return;
    end

    dirty = opcode == OP_WRITEBACK;
    if (fits) begin
      if (bs.format == FMT_RAW) begin
        model_victim(id, {bs.raw_tag, 23'(bai)}, bs.raw_dirty, bs.raw_data, l);
        bs.format     = FMT_PAIR;
        bs.half_valid = 2'b00;
      end else if (bs.format != FMT_PAIR) begin
        bs.format     = FMT_PAIR;
        bs.half_valid = 2'b00;
      end else if (bs.half_valid[0] && !half) begin
        model_victim(id, {bs.half_tag[0], 22'(bai >> 1), 1'b0}, bs.half_dirty[0], bs.half_data[0], l);
      end else if (bs.half_valid[1] && half) begin
        model_victim(id, {bs.half_tag[1], 22'(bai >> 1), 1'b1}, bs.half_dirty[1], bs.half_data[1], l);
      end
      bs.half_valid[half] = 1'b1;
      bs.half_tag[half]   = tag;
      bs.half_dirty[half] = dirty;
      bs.half_data[half]  = data;
      slots[bai] = bs;
      if (dirty && tsi != bai && found_tsi) begin
        slots[tsi] = empty_slot();
      end
    end else begin
      if (ts.format == FMT_RAW) begin
        model_victim(id, {ts.raw_tag, 23'(tsi)}, ts.raw_dirty, ts.raw_data, l);
      end else if (ts.format == FMT_PAIR) begin
        for (int h = 0; h < 2; h++) begin
          if (ts.half_valid[h]) begin
            model_victim(id, {ts.half_tag[h], 22'(tsi >> 1), 1'(h)}, ts.half_dirty[h], ts.half_data[h], l);
          end
        end
      end
      ts = empty_slot();
      ts.format    = FMT_RAW;
      ts.raw_tag   = tag;
      ts.raw_dirty = dirty;
      ts.raw_data  = data;
      slots[tsi] = ts;
      if (dirty && tsi != bai && found_bai) begin
        bs.half_valid[half] = 1'b0;
        if (bs.half_valid == 2'b00) begin
          bs = empty_slot();
        end
        slots[bai] = bs;
      end
    end
    expected[id].push_back('{RSP_DONE, a, '0});
  endtask

  task automatic random_check(string name, int total);
    response_t r;
    expect_t   e;
    int        seen;
    int        waited;
    int        count [8];
    seen  = 0;
    count = '{default: 0};
    while (seen < total) begin
      waited = 0;
      while (responses.size() == 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (responses.size() == 0) begin
        fail($sformatf("%s: %0d responses missing", name, total - seen));
        return;
      end
      r = responses.pop_front();
      if (!expected.exists(int'(r.id)) || expected[int'(r.id)].size() == 0) begin
        fail($sformatf("%s: response opcode %0d for id %0d that expects none", name, r.opcode, r.id));
        continue;
      end
      e = expected[int'(r.id)].pop_front();
      if (break_expect) begin
        e.data = ~e.data;
      end
      if (r.opcode != e.opcode || r.addr != e.addr || r.data != e.data) begin
        fail($sformatf("%s: id %0d got opcode %0d addr %h, expected opcode %0d addr %h%s", name, r.id, r.opcode, r.addr,
                       e.opcode, e.addr, (r.data != e.data) ? ", data differs" : ""));
      end
      count[r.opcode]++;
      if (r.opcode != RSP_VICTIM) begin
        seen++;
        outstanding--;
      end
    end
    $display("%s: %0d HIT, %0d MISS, %0d VICTIM, %0d DONE", name, count[RSP_HIT], count[RSP_MISS], count[RSP_VICTIM], count[RSP_DONE]);
  endtask

  // random lines of two slot pairs, from both ports, with up to 12 requests outstanding
  task automatic random_traffic(int count);
    logic [ADDR_BITS-1:0] a;
    logic [2:0]           opcode;
    logic [LINE_BITS-1:0] data;
    bit                   fits;
    int                   id;
    int                   choice;
    id = 0;
    for (int k = 0; k < count; k++) begin
      while (outstanding >= 12 || (expected.exists(id) && expected[id].size() != 0)) begin
        @(negedge clk);
      end
      a      = line_address(10'($urandom_range(0, 5)), 22'($urandom_range(20, 21)), 1'($urandom_range(0, 1)));
      choice = $urandom_range(0, 9);
      opcode = (choice < 5) ? OP_LOOKUP : (choice < 7) ? OP_INSTALL : OP_WRITEBACK;
      fits   = $urandom_range(0, 1) == 1;
      data   = fits ? small_line($urandom_range(0, 1000)) : raw_line($urandom_range(0, 1000));
      @(negedge clk);
      wait_slot();
      xreq_valid  <= 1'b1;
      xreq_opcode <= opcode;
      xreq_id     <= ID_BITS'(id);
      xreq_addr   <= a;
      xreq_data   <= data;
      xreq_pred   <= 1'($urandom_range(0, 1));
      xreq_port   <= 1'(id);
      xreq_hash   <= a[16:0];
      @(posedge clk);
      model_request(id, opcode, a, data, fits);
      outstanding++;
      @(negedge clk);
      xreq_valid <= 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 20)) @(negedge clk);
      end
      id = (id + 1) % 64;
    end
  endtask

  // a group of requests, each in the first cycle the channel allows
  logic [ADDR_BITS-1:0] group_addr [16];
  logic [2:0]           group_opcode [16];
  logic [LINE_BITS-1:0] group_data [16];
  bit                   group_fits [16];

  task automatic send_group(int count, int first_id);
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      wait_slot();
      xreq_valid  <= 1'b1;
      xreq_opcode <= group_opcode[k];
      xreq_id     <= ID_BITS'(first_id + k);
      xreq_addr   <= group_addr[k];
      xreq_data   <= group_data[k];
      xreq_pred   <= group_fits[k];
      xreq_port   <= 1'(first_id + k);
      xreq_hash   <= group_addr[k][16:0];
      model_request(first_id + k, group_opcode[k], group_addr[k], group_data[k], group_fits[k]);
      outstanding++;
      @(negedge clk);
    end
    xreq_valid <= 1'b0;
  endtask

  // the widest gap between the first beats of consecutive write bursts since burst number first
  task automatic check_write_gaps(string figure, int first, int bursts);
    longint widest;
    widest = 0;
    if (write_starts.size() - first != bursts) begin
      fail($sformatf("%s: %0d write bursts, expected %0d", figure, write_starts.size() - first, bursts));
      return;
    end
    for (int k = first + 1; k < write_starts.size(); k++) begin
      if (write_starts[k] - write_starts[k - 1] > widest) begin
        widest = write_starts[k] - write_starts[k - 1];
      end
    end
    $display("FIGURE %s %0d", figure, widest);
    if (widest > 2) begin
      fail($sformatf("%s: write bursts %0d cycles apart, expected at most 2", figure, widest));
    end
  endtask

  logic [ADDR_BITS-1:0] x1;
  logic [ADDR_BITS-1:0] x2;
  logic [ADDR_BITS-1:0] x3;
  logic [ADDR_BITS-1:0] x4;
  logic [ADDR_BITS-1:0] p;
  logic [ADDR_BITS-1:0] q;
  logic [ADDR_BITS-1:0] r;
  logic [ADDR_BITS-1:0] x5;
  int                   updates_before;
  int                   writes_before;
  longint               start_cycle;
  longint               end_cycle;
  int                   first_write;
  int                   mean_gap;

  initial begin
    break_expect = $test$plusargs("break_expect");

    // reset: closed until a sweep
    repeat (4) @(posedge clk);
    if (xreq_ready) begin
      fail("ready during reset");
    end
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    if (xreq_ready || sweep_done) begin
      fail("ready or sweep done before any sweep");
    end

    $display("case sweep");
    @(negedge clk);
    sweep_start <= 1'b1;
    sweep_count <= 24'd64;
    @(negedge clk);
    sweep_start <= 1'b0;
    repeat (4) @(posedge clk);
    while (!sweep_done) begin
      @(posedge clk);
    end
    if (u_dram.writes != 64) begin
      fail($sformatf("sweep wrote %0d sets", u_dram.writes));
    end
    repeat (4) @(posedge clk);
    if (!xreq_ready || !slice_idle) begin
      fail("not ready or not idle after the sweep");
    end

    if ($test$plusargs("mbist")) begin
      mbist();
    end else if ($test$plusargs("reset")) begin
      reset_in_traffic();
    end else if ($test$plusargs("random")) begin
      $display("case random");
      random_ready = 1'b1;
      fork
        random_traffic(600);
        random_check("random", 600);
      join
      random_ready = 1'b0;
      expect_quiet("random end", 50);
      if (!slice_idle) begin
        fail("slice not idle after the random run");
      end
      if (u_dram.errors != 0) begin
        fail($sformatf("%0d DRAM protocol errors", u_dram.errors));
      end
    end else begin
      directed();
    end

    if (failures == 0) begin
      $display("SLICE PASS");
    end else begin
      $display("SLICE FAIL (%0d)", failures);
    end
    $finish;
  end

  // March C- on all 18 buffer macros, one of them with a stuck bit
  task automatic mbist();
    $display("case mbist");
    sram_fault_pkg::stuck_path  = "dut.u_wbuf.u_bank3.u_macro";
    sram_fault_pkg::stuck_word  = 17;
    sram_fault_pkg::stuck_bit   = 5;
    sram_fault_pkg::stuck_value = 1'b1;
    @(negedge clk);
    bist_run <= '1;
    repeat (4) @(posedge clk);
    if (xreq_ready) begin
      fail("ready while the collars run");
    end
    for (int element = 0; element < 6; element++) begin
      @(negedge clk);
      bist_elem_valid <= 1'b1;
      bist_elem       <= 3'(element);
      @(negedge clk);
      bist_elem_valid <= 1'b0;
      repeat (MARCH_ELEMENT_CYCLES - 2) @(negedge clk);
    end
    repeat (100) @(posedge clk);
    if (bist_done != '1) begin
      fail($sformatf("done bits %h", bist_done));
    end
    if (bist_fail != SLICE_MACROS'(1) << 12) begin
      fail($sformatf("fail bits %h, expected only macro 12 (write buffer bank 3)", bist_fail));
    end
    @(negedge clk);
    bist_run <= '0;
    sram_fault_pkg::stuck_path = "";
    repeat (4) @(posedge clk);
    if (!xreq_ready) begin
      fail("not ready after the collars stop");
    end
    send(OP_INSTALL, 8'd1, line_address(10'd2, 22'd7, 1'b1), raw_line(5), 1'b0);
    expect_response("install after mbist", RSP_DONE, 8'd1, line_address(10'd2, 22'd7, 1'b1), '0);
    send(OP_LOOKUP, 8'd3, line_address(10'd2, 22'd7, 1'b1), '0, 1'b0);
    expect_response("lookup after mbist", RSP_HIT, 8'd3, line_address(10'd2, 22'd7, 1'b1), raw_line(5));
  endtask

  // reset while random traffic runs, then a sweep, then random traffic again
  task automatic reset_in_traffic();
    $display("case reset in traffic");
    random_ready = 1'b1;
    fork
      random_traffic(400);
      random_check("random", 400);
      begin
        repeat (700) @(posedge clk);
      end
    join_any
    disable fork;
    @(negedge clk);
    xreq_valid <= 1'b0;
    rst_n      <= 1'b0;
    repeat (3) @(posedge clk);
    if (xreq_ready || xrsp_valid || dram_cmd_valid || dram_wr_valid) begin
      fail("ready or valid during reset");
    end
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (xreq_ready || sweep_done) begin
      fail("ready or sweep done after reset before a sweep");
    end
    responses.delete();
    expected.delete();
    slots.delete();
    outstanding = 0;
    @(negedge clk);
    sweep_start <= 1'b1;
    sweep_count <= 24'd64;
    @(negedge clk);
    sweep_start <= 1'b0;
    repeat (4) @(posedge clk);
    while (!sweep_done) begin
      @(posedge clk);
    end
    fork
      random_traffic(300);
      random_check("random", 300);
    join
    random_ready = 1'b0;
    expect_quiet("reset end", 50);
    if (stray_count != 0) begin
      fail($sformatf("%0d stray beats after the reset", stray_count));
    end
  endtask

  task automatic directed();
    $display("case lookup miss");
    x1 = line_address(10'd2, 22'd3, 1'b1);
    watch_command = 1'b1;
    send(OP_LOOKUP, 8'd2, x1, '0, 1'b0);
    expect_response("lookup miss", RSP_MISS, 8'd2, x1, '0);
    // a value seen at an edge was loaded at the edge before
    if (command_cycle - 1 - accept_cycle != SLICE_CMD_EDGES) begin
      fail($sformatf("command %0d edges after the slice input register, expected %0d", command_cycle - 1 - accept_cycle, SLICE_CMD_EDGES));
    end
    $display("FIGURE slice_cmd_edges %0d", command_cycle - 1 - accept_cycle);
    if (u_dram.reads != 2) begin
      fail($sformatf("miss read %0d slots, expected 2", u_dram.reads));
    end

    $display("case install raw");
    updates_before = update_count;
    send(OP_INSTALL, 8'd4, x1, raw_line(1), 1'b0);
    expect_response("install raw", RSP_DONE, 8'd4, x1, '0);
    expect_update("install raw", updates_before, x1[16:0], 1'b0);

    $display("case hit raw");
    repeat (10) @(posedge clk);
    watch_hit = 1'b1;
    send(OP_LOOKUP, 8'd6, x1, '0, 1'b0);
    expect_response("hit raw", RSP_HIT, 8'd6, x1, raw_line(1));
    // edge 8 at W = 64, one more for each halving of W
    if (first_valid_cycle - last_beat_cycle != 7 + 64 / W) begin
      fail($sformatf("hit response at edge %0d after the last beat, expected %0d", first_valid_cycle - last_beat_cycle, 7 + 64 / W));
    end
    $display("FIGURE slice_hit_edges %0d", first_valid_cycle - last_beat_cycle);

    $display("case second probe");
    updates_before = update_count;
    send(OP_LOOKUP, 8'd8, x1, '0, 1'b1);
    expect_response("second probe", RSP_HIT, 8'd8, x1, raw_line(1));
    expect_update("second probe", updates_before, x1[16:0], 1'b0);

    $display("case install compressed");
    x2 = line_address(10'd4, 22'd5, 1'b1);
    updates_before = update_count;
    send(OP_INSTALL, 8'd10, x2, small_line(2), 1'b0);
    expect_response("install compressed", RSP_DONE, 8'd10, x2, '0);
    expect_update("install compressed", updates_before, x2[16:0], 1'b1);
    send(OP_LOOKUP, 8'd12, x2, '0, 1'b1);
    expect_response("hit compressed", RSP_HIT, 8'd12, x2, small_line(2));

    $display("case install present");
    writes_before = u_dram.writes;
    updates_before = update_count;
    send(OP_INSTALL, 8'd14, x1, small_line(99), 1'b0);
    expect_response("install present", RSP_DONE, 8'd14, x1, '0);
    expect_update("install present", updates_before, x1[16:0], 1'b1);
    repeat (10) @(posedge clk);
    if (u_dram.writes != writes_before) begin
      fail("install of a present line wrote");
    end
    send(OP_LOOKUP, 8'd16, x1, '0, 1'b0);
    expect_response("install present keeps", RSP_HIT, 8'd16, x1, raw_line(1));

    $display("case clean displaced");
    x3 = line_address(10'd6, 22'd3, 1'b1);
    send(OP_WRITEBACK, 8'd18, x3, raw_line(3), 1'b0);
    expect_response("clean displaced", RSP_DONE, 8'd18, x3, '0);
    send(OP_LOOKUP, 8'd20, x1, '0, 1'b0);
    expect_response("displaced line misses", RSP_MISS, 8'd20, x1, '0);

    $display("case dirty victim");
    x4 = line_address(10'd8, 22'd3, 1'b1);
    send(OP_WRITEBACK, 8'd22, x4, raw_line(4), 1'b0);
    expect_response("dirty victim", RSP_VICTIM, 8'd22, x3, raw_line(3));
    expect_response("dirty victim done", RSP_DONE, 8'd22, x4, '0);
    send(OP_LOOKUP, 8'd24, x4, '0, 1'b0);
    expect_response("writeback hit", RSP_HIT, 8'd24, x4, raw_line(4));

    $display("case pair");
    p = line_address(10'd10, 22'd9, 1'b0);
    q = line_address(10'd12, 22'd9, 1'b1);
    r = line_address(10'd14, 22'd9, 1'b0);
    send(OP_WRITEBACK, 8'd26, p, small_line(5), 1'b0);
    expect_response("pair p", RSP_DONE, 8'd26, p, '0);
    send(OP_WRITEBACK, 8'd28, q, small_line(6), 1'b0);
    expect_response("pair q", RSP_DONE, 8'd28, q, '0);
    send(OP_LOOKUP, 8'd30, p, '0, 1'b1);
    expect_response("pair hit p", RSP_HIT, 8'd30, p, small_line(5));
    send(OP_LOOKUP, 8'd32, q, '0, 1'b1);
    expect_response("pair hit q", RSP_HIT, 8'd32, q, small_line(6));
    send(OP_WRITEBACK, 8'd34, r, raw_line(7), 1'b0);
    expect_response("pair victim p", RSP_VICTIM, 8'd34, p, small_line(5));
    expect_response("pair victim q", RSP_VICTIM, 8'd34, q, small_line(6));
    expect_response("pair raw done", RSP_DONE, 8'd34, r, '0);

    $display("case move");
    x5 = line_address(10'd16, 22'd12, 1'b1);
    send(OP_WRITEBACK, 8'd36, x5, raw_line(8), 1'b0);
    expect_response("move raw", RSP_DONE, 8'd36, x5, '0);
    send(OP_WRITEBACK, 8'd38, x5, small_line(9), 1'b0);
    expect_response("move compressed", RSP_DONE, 8'd38, x5, '0);
    updates_before = update_count;
    send(OP_LOOKUP, 8'd40, x5, '0, 1'b0);
    expect_response("move hit", RSP_HIT, 8'd40, x5, small_line(9));
    expect_update("move hit", updates_before, x5[16:0], 1'b1);
    if (u_dram.peek({12'd0, 10'd12, 1'b1}) != '0) begin
      fail("old raw copy left at the TSI set");
    end

    $display("case write rate");
    // Lines with A[0] = A[30] have one candidate set and need one read each, so the write channel
    // and not the read channel sets the pace.
    for (int k = 0; k < 16; k++) begin
      group_addr[k]   = line_address(10'd40 + 10'(2 * k), 22'd40 + 22'(k), 1'b0);
      group_opcode[k] = k[0] ? OP_WRITEBACK : OP_INSTALL;
      group_fits[k]   = k[1];
      group_data[k]   = k[1] ? small_line(200 + k) : raw_line(200 + k);
    end
    first_write = write_starts.size();
    send_group(16, 100);
    random_check("write rate", 16);
    repeat (20) @(posedge clk);
    check_write_gaps("slice_write_interval", first_write, 16);
    for (int k = 0; k < 16; k++) begin
      group_opcode[k] = OP_LOOKUP;
    end
    send_group(16, 130);
    random_check("write rate hits", 16);

    $display("case move rate");
    // raw copies at their TSI sets, then compressed writebacks that write the BAI set and clear the
    // TSI set, two write bursts each
    for (int k = 0; k < 8; k++) begin
      group_addr[k]   = line_address(10'd41 + 10'(2 * k), 22'd60 + 22'(k), 1'b0);
      group_opcode[k] = OP_INSTALL;
      group_fits[k]   = 1'b0;
      group_data[k]   = raw_line(220 + k);
    end
    send_group(8, 150);
    random_check("move rate placed", 8);
    for (int k = 0; k < 8; k++) begin
      group_opcode[k] = OP_WRITEBACK;
      group_fits[k]   = 1'b1;
      group_data[k]   = small_line(230 + k);
    end
    repeat (20) @(posedge clk);
    first_write = write_starts.size();
    send_group(8, 160);
    random_check("move rate", 8);
    repeat (20) @(posedge clk);
    check_write_gaps("slice_move_interval", first_write, 16);
    for (int k = 0; k < 8; k++) begin
      group_opcode[k] = OP_LOOKUP;
      group_fits[k]   = 1'b0;
    end
    send_group(8, 170);
    random_check("move rate hits", 8);

    $display("case write stalls");
    // the same kind of group with the write ready dropped at random, which makes the write channel
    // drop fetched bursts and read them again
    for (int k = 0; k < 16; k++) begin
      group_addr[k]   = line_address(10'd60 + 10'(2 * k), 22'd80 + 22'(k), 1'b0);
      group_opcode[k] = k[0] ? OP_INSTALL : OP_WRITEBACK;
      group_fits[k]   = k[2];
      group_data[k]   = k[2] ? small_line(240 + k) : raw_line(240 + k);
    end
    random_write = 1'b1;
    first_write = write_starts.size();
    send_group(16, 180);
    random_check("write stalls", 16);
    repeat (40) @(posedge clk);
    random_write = 1'b0;
    if (write_starts.size() - first_write != 16) begin
      fail($sformatf("write stalls: %0d write bursts, expected 16", write_starts.size() - first_write));
    end
    for (int k = 0; k < 16; k++) begin
      group_opcode[k] = OP_LOOKUP;
    end
    send_group(16, 200);
    random_check("write stalls hits", 16);

    $display("case sustained writes");
    // A stream as in the top-level write rate run: installs and writebacks of lines with one candidate
    // set each, one read and one write burst apiece, sent whenever the slice is ready. The mean gap
    // over the middle half of the stream must be one burst every two cycles.
    first_write = write_starts.size();
    @(negedge clk);
    for (int k = 0; k < 128; k++) begin
      wait_slot();
      xreq_valid  <= 1'b1;
      xreq_opcode <= k[1] ? OP_INSTALL : OP_WRITEBACK;
      xreq_id     <= ID_BITS'(k);
      xreq_addr   <= line_address(10'd100 + 10'(2 * (k % 8)), 22'd400 + 22'(k), 1'b0);
      xreq_data   <= raw_line(300 + k);
      xreq_pred   <= 1'b0;
      xreq_port   <= 1'(k);
      xreq_hash   <= 17'(k);
      model_request(k, k[1] ? OP_INSTALL : OP_WRITEBACK, line_address(10'd100 + 10'(2 * (k % 8)), 22'd400 + 22'(k), 1'b0),
                    raw_line(300 + k), 1'b0);
      outstanding++;
      @(negedge clk);
    end
    xreq_valid <= 1'b0;
    random_check("sustained writes", 128);
    repeat (20) @(posedge clk);
    if (write_starts.size() - first_write != 128) begin
      fail($sformatf("sustained writes: %0d write bursts, expected 128", write_starts.size() - first_write));
    end else begin
      mean_gap = int'((write_starts[first_write + 96] - write_starts[first_write + 32]) * 100 / 64);
      $display("FIGURE slice_sustained_write_interval %0d.%02d", mean_gap / 100, mean_gap % 100);
      if (mean_gap > 200) begin
        fail($sformatf("sustained writes: write bursts %0d.%02d cycles apart, expected at most 2", mean_gap / 100, mean_gap % 100));
      end
    end

    $display("case stray beat");
    repeat (10) @(posedge clk);
    @(negedge clk);
    stray_inject <= 1'b1;
    @(negedge clk);
    stray_inject <= 1'b0;
    repeat (4) @(posedge clk);
    if (stray_count != 1) begin
      fail($sformatf("%0d stray beats counted, expected 1", stray_count));
    end
    send(OP_LOOKUP, 8'd42, x4, '0, 1'b0);
    expect_response("after stray", RSP_HIT, 8'd42, x4, raw_line(4));

    $display("case stream");
    for (int k = 0; k < 16; k++) begin
      stream[k] = line_address(10'd20 + 10'(2 * k), 22'd16 + 22'(k), 1'b0);
      send(OP_INSTALL, 8'(64 + 2 * k), stream[k], raw_line(100 + k), 1'b0);
    end
    repeat (200) @(posedge clk);
    if (responses.size() != 16) begin
      fail($sformatf("stream install: %0d responses", responses.size()));
    end
    responses.delete();
    fork
      begin
        send_lookups(128, 8'd0, 1);
      end
      begin
        expect_hits("stream hit", 32, 8'd0, 128, 1);
        start_cycle = cycle;
        expect_hits("stream hit", 64, 8'd0, 128, 1);
        end_cycle = cycle;
        expect_hits("stream hit", 32, 8'd0, 128, 1);
      end
    join
    $display("FIGURE slice_lookups_per_kcycle %0d", 64 * 1000 / (end_cycle - start_cycle));
    if (64 * 1000 / (end_cycle - start_cycle) < 450) begin
      fail("stream below 0.45 lookups a cycle");
    end

    $display("case backpressure");
    random_ready = 1'b1;
    fork
      begin
        send_lookups(32, 8'd200, 3);
      end
      begin
        expect_hits("backpressure hit", 32, 8'd200, 32, 3);
      end
    join
    random_ready = 1'b0;

    expect_quiet("end", 50);
    if (!slice_idle) begin
      fail("slice not idle at the end");
    end
    if (u_dram.errors != 0) begin
      fail($sformatf("%0d DRAM protocol errors", u_dram.errors));
    end
  endtask

  initial begin
    #200000;
    $display("SLICE FAIL (watchdog)");
    $finish;
  end

endmodule
