module msc_march_collar
  import msc_pkg::*;
#(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_run,
  input  logic                     bist_sel,
  input  logic                     bist_elem_valid,
  input  logic [2:0]               bist_elem,
  input  logic [WIDTH-1:0]         read_data,
  output logic                     op_read,
  output logic                     op_write,
  output logic                     op_access,
  output logic [$clog2(DEPTH)-1:0] op_addr,
  output logic                     op_value,
  output logic                     bist_done,
  output logic                     bist_fail
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(DEPTH - 1);

  logic                  start;
  logic                  start_down;
  logic                  start_read;
  logic                  start_write;
  logic                  start_expect;
  logic                  start_value;
  logic                  bist_rise;
  logic                  down_q;
  logic                  has_read_q;
  logic                  has_write_q;
  logic                  expect_q;
  logic                  final_q;
  logic                  running_q;
  logic                  read_q;
  logic                  write_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic                  value_q;
  logic                  at_end;
  logic                  pair_read;
  logic [ADDR_WIDTH-1:0] addr_next;
  logic [1:0]            check_q;
  logic                  check_expect_q;
  logic [1:0]            finish_q;
  logic                  mismatch;
  logic                  done_q;
  logic                  fail_q;

  // element decode
  assign start        = bist_run & bist_elem_valid & (bist_elem <= MARCH_UP_R0);
  assign start_down   = (bist_elem == MARCH_DN_R0W1) | (bist_elem == MARCH_DN_R1W0);
  assign start_read   = bist_elem != MARCH_UP_W0;
  assign start_write  = bist_elem != MARCH_UP_R0;
  assign start_expect = (bist_elem == MARCH_UP_R1W0) | (bist_elem == MARCH_DN_R1W0);
  assign start_value  = (bist_elem == MARCH_UP_R0W1) | (bist_elem == MARCH_DN_R0W1);

  always_ff @(posedge clk) begin
    if (start) begin
      down_q      <= start_down;
      has_read_q  <= start_read;
      has_write_q <= start_write;
      expect_q    <= start_expect;
      final_q     <= bist_elem == MARCH_UP_R0;
      value_q     <= start_value;
    end
  end

  // address and operation sequence
  assign at_end    = down_q ? (addr_q == '0) : (addr_q == LAST_ADDR);
  assign pair_read = read_q & has_write_q;
  assign addr_next = down_q ? addr_q - 1'b1 : addr_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      running_q <= 1'b0;
      read_q    <= 1'b0;
      write_q   <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      read_q    <= start_read;
      write_q   <= !start_read;
    end else if (running_q) begin
      running_q <= pair_read | !at_end;
      read_q    <= !pair_read & !at_end & has_read_q;
      write_q   <= pair_read | (!at_end & !has_read_q);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr_q <= start_down ? LAST_ADDR : '0;
    end else if (running_q && !pair_read) begin
      addr_q <= addr_next;
    end
  end

  assign op_read   = read_q;
  assign op_write  = write_q;
  assign op_access = running_q;
  assign op_addr   = addr_q;
  assign op_value  = value_q;

  // compare pipeline, read data is registered by the wrapper two edges after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q  <= '0;
      finish_q <= '0;
    end else begin
      check_q  <= {check_q[0], read_q};
      finish_q <= {finish_q[0], read_q & final_q & at_end};
    end
  end

  // one stage is enough even for back-to-back elements, because the last read of an element is compared
  // in the cycle after the next start, while this register still holds the old expectation
  always_ff @(posedge clk) begin
    check_expect_q <= expect_q;
  end

  assign mismatch = |(read_data ^ {WIDTH{check_expect_q}});
  assign bist_rise = bist_run & !bist_sel;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_rise) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      done_q <= done_q | finish_q[1];
      fail_q <= fail_q | (check_q[1] & mismatch);
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
