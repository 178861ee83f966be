module dram_bound_tb;

  localparam int WARM_CYCLES = 200;
  localparam int RUN_CYCLES  = 2000;
  // the extra latency of the bench's phase at a round trip of 50 cycles
  localparam int LONG_EXTRA  = 24;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_write;
  logic [22:0]  cmd_set;
  logic         rd_valid;
  logic [287:0] rd_data;
  logic         wr_valid;
  logic         wr_ready;
  logic [287:0] wr_data;
  logic         seen_valid;
  logic         seen_write;
  logic [22:0]  seen_set;
  logic [575:0] seen_burst;
  logic         busy;
  int           error_count;
  int           extra_latency;

  always #1 clk = ~clk;

  dram_model #(
    .CHANNEL(0),
    .LATENCY(24)
  ) u_dram (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_write    (cmd_write),
    .cmd_set      (cmd_set),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .stray_request(1'b0),
    .stall_percent(0),
    .hold_command (1'b0),
    .hold_write   (1'b0),
    .read_delay   (0),
    .extra_latency(extra_latency),
    .seen_valid   (seen_valid),
    .seen_write   (seen_write),
    .seen_set     (seen_set),
    .seen_burst   (seen_burst),
    .busy         (busy),
    .error_count  (error_count)
  );

  int writes;
  int beats;
  int measured;
  int interval[2];

  // write commands accepted over RUN_CYCLES after a reset and a warm-up, in hundredths of a cycle apart
  task automatic measure(input int extra, output int result);
    rst_n         <= 1'b0;
    extra_latency <= extra;
    cmd_valid     <= 1'b0;
    cmd_write     <= 1'b0;
    cmd_set       <= '0;
    wr_valid      <= 1'b0;
    wr_data       <= '0;
    writes        = 0;
    beats         = 0;
    measured      = 0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int cycle = 0; cycle < WARM_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);

      // A command is offered in every cycle, reads and writes in turn, so no slice can offer more.
      if (cmd_valid && cmd_ready) begin
        if (cmd_write) begin
          writes++;
          if (cycle >= WARM_CYCLES) measured++;
        end
        cmd_write <= !cmd_write;
        cmd_set   <= cmd_set + 23'd1;
      end
      if (wr_valid && wr_ready) beats++;

      // beats run two bursts ahead of the write commands
      cmd_valid <= 1'b1;
      wr_valid  <= (beats + 32'(wr_valid && wr_ready)) < 2 * (writes + 2);
    end
    result = measured == 0 ? 0 : RUN_CYCLES * 100 / measured;
  endtask

  initial begin
    measure(0, interval[0]);
    measure(LONG_EXTRA, interval[1]);
    $display("FIGURE dram_model_write_interval_cycles %0d.%02d", interval[0] / 100, interval[0] % 100);
    $display("FIGURE dram_model_write_interval_cycles_long %0d.%02d", interval[1] / 100, interval[1] % 100);

    // a controller that meets the integration notes takes a read and a write every two cycles
    if (error_count != 0 || interval[0] == 0 || interval[1] == 0) begin
      $display("BENCH FAIL: %0d protocol errors", error_count);
      $error("driver broke the model's protocol");
    end else if (interval[0] > 200 || interval[1] > 200) begin
      $display("BENCH FAIL: write commands accepted more than two cycles apart");
      $error("the model takes fewer than a read and a write every two cycles");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
