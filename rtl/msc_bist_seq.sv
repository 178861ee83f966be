module msc_bist_seq
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [ALL_MACROS-1:0] start_mask,
  input  logic                  top_busy,
  input  logic [3:0]            slice_idle,

  output logic                  ports_closed,
  output logic                  draining,
  output logic                  running,
  output logic                  started,

  output logic [ALL_MACROS-1:0] bist_run,
  output logic                  bist_elem_valid,
  output logic [2:0]            bist_elem,
  input  logic [ALL_MACROS-1:0] collar_done,
  input  logic [ALL_MACROS-1:0] collar_fail,

  output logic [ALL_MACROS-1:0] done_bits,
  output logic [ALL_MACROS-1:0] fail_bits
);

  // the slices show idle a few cycles late, so the block must look empty this long
  localparam int QUIET_CYCLES = 16;
  localparam int LEAD_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 2 * MARCH_ELEMENT_CYCLES;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_MARCH,
    SEQ_FINISH
  } seq_state_t;

  seq_state_t             state_q;
  logic [ALL_MACROS-1:0]  mask_q;
  logic [4:0]             quiet_q;
  logic [10:0]            timer_q;
  logic [2:0]             element_q;
  logic                   empty;
  logic [4:0]             group_done;
  logic [4:0]             group_done_q;
  logic                   all_done_q;
  logic                   finish;

  assign empty = !top_busy && slice_idle == 4'b1111;
  assign finish = state_q == SEQ_FINISH && (all_done_q || timer_q == 11'(TIMEOUT_CYCLES));

  // the done bits come from five places on the die, so each group is reduced a cycle ahead
  assign group_done = {
    (collar_done[75:58] | ~mask_q[75:58]) == '1,
    (collar_done[57:40] | ~mask_q[57:40]) == '1,
    (collar_done[39:22] | ~mask_q[39:22]) == '1,
    (collar_done[21:4] | ~mask_q[21:4]) == '1,
    (collar_done[3:0] | ~mask_q[3:0]) == '1
  };

  always_ff @(posedge clk) begin
    group_done_q <= group_done;
    all_done_q <= group_done_q == '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
      mask_q <= '0;
      quiet_q <= '0;
      timer_q <= '0;
      element_q <= '0;
      bist_run <= '0;
      bist_elem_valid <= 1'b0;
      bist_elem <= '0;
      started <= 1'b0;
      done_bits <= '0;
      fail_bits <= '0;
      ports_closed <= 1'b0;
    end else begin
      bist_elem_valid <= 1'b0;
      started <= 1'b0;
      case (state_q)
        SEQ_IDLE: begin
          if (start) begin
            state_q <= SEQ_DRAIN;
            ports_closed <= 1'b1;
            mask_q <= start_mask;
            quiet_q <= '0;
            done_bits <= done_bits & ~start_mask;
            fail_bits <= fail_bits & ~start_mask;
          end
        end
        SEQ_DRAIN: begin
          if (!empty) begin
            quiet_q <= '0;
          end else if (quiet_q == 5'(QUIET_CYCLES - 1)) begin
            state_q <= SEQ_MARCH;
            bist_run <= mask_q;
            started <= 1'b1;
            timer_q <= '0;
            element_q <= '0;
          end else begin
            quiet_q <= quiet_q + 1'b1;
          end
        end
        // elements at a fixed pitch, every collar finishes its own depth within it
        SEQ_MARCH: begin
          timer_q <= timer_q + 1'b1;
          if (timer_q == 11'(LEAD_CYCLES)) begin
            bist_elem_valid <= 1'b1;
            bist_elem <= element_q;
            if (element_q == MARCH_UP_R0) begin
              state_q <= SEQ_FINISH;
              timer_q <= '0;
            end
          end
          if (timer_q == 11'(LEAD_CYCLES + MARCH_ELEMENT_CYCLES - 1)) begin
            timer_q <= 11'(LEAD_CYCLES);
            element_q <= element_q + 1'b1;
          end
        end
        // a collar that never reports done is failed at the time-out
        SEQ_FINISH: begin
          timer_q <= timer_q + 1'b1;
          if (finish) begin
            state_q <= SEQ_IDLE;
            ports_closed <= 1'b0;
            bist_run <= '0;
            done_bits <= done_bits | (mask_q & collar_done);
            fail_bits <= fail_bits | (mask_q & (collar_fail | ~collar_done));
          end
        end
        default: begin
          state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign draining = state_q == SEQ_DRAIN;
  assign running = state_q == SEQ_MARCH || state_q == SEQ_FINISH;

endmodule
