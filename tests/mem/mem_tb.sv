module mem_tb;
  import msc_pkg::*;
  import sram_fault_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  bit   break_expect = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // return buffer
  logic         rb_we = 1'b0;
  logic         rb_wbeat = 1'b0;
  logic [5:0]   rb_waddr = '0;
  logic [287:0] rb_wdata = '0;
  logic         rb_re = 1'b0;
  logic [5:0]   rb_raddr = '0;
  logic [575:0] rb_rdata;
  logic [8:0]   rb_bist_done;
  logic [8:0]   rb_bist_fail;

  // write buffer
  logic         wb_we = 1'b0;
  logic [5:0]   wb_waddr = '0;
  logic [575:0] wb_wdata = '0;
  logic         wb_re = 1'b0;
  logic [5:0]   wb_raddr = '0;
  logic [575:0] wb_rdata;
  logic [8:0]   wb_bist_done;
  logic [8:0]   wb_bist_fail;

  // predictor bank
  logic         pr_ce = 1'b0;
  logic         pr_we = 1'b0;
  logic [7:0]   pr_addr = '0;
  logic [127:0] pr_wdata = '0;
  logic [127:0] pr_rdata;
  logic         pr_bist_done;
  logic         pr_bist_fail;

  // march broadcast, one bus for the 64-deep macros and one for the 256-deep bank
  logic [8:0]   rb_bist_run = '0;
  logic [8:0]   wb_bist_run = '0;
  logic         pr_bist_run = 1'b0;
  logic         short_valid = 1'b0;
  logic [2:0]   short_elem = '0;
  logic         long_valid = 1'b0;
  logic [2:0]   long_elem = '0;

  msc_rbuf u_rbuf (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (rb_we),
    .wbeat          (rb_wbeat),
    .waddr          (rb_waddr),
    .wdata          (rb_wdata),
    .re             (rb_re),
    .raddr          (rb_raddr),
    .rdata          (rb_rdata),
    .bist_run       (rb_bist_run),
    .bist_elem_valid(short_valid),
    .bist_elem      (short_elem),
    .bist_done      (rb_bist_done),
    .bist_fail      (rb_bist_fail)
  );

  msc_wbuf u_wbuf (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (wb_we),
    .waddr          (wb_waddr),
    .wdata          (wb_wdata),
    .re             (wb_re),
    .raddr          (wb_raddr),
    .rdata          (wb_rdata),
    .bist_run       (wb_bist_run),
    .bist_elem_valid(short_valid),
    .bist_elem      (short_elem),
    .bist_done      (wb_bist_done),
    .bist_fail      (wb_bist_fail)
  );

  msc_sram_256x128 u_sram (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (pr_ce),
    .we             (pr_we),
    .addr           (pr_addr),
    .wdata          (pr_wdata),
    .rdata          (pr_rdata),
    .bist_run       (pr_bist_run),
    .bist_elem_valid(long_valid),
    .bist_elem      (long_elem),
    .bist_done      (pr_bist_done),
    .bist_fail      (pr_bist_fail)
  );

  // clock gate
  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   source_count = 0;
  int   gated_copy = 0;
  int   gated_edges = 0;

  msc_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_en),
    .test_en(gate_test),
    .gclk   (gclk)
  );

  always @(posedge clk) begin
    source_count <= source_count + 1;
  end

  always @(posedge gclk) begin
    gated_copy  <= source_count;
    gated_edges <= gated_edges + 1;
  end

  // reset synchronizer
  logic raw_rst_n = 1'b0;
  logic sync_test = 1'b0;
  logic rst_sync_n;

  msc_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (raw_rst_n),
    .test_mode (sync_test),
    .rst_sync_n(rst_sync_n)
  );

  // operations seen at the macro pins
  int short_ops = 0;
  int long_ops = 0;

  always @(posedge clk) begin
    if (u_rbuf.u_bank0.u_macro.wen_in || u_rbuf.u_bank0.u_macro.ren_in) begin
      short_ops <= short_ops + 1;
    end
    if (u_sram.u_macro.ce_in) begin
      long_ops <= long_ops + 1;
    end
  end

  // inputs change after the edge, as from a register, because the simulator would otherwise let a
  // register sample a value assigned at the same edge
  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [575:0] random_burst();
    logic [575:0] value;
    for (int part = 0; part < 18; part++) begin
      value[32*part +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic reset_all();
    rst_n <= 1'b0;
    repeat (4) step();
    rst_n <= 1'b1;
    step();
  endtask

  // return buffer: beats in both orders, partial rewrites, pipelined reads
  task automatic test_rbuf();
    logic [575:0] expected [64];
    int           order;
    for (int entry = 0; entry < 64; entry++) begin
      expected[entry] = random_burst();
      order = entry % 2;
      for (int beat = 0; beat < 2; beat++) begin
        step();
        rb_we    <= 1'b1;
        rb_wbeat <= beat[0] ^ order[0];
        rb_waddr <= entry[5:0];
        rb_wdata <= (beat[0] ^ order[0]) ? expected[entry][575:288] : expected[entry][287:0];
      end
    end
    step();
    rb_we <= 1'b0;

    // rewrite beat 0 of the even entries and beat 1 of the odd ones
    for (int entry = 0; entry < 64; entry++) begin
      logic [575:0] fresh;
      fresh = random_burst();
      step();
      rb_we    <= 1'b1;
      rb_wbeat <= entry[0];
      rb_waddr <= entry[5:0];
      if (entry[0]) begin
        rb_wdata <= fresh[575:288];
        expected[entry][575:288] = fresh[575:288];
      end else begin
        rb_wdata <= fresh[287:0];
        expected[entry][287:0] = fresh[287:0];
      end
    end
    step();
    rb_we <= 1'b0;

    if (break_expect) begin
      expected[37][300] = !expected[37][300];
    end

    fork
      begin
        for (int entry = 0; entry < 64; entry++) begin
          step();
          rb_re    <= 1'b1;
          rb_raddr <= 6'(63 - entry);
        end
        step();
        rb_re <= 1'b0;
      end
      begin
        step();
        step();
        for (int entry = 0; entry < 64; entry++) begin
          step();
          #0.1;
          check(rb_rdata === expected[63 - entry], $sformatf("rbuf entry %0d", 63 - entry));
        end
      end
    join

    // a read registered one edge after the write returns the new beat
    step();
    rb_we    <= 1'b1;
    rb_wbeat <= 1'b1;
    rb_waddr <= 6'd9;
    rb_wdata <= ~expected[9][575:288];
    expected[9][575:288] = ~expected[9][575:288];
    step();
    rb_we    <= 1'b0;
    rb_re    <= 1'b1;
    rb_raddr <= 6'd9;
    step();
    rb_re <= 1'b0;
    step();
    #0.1;
    check(rb_rdata === expected[9], "rbuf read after write");
  endtask

  // write buffer: whole bursts, pipelined reads, read after write
  task automatic test_wbuf();
    logic [575:0] expected [64];
    for (int entry = 0; entry < 64; entry++) begin
      expected[entry] = random_burst();
      step();
      wb_we    <= 1'b1;
      wb_waddr <= entry[5:0];
      wb_wdata <= expected[entry];
    end
    step();
    wb_we <= 1'b0;

    fork
      begin
        for (int entry = 0; entry < 64; entry++) begin
          step();
          wb_re    <= 1'b1;
          wb_raddr <= entry[5:0];
        end
        step();
        wb_re <= 1'b0;
      end
      begin
        step();
        step();
        for (int entry = 0; entry < 64; entry++) begin
          step();
          #0.1;
          check(wb_rdata === expected[entry], $sformatf("wbuf entry %0d", entry));
        end
      end
    join

    step();
    wb_we    <= 1'b1;
    wb_waddr <= 6'd50;
    wb_wdata <= ~expected[50];
    step();
    wb_we    <= 1'b0;
    wb_re    <= 1'b1;
    wb_raddr <= 6'd50;
    step();
    wb_re <= 1'b0;
    step();
    #0.1;
    check(wb_rdata === ~expected[50], "wbuf read after write");
  endtask

  // predictor bank: every word, pipelined reads, output held through writes and idle cycles
  task automatic test_sram();
    logic [127:0] expected [256];
    for (int word = 0; word < 256; word++) begin
      expected[word] = random_burst()[127:0];
      step();
      pr_ce    <= 1'b1;
      pr_we    <= 1'b1;
      pr_addr  <= word[7:0];
      pr_wdata <= expected[word];
    end
    step();
    pr_ce <= 1'b0;
    pr_we <= 1'b0;

    fork
      begin
        for (int word = 0; word < 256; word++) begin
          step();
          pr_ce   <= 1'b1;
          pr_addr <= 8'(word * 37);
        end
        step();
        pr_ce <= 1'b0;
      end
      begin
        step();
        step();
        for (int word = 0; word < 256; word++) begin
          logic [7:0] address;
          address = 8'(word * 37);
          step();
          #0.1;
          check(pr_rdata === expected[address], $sformatf("sram word %0d", address));
        end
      end
    join

    step();
    pr_ce   <= 1'b1;
    pr_addr <= 8'd5;
    step();
    pr_we    <= 1'b1;
    pr_addr  <= 8'd6;
    pr_wdata <= ~expected[6];
    step();
    pr_we   <= 1'b0;
    pr_addr <= 8'd6;
    step();
    pr_ce <= 1'b0;
    #0.1;
    check(pr_rdata === expected[5], "sram read before a write");
    step();
    #0.1;
    check(pr_rdata === ~expected[6], "sram read after write");
    repeat (3) step();
    #0.1;
    check(pr_rdata === ~expected[6], "sram output held while idle");
  endtask

  // march c-: pacing is the sequencer's unless a gap per element is given
  int short_length [6];
  int long_length [6];
  int short_cycles;
  int long_cycles;
  int short_total;
  int long_total;

  task automatic run_march(input bit tight, input bit traffic);
    int first_short;
    int first_long;
    short_cycles = -1;
    long_cycles  = -1;
    short_total  = short_ops;
    long_total   = long_ops;

    step();
    rb_bist_run <= '1;
    wb_bist_run <= '1;
    pr_bist_run <= 1'b1;
    step();
    #0.1;
    check(rb_bist_done == '0 && rb_bist_fail == '0, "rbuf status cleared at start");
    check(wb_bist_done == '0 && wb_bist_fail == '0, "wbuf status cleared at start");
    check(!pr_bist_done && !pr_bist_fail, "sram status cleared at start");

    fork
      begin
        for (int element = 0; element < 6; element++) begin
          int ops_at_start;
          ops_at_start = short_ops;
          step();
          if (element == 0) begin
            first_short = cycle;
          end
          short_valid <= 1'b1;
          short_elem  <= 3'(element);
          step();
          short_valid <= 1'b0;
          if (tight) begin
            repeat (((element == 0 || element == 5) ? 64 : 128) - 2) step();
          end else begin
            repeat (MARCH_ELEMENT_CYCLES - 2) step();
          end
          short_length[element] = short_ops - ops_at_start;
        end
      end
      begin
        for (int element = 0; element < 6; element++) begin
          int ops_at_start;
          ops_at_start = long_ops;
          step();
          if (element == 0) begin
            first_long = cycle;
          end
          long_valid <= 1'b1;
          long_elem  <= 3'(element);
          step();
          long_valid <= 1'b0;
          if (tight) begin
            repeat (((element == 0 || element == 5) ? 256 : 512) - 2) step();
          end else begin
            repeat (MARCH_ELEMENT_CYCLES - 2) step();
          end
          long_length[element] = long_ops - ops_at_start;
        end
      end
      begin
        while (short_cycles < 0 || long_cycles < 0) begin
          step();
          #0.1;
          if (short_cycles < 0 && rb_bist_done == '1 && wb_bist_done == '1) begin
            short_cycles = cycle - first_short;
          end
          if (long_cycles < 0 && pr_bist_done) begin
            long_cycles = cycle - first_long;
          end
        end
      end
      begin
        // functional writes during the run must not reach the macros
        while (traffic && (short_cycles < 0 || long_cycles < 0)) begin
          step();
          rb_we    <= 1'b1;
          rb_wbeat <= 1'($urandom);
          rb_waddr <= 6'($urandom);
          rb_wdata <= random_burst()[287:0];
          wb_we    <= 1'b1;
          wb_waddr <= 6'($urandom);
          wb_wdata <= random_burst();
          pr_ce    <= 1'b1;
          pr_we    <= 1'b1;
          pr_addr  <= 8'($urandom);
          pr_wdata <= random_burst()[127:0];
        end
        rb_we <= 1'b0;
        wb_we <= 1'b0;
        pr_ce <= 1'b0;
        pr_we <= 1'b0;
      end
    join

    repeat (3) step();
    short_total = short_ops - short_total;
    long_total  = long_ops - long_total;
    rb_bist_run <= '0;
    wb_bist_run <= '0;
    pr_bist_run <= 1'b0;
    step();
    step();
  endtask

  task automatic check_lengths(input bit each);
    check(short_total == 640, $sformatf("64-deep run took %0d operations", short_total));
    check(long_total == 2560, $sformatf("256-deep run took %0d operations", long_total));
    for (int element = 0; each && element < 6; element++) begin
      int factor;
      factor = (element == 0 || element == 5) ? 1 : 2;
      check(short_length[element] == 64 * factor, $sformatf("64-deep element %0d took %0d operations", element, short_length[element]));
      check(long_length[element] == 256 * factor, $sformatf("256-deep element %0d took %0d operations", element, long_length[element]));
    end
  endtask

  // after march c- every word reads zero through the functional port
  task automatic check_cleared();
    fork
      begin
        for (int entry = 0; entry < 64; entry++) begin
          step();
          rb_re    <= 1'b1;
          rb_raddr <= entry[5:0];
          wb_re    <= 1'b1;
          wb_raddr <= entry[5:0];
        end
        step();
        rb_re <= 1'b0;
        wb_re <= 1'b0;
      end
      begin
        for (int word = 0; word < 256; word++) begin
          step();
          pr_ce   <= 1'b1;
          pr_we   <= 1'b0;
          pr_addr <= word[7:0];
        end
        step();
        pr_ce <= 1'b0;
      end
      begin
        step();
        step();
        for (int word = 0; word < 256; word++) begin
          step();
          #0.1;
          if (word < 64) begin
            check(rb_rdata == '0, $sformatf("rbuf entry %0d not zero after march", word));
            check(wb_rdata == '0, $sformatf("wbuf entry %0d not zero after march", word));
          end
          check(pr_rdata == '0, $sformatf("sram word %0d not zero after march", word));
        end
      end
    join
  endtask

  task automatic test_march();
    run_march(1'b0, 1'b1);
    check(rb_bist_done == '1 && wb_bist_done == '1 && pr_bist_done, "march done on every macro");
    check(rb_bist_fail == '0 && wb_bist_fail == '0 && !pr_bist_fail, "no march failure without a fault");
    check_lengths(1'b1);
    check(short_cycles == 5 * MARCH_ELEMENT_CYCLES + 64 + 3, $sformatf("64-deep run took %0d cycles", short_cycles));
    check(long_cycles == 5 * MARCH_ELEMENT_CYCLES + 256 + 3, $sformatf("256-deep run took %0d cycles", long_cycles));
    $display("FIGURE march_cycles_64 %0d", short_cycles);
    $display("FIGURE march_cycles_256 %0d", long_cycles);
    $display("FIGURE march_operations_64 %0d", short_total);
    $display("FIGURE march_operations_256 %0d", long_total);
    check_cleared();
  endtask

  // each element runs in exactly its nominal length, so back-to-back elements still pass
  task automatic test_pacing();
    run_march(1'b1, 1'b0);
    check(rb_bist_done == '1 && wb_bist_done == '1 && pr_bist_done, "tight march done on every macro");
    check(rb_bist_fail == '0 && wb_bist_fail == '0 && !pr_bist_fail, "no tight march failure");
    check_lengths(1'b0);
  endtask

  task automatic expect_fault(input string path, input int word, input int bit_index, input bit value,
                              input logic [8:0] rb_fail, input logic [8:0] wb_fail, input bit pr_fail);
    stuck_path  = path;
    stuck_word  = word;
    stuck_bit   = bit_index;
    stuck_value = value;
    run_march(1'b0, 1'b0);
    check(rb_bist_done == '1 && wb_bist_done == '1 && pr_bist_done, {"done with a fault in ", path});
    check(rb_bist_fail == rb_fail, $sformatf("rbuf fail %b with a fault in %s", rb_bist_fail, path));
    check(wb_bist_fail == wb_fail, $sformatf("wbuf fail %b with a fault in %s", wb_bist_fail, path));
    check(pr_bist_fail == pr_fail, $sformatf("sram fail %b with a fault in %s", pr_bist_fail, path));
    stuck_path = "";
  endtask

  task automatic test_fault();
    expect_fault("u_rbuf.u_bank4.u_macro", 17, 40, 1'b1, 9'b000010000, 9'b0, 1'b0);
    expect_fault("u_wbuf.u_bank8.u_macro", 63, 0, 1'b0, 9'b0, 9'b100000000, 1'b0);
    expect_fault("u_sram.u_macro", 200, 127, 1'b0, 9'b0, 9'b0, 1'b1);
    expect_fault("u_sram.u_macro", 0, 3, 1'b1, 9'b0, 9'b0, 1'b1);
    // a clean run after a failing one clears the sticky status at its start
    run_march(1'b0, 1'b0);
    check(rb_bist_fail == '0 && wb_bist_fail == '0 && !pr_bist_fail, "fail cleared by the next start");
  endtask

  // a run stopped in mid-element hands the macros back at once and does not resume when selected again
  task automatic test_abort();
    int ops_at_stop;
    logic [575:0] burst;
    burst = random_burst();
    step();
    rb_bist_run <= '1;
    pr_bist_run <= 1'b1;
    step();
    short_valid <= 1'b1;
    short_elem  <= MARCH_UP_R0W1;
    long_valid  <= 1'b1;
    long_elem   <= MARCH_UP_R0W1;
    step();
    short_valid <= 1'b0;
    long_valid  <= 1'b0;
    repeat (50) step();
    rb_bist_run <= '0;
    pr_bist_run <= 1'b0;
    step();
    rb_we    <= 1'b1;
    rb_wbeat <= 1'b0;
    rb_waddr <= 6'd3;
    rb_wdata <= burst[287:0];
    pr_ce    <= 1'b1;
    pr_we    <= 1'b1;
    pr_addr  <= 8'd3;
    pr_wdata <= burst[127:0];
    step();
    rb_wbeat <= 1'b1;
    rb_wdata <= burst[575:288];
    pr_we    <= 1'b0;
    step();
    rb_we    <= 1'b0;
    rb_re    <= 1'b1;
    rb_raddr <= 6'd3;
    pr_ce    <= 1'b0;
    step();
    rb_re <= 1'b0;
    #0.1;
    check(pr_rdata === burst[127:0], "sram access right after a stopped run");
    step();
    #0.1;
    check(rb_rdata === burst, "rbuf access right after a stopped run");
    check(rb_bist_done == '0 && !pr_bist_done, "stopped run is not done");
    ops_at_stop = short_ops + long_ops;
    rb_bist_run <= '1;
    pr_bist_run <= 1'b1;
    repeat (300) step();
    check(short_ops + long_ops == ops_at_stop, "stopped run resumed when selected again");
    rb_bist_run <= '0;
    pr_bist_run <= 1'b0;
    step();
  endtask

  // clock gate: a register on gclk samples only when enabled, and takes the old value of clk's registers
  task automatic test_gate();
    int enabled;
    int start_edges;
    enabled = 0;
    start_edges = gated_edges;
    for (int trial = 0; trial < 200; trial++) begin
      bit next;
      next = 1'($urandom);
      step();
      gate_en <= next;
      if (gate_en) begin
        enabled++;
      end
    end
    step();
    if (gate_en) begin
      enabled++;
    end
    gate_en <= 1'b0;
    step();
    #0.1;
    check(gated_edges - start_edges == enabled, $sformatf("gated %0d edges, enabled %0d", gated_edges - start_edges, enabled));

    gate_test <= 1'b1;
    repeat (10) step();
    #0.1;
    check(gated_copy == source_count - 1, "gated register takes the old value");
    check(gclk == clk, "test enable opens the gate");
    gate_test <= 1'b0;
    step();
    #0.1;
    check(gclk == 1'b0, "gate closed");
    @(negedge clk);
    #0.1;
    check(gclk == 1'b0, "gate closed in the low phase");
  endtask

  // reset synchronizer: asynchronous assertion, release on the second edge after the pin rises
  task automatic test_sync();
    raw_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    check(rst_sync_n == 1'b0, "synchronized reset asserted");
    #0.3;
    raw_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(rst_sync_n == 1'b0, "released too early");
    @(posedge clk);
    #0.1;
    check(rst_sync_n == 1'b1, "released on the second edge");
    #0.5;
    raw_rst_n = 1'b0;
    #0.01;
    check(rst_sync_n == 1'b0, "assertion is asynchronous");
    #0.5;
    raw_rst_n = 1'b1;
    sync_test = 1'b1;
    #0.01;
    check(rst_sync_n == 1'b1, "test mode bypass follows the pin");
    raw_rst_n = 1'b0;
    #0.01;
    check(rst_sync_n == 1'b0, "test mode bypass asserts");
    sync_test = 1'b0;
    raw_rst_n = 1'b1;
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    break_expect = $test$plusargs("break_expect");
    reset_all();
    if (test == "all" || test == "buffers") begin
      test_rbuf();
      test_wbuf();
      test_sram();
    end
    if (test == "all" || test == "march") begin
      test_march();
    end
    if (test == "all" || test == "pacing") begin
      test_pacing();
    end
    if (test == "all" || test == "fault") begin
      test_fault();
    end
    if (test == "all" || test == "abort") begin
      test_abort();
    end
    if (test == "all" || test == "gate") begin
      test_gate();
    end
    if (test == "all" || test == "sync") begin
      test_sync();
    end
    repeat (2) step();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
