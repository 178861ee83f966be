module msc_predictor_bank
  import msc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // access registers of the arbiter, straight into the collar
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,

  input  logic [1:0]       look_here,
  input  logic [1:0]       look_read,
  input  logic [1:0][6:0]  look_bit,
  output logic [1:0]       bit_out,

  input  logic [3:0]       update_valid,
  input  logic [3:0][7:0]  update_word,
  input  logic [3:0][6:0]  update_bit,
  input  logic [3:0]       update_value,

  output logic             rmw_request,
  output logic             rmw_write,
  output logic [7:0]       rmw_addr,
  input  logic             claim,
  output logic             busy,

  input  logic             bist_run,
  input  logic             bist_elem_valid,
  input  logic [2:0]       bist_elem,
  output logic             bist_done,
  output logic             bist_fail
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_WAIT1,
    RMW_WAIT2,
    RMW_CAPTURE,
    RMW_DECIDE,
    RMW_WRITE
  } rmw_state_t;

  logic              bist_run_q;
  logic              bist_elem_valid_q;
  logic [2:0]        bist_elem_q;
  logic              collar_done;
  logic              collar_fail;

  logic [3:0]        pending_q;
  logic [15:0]       pending_entry_q [4];
  logic [3:0]        pending_grant;
  logic [3:0]        pending_taken;
  logic [15:0]       pending_pick;
  logic              push;

  logic [15:0]       queue_q [QUEUE_DEPTH];
  logic [1:0]        queue_write_q;
  logic [1:0]        queue_read_q;
  logic [2:0]        queue_count_q;
  logic              queue_full;
  logic              pop;
  logic [7:0]        head_word;
  logic [6:0]        head_bit;
  logic              head_value;

  rmw_state_t        rmw_state_q;
  logic [7:0]        rmw_addr_q;
  logic [6:0]        rmw_bit_q;
  logic              rmw_value_q;
  logic              start_write;
  logic              changed_q;
  logic [127:0]      patched_word;
  logic [127:0]      wdata_q;
  logic [127:0]      rdata;
  logic              wdata_clk;

  logic [7:0]        written_addr_q;
  logic [1:0]        written_q;

  logic [1:0][1:0]   from_read_q;
  logic [1:0]        here_q;
  logic [1:0][6:0]   select_bit_q;
  logic [1:0][127:0] read_select_q;
  logic [1:0][15:0]  held_low_q;
  logic [1:0][7:0]   held_high_q;
  logic [1:0][7:0]   read_word_q;
  logic              load_patch;

  logic [1:0][7:0]   held_addr;
  logic [1:0]        held_valid;
  logic [1:0]        held_refresh_q;

  // memory test inputs and results, registered at the bank like those of a slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_q <= 1'b0;
      bist_elem_valid_q <= 1'b0;
      bist_elem_q <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
      bist_elem_valid_q <= bist_elem_valid;
      bist_elem_q <= bist_elem;
      bist_done <= collar_done;
      bist_fail <= collar_fail;
    end
  end

  // updates, one slot per slice, a newer one replaces a waiting one
  msc_top_arbiter #(
    .N(4)
  ) u_update_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(pending_q),
    .advance(push),
    .grant  (pending_grant)
  );

  assign push = pending_q != 4'b0000 && !queue_full;
  assign pending_taken = push ? pending_grant : 4'b0000;

  always_comb begin
    pending_pick = '0;
    for (int slice = 0; slice < 4; slice++) begin
      pending_pick = pending_pick | (pending_entry_q[slice] & {16{pending_grant[slice]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= update_valid | (pending_q & ~pending_taken);
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_pending
    always_ff @(posedge clk) begin
      if (update_valid[slice]) begin
        pending_entry_q[slice] <= {update_word[slice], update_bit[slice], update_value[slice]};
      end
    end
  end

  // update queue
  assign queue_full = queue_count_q == 3'(QUEUE_DEPTH);
  assign {head_word, head_bit, head_value} = queue_q[queue_read_q];
  assign pop = rmw_state_q == RMW_IDLE && queue_count_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[queue_write_q] <= pending_pick;
    end
  end

  // read-modify-write
  // The arbiter claims a macro cycle for a request and shows the claim in that cycle. The
  // macro reads two edges later, so the word is in rdata three cycles after the claim.
  assign rmw_request = rmw_state_q == RMW_READ || rmw_state_q == RMW_WRITE;
  assign rmw_write = rmw_state_q == RMW_WRITE;
  assign rmw_addr = rmw_addr_q;
  assign start_write = claim && rmw_state_q == RMW_WRITE;

  // the bit is compared in the capture cycle and the decision taken in the next, so the state
  // register need not sit at the macro
  always_ff @(posedge clk) begin
    changed_q <= rdata[rmw_bit_q] != rmw_value_q;
  end

  always_comb begin
    patched_word = rdata;
    patched_word[rmw_bit_q] = rmw_value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_state_q <= RMW_IDLE;
    end else begin
      case (rmw_state_q)
        RMW_IDLE: begin
          if (pop) begin
            rmw_state_q <= RMW_READ;
          end
        end
        RMW_READ: begin
          if (claim) begin
            rmw_state_q <= RMW_WAIT1;
          end
        end
        RMW_WAIT1: begin
          rmw_state_q <= RMW_WAIT2;
        end
        RMW_WAIT2: begin
          rmw_state_q <= RMW_CAPTURE;
        end
        RMW_CAPTURE: begin
          rmw_state_q <= RMW_DECIDE;
        end
        RMW_DECIDE: begin
          rmw_state_q <= changed_q ? RMW_WRITE : RMW_IDLE;
        end
        RMW_WRITE: begin
          if (claim) begin
            rmw_state_q <= RMW_IDLE;
          end
        end
        default: begin
          rmw_state_q <= RMW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rmw_addr_q <= head_word;
      rmw_bit_q <= head_bit;
      rmw_value_q <= head_value;
    end
    if (start_write) begin
      written_addr_q <= rmw_addr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= {written_q[0], start_write};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pending_q != '0 || queue_count_q != '0 || rmw_state_q != RMW_IDLE;
    end
  end

  // write data, zero from reset so that the clear writes zeros
  msc_clock_gate u_wdata_gate (
    .clk    (clk),
    .en     (rmw_state_q == RMW_CAPTURE || !rst_n),
    .test_en(test_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      wdata_q <= '0;
    end else begin
      wdata_q <= patched_word;
    end
  end

  msc_sram_256x128 u_sram (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (ce),
    .we             (we),
    .addr           (addr),
    .wdata          (wdata_q),
    .rdata          (rdata),
    .bist_run       (bist_run_q),
    .bist_elem_valid(bist_elem_valid_q),
    .bist_elem      (bist_elem_q),
    .bist_done      (collar_done),
    .bist_fail      (collar_fail)
  );

  // lookup read pipeline, the word is in rdata two edges after the access register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_read_q <= '0;
      here_q <= '0;
    end else begin
      from_read_q <= {from_read_q[0], look_read};
      here_q <= look_here;
    end
  end

  // The select of the word read and the wire to the ingress are the whole of the lookup's longest
  // cycle, so that select is held fully decoded, one register a bit, and is zero unless this bank
  // reads for the port. The held word's select is decoded in two parts and zero likewise.
  always_ff @(posedge clk) begin
    select_bit_q <= look_bit;
    read_word_q <= {read_word_q[0], addr};
    for (int port = 0; port < 2; port++) begin
      read_select_q[port] <= (here_q[port] && from_read_q[0][port]) ? 128'(1) << select_bit_q[port] : '0;
      held_low_q[port] <= 16'(1) << select_bit_q[port][3:0];
      held_high_q[port] <= (here_q[port] && !from_read_q[0][port]) ? 8'(1) << select_bit_q[port][6:4] : '0;
    end
  end

  // a word read before a write of the same address but loaded after it is stale, so writes refresh
  // the held words at the write edge, and the two loads after the write take the written word instead
  assign load_patch = written_q != 2'b00 && written_addr_q == read_word_q[1];

  // held words, one per port, with their own copy of the addresses for the refresh
  for (genvar port = 0; port < 2; port++) begin : g_held
    logic [7:0]   held_group;
    logic         read_bit;
    logic         held_bit;
    logic         held_load;
    logic         held_clk;
    logic [127:0] word_q;

    for (genvar group = 0; group < 8; group++) begin : g_group
      assign held_group[group] = (word_q[16 * group +: 16] & held_low_q[port]) != '0;
    end

    assign read_bit = (rdata & read_select_q[port]) != '0;
    assign held_bit = (held_group & held_high_q[port]) != '0;
    assign bit_out[port] = read_bit || held_bit;
    assign held_load = from_read_q[1][port];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_refresh_q[port] <= 1'b0;
      end else begin
        held_refresh_q[port] <= start_write && held_valid[port] && held_addr[port] == rmw_addr_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || bist_run_q) begin
        held_valid[port] <= 1'b0;
      end else if (look_read[port]) begin
        held_valid[port] <= 1'b1;
        held_addr[port] <= addr;
      end
    end

    msc_clock_gate u_held_gate (
      .clk    (clk),
      .en     (held_load || held_refresh_q[port]),
      .test_en(test_en),
      .gclk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      word_q <= (held_load && !load_patch) ? rdata : wdata_q;
    end
  end

endmodule
