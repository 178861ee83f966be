module codec_reset_tb;

  logic           clk;
  logic           rst_n;
  logic           c_in_valid;
  logic           c_in_ready;
  logic [511:0]   c_in_data;
  logic [15:0]    c_in_side;
  logic           c_out_valid;
  logic           c_out_fits;
  logic [3:0]     c_out_enc;
  logic [6:0]     c_out_size;
  logic [255:0]   c_out_payload;
  logic [511:0]   c_out_data;
  logic [15:0]    c_out_side;
  logic           d_in_valid;
  logic           d_in_ready;
  logic           d_in_raw;
  logic [3:0]     d_in_enc;
  logic [511:0]   d_in_bits;
  logic [15:0]    d_in_side;
  logic           d_out_valid;
  logic [511:0]   d_out_data;
  logic [15:0]    d_out_side;
  logic           t_in_valid;
  logic [575:0]   t_in_burst;
  logic [32:0]    t_in_lnum;
  logic           t_in_set_is_tsi;
  logic           t_in_set_is_bai;
  logic [15:0]    t_in_side;
  logic           t_out_valid;
  logic [15:0]    t_out_side;
  logic           t_out_found;
  logic           t_out_raw;
  logic           t_out_dirty;
  logic [3:0]     t_out_enc;
  logic [511:0]   t_out_bits;
  logic [575:0]   t_out_burst;
  logic [1:0]     t_out_format;
  logic [9:0]     t_out_raw_tag;
  logic           t_out_raw_dirty;
  logic [1:0]     t_out_half_valid;
  logic [1:0]     t_out_half_dirty;
  logic [19:0]    t_out_half_tag;
  logic [7:0]     t_out_half_enc;
  logic           p_in_valid;
  logic [1:0]     p_in_action;
  logic [575:0]   p_in_burst;
  logic [22:0]    p_in_set;
  logic [32:0]    p_in_lnum;
  logic           p_in_dirty;
  logic [3:0]     p_in_enc;
  logic [255:0]   p_in_payload;
  logic [511:0]   p_in_data;
  logic [15:0]    p_in_side;
  logic           p_out_valid;
  logic [15:0]    p_out_side;
  logic [575:0]   p_out_burst;
  logic [575:0]   p_out_old_burst;
  logic [1:0]     p_out_victim_valid;
  logic [1:0]     p_out_victim_dirty;
  logic [1:0]     p_out_victim_raw;
  logic [65:0]    p_out_victim_lnum;
  logic [7:0]     p_out_victim_enc;
  logic [1023:0]  p_out_victim_bits;
  logic           p_out_same_valid;
  logic           p_out_same_dirty;
  logic [7:0]     width_bytes;

  codec_harness u_harness (.*);

  initial clk = 1'b0;
  always #5 clk = !clk;

  logic [511:0] line;
  int           chunks;
  int           waited;

  task automatic check_idle(string when);
    if ($isunknown({c_out_valid, d_out_valid, t_out_valid, p_out_valid, c_in_ready, d_in_ready}))
      $error("%s: a valid or ready output is unknown", when);
    if (c_out_valid || d_out_valid || t_out_valid || p_out_valid)
      $error("%s: an output is valid with no input", when);
  endtask

  initial begin
    // every data input unknown, only the valids and the reset driven
    rst_n      = 1'b0;
    c_in_valid = 1'b0;
    d_in_valid = 1'b0;
    t_in_valid = 1'b0;
    p_in_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check_idle("after reset");
    repeat (4) begin
      @(posedge clk);
      #1;
      check_idle("idle");
    end

    // one line through the compressor, then back through the decompressor
    chunks = 64 / int'(width_bytes);
    line = {16{32'h0000_0041}};
    c_in_data  = line;
    c_in_side  = 16'h1234;
    c_in_valid = 1'b1;
    while (!c_in_ready) begin
      @(posedge clk);
      #1;
    end
    @(posedge clk);
    #1;
    c_in_valid = 1'b0;
    c_in_data  = 'x;
    waited = 1;
    while (!c_out_valid && waited < 10) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (waited != 3)
      $error("compressor answered after %0d cycles", waited);
    if ($isunknown({c_out_fits, c_out_enc, c_out_size, c_out_payload, c_out_data, c_out_side}))
      $error("compressor output has unknown bits");
    d_in_raw   = !c_out_fits;
    d_in_enc   = c_out_enc;
    d_in_bits  = c_out_fits ? {256'd0, c_out_payload} : c_out_data;
    d_in_side  = c_out_side;
    d_in_valid = 1'b1;
    while (!d_in_ready) begin
      @(posedge clk);
      #1;
      if (c_out_valid)
        $error("compressor held out_valid");
    end
    @(posedge clk);
    #1;
    if (c_out_valid)
      $error("compressor held out_valid");
    d_in_valid = 1'b0;
    d_in_bits  = 'x;
    d_in_enc   = 'x;
    d_in_raw   = 1'bx;
    waited = 1;
    while (!d_out_valid && waited < 10) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (waited != 2)
      $error("decompressor answered after %0d cycles", waited);
    if ($isunknown({d_out_data, d_out_side}) || d_out_data !== line || d_out_side !== 16'h1234)
      $error("decompressor returned %h", d_out_data);
    @(posedge clk);
    #1;
    check_idle("after the line");
    $display("PASS codec reset check, W=%0d, %0d chunk(s)", width_bytes, chunks);
    $finish;
  end

endmodule
