module msc_xbar_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int SELECT_COPIES = 4;

  logic [WIDTH-1:0] entry_q [2];
  logic [1:0]       entry_clk;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             write_slot_q;
  logic [SELECT_COPIES-1:0] select_copy_q;
  logic             push;

  assign push = in_valid && in_ready;
  assign count_next = count_q + {1'b0, push} - {1'b0, out_pop};

  // ready is registered, so it must allow for a push in the cycle it is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_slot_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      in_ready <= count_next < 2'd2;
      if (push) begin
        write_slot_q <= !write_slot_q;
      end
    end
  end

  // The write slot is empty whenever ready is high, so it is clocked on ready alone: the
  // slice's valid arrives too late for a clock gate's enable, which is due before the gate's clock.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    msc_clock_gate u_gate (
      .clk    (clk),
      .en     (in_ready && write_slot_q == 1'(slot)),
      .test_en(test_en),
      .gclk   (entry_clk[slot])
    );

    logic [WIDTH-1:0] stored_q;

    always_ff @(posedge entry_clk[slot]) begin
      stored_q <= in_data;
    end

    assign entry_q[slot] = stored_q;
  end

  // The read slot is kept in several registers, each selecting a share of the bits, because
  // one register's buffer tree across a wide bus took most of the cycle to the egress.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (!rst_n) begin
        select_copy_q[copy] <= 1'b0;
      end else if (out_pop) begin
        select_copy_q[copy] <= !select_copy_q[copy];
      end
    end
  end

  assign out_valid = count_q != 2'd0;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      out_data[bit_index] = entry_q[select_copy_q[bit_index * SELECT_COPIES / WIDTH]][bit_index];
    end
  end

endmodule
