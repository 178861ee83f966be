module msc_predictor_bank
  import msc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             clear_active,
  input  logic [7:0]       clear_addr,

  input  logic             read_issue,
  input  logic [7:0]       read_word,
  input  logic [1:0]       from_read,
  input  logic [1:0][6:0]  select_bit,
  output logic [1:0]       bit_out,
  output logic [1:0][7:0]  held_addr,
  output logic [1:0]       held_valid,

  input  logic             update_push,
  input  logic [7:0]       update_word,
  input  logic [6:0]       update_bit,
  input  logic             update_value,
  output logic             update_full,
  output logic             claim,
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
    RMW_WAIT1,
    RMW_WAIT2,
    RMW_CAPTURE,
    RMW_WRITE
  } rmw_state_t;

  logic              ce_q;
  logic              we_q;
  logic [7:0]        addr_q;
  logic [127:0]      wdata_q;
  logic [127:0]      rdata;
  logic              wdata_clk;
  logic              wdata_load;

  logic [15:0]       queue_q [QUEUE_DEPTH];
  logic [1:0]        queue_write_q;
  logic [1:0]        queue_read_q;
  logic [2:0]        queue_count_q;
  logic [7:0]        head_word;
  logic [6:0]        head_bit;
  logic              head_value;

  rmw_state_t        rmw_state_q;
  logic [7:0]        rmw_addr_q;
  logic [6:0]        rmw_bit_q;
  logic              rmw_value_q;
  logic              bank_free;
  logic              rmw_wants;
  logic              start_read;
  logic              start_write;
  logic              changed;
  logic [127:0]      patched_word;

  logic [7:0]        written_addr_q;
  logic [1:0]        written_q;

  logic [2:0][1:0]   from_read_q;
  logic [1:0][1:0][6:0] select_bit_q;
  logic [1:0][15:0]  select_low_q;
  logic [1:0][7:0]   select_high_q;
  logic [2:0][7:0]   read_word_q;
  logic              load_patch;

  logic [127:0]      held_q [2];
  logic [1:0]        held_clk;
  logic [1:0]        held_load;
  logic [1:0]        held_refresh_q;

  // update queue
  assign update_full = queue_count_q == 3'(QUEUE_DEPTH);
  assign {head_word, head_bit, head_value} = queue_q[queue_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (update_push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (start_read) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 3'(update_push) - 3'(start_read);
    end
  end

  always_ff @(posedge clk) begin
    if (update_push) begin
      queue_q[queue_write_q] <= {update_word, update_bit, update_value};
    end
  end

  // read-modify-write claims the cycle after one with no lookup read, and lookups that need a read
  // of this bank wait that cycle, and the claim is a register so that no arbitration path reaches it
  assign bank_free = claim && !clear_active && !bist_run;
  assign start_read = rmw_state_q == RMW_IDLE && queue_count_q != '0 && bank_free;
  assign start_write = rmw_state_q == RMW_WRITE && bank_free;
  assign rmw_wants = (rmw_state_q == RMW_IDLE && queue_count_q != '0) || rmw_state_q == RMW_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim <= 1'b0;
    end else begin
      claim <= rmw_wants && !start_read && !start_write && !read_issue;
    end
  end
  assign changed = rdata[rmw_bit_q] != rmw_value_q;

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
          if (start_read) begin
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
          rmw_state_q <= changed ? RMW_WRITE : RMW_IDLE;
        end
        RMW_WRITE: begin
          if (start_write) begin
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
    if (start_read) begin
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

  assign busy = rmw_state_q != RMW_IDLE || queue_count_q != '0;

  // macro access registers, straight into the collar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
    end else if (clear_active) begin
      ce_q <= 1'b1;
      we_q <= 1'b1;
      addr_q <= clear_addr;
    end else if (start_read) begin
      ce_q <= 1'b1;
      we_q <= 1'b0;
      addr_q <= head_word;
    end else if (start_write) begin
      ce_q <= 1'b1;
      we_q <= 1'b1;
      addr_q <= rmw_addr_q;
    end else if (read_issue) begin
      ce_q <= 1'b1;
      we_q <= 1'b0;
      addr_q <= read_word;
    end else begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end
  end

  // the captured word is loaded even when the bit is unchanged, since a capture never falls within
  // two edges of a write
  assign wdata_load = clear_active || rmw_state_q == RMW_CAPTURE;

  msc_clock_gate u_wdata_gate (
    .clk    (clk),
    .en     (wdata_load),
    .test_en(test_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= clear_active ? '0 : patched_word;
  end

  msc_sram_256x128 u_sram (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (ce_q),
    .we             (we_q),
    .addr           (addr_q),
    .wdata          (wdata_q),
    .rdata          (rdata),
    .bist_run       (bist_run),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // lookup read pipeline, the word is in rdata two edges after the access register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_read_q <= '0;
    end else begin
      from_read_q <= {from_read_q[1:0], from_read & {2{read_issue}}};
    end
  end

  // the last stage holds the bit index decoded, so the 128-to-1 select is two short AND-OR levels
  always_ff @(posedge clk) begin
    select_bit_q <= {select_bit_q[0], select_bit};
    read_word_q <= {read_word_q[1:0], read_word};
    for (int port = 0; port < 2; port++) begin
      select_low_q[port] <= 16'(1) << select_bit_q[1][port][3:0];
      select_high_q[port] <= 8'(1) << select_bit_q[1][port][6:4];
    end
  end

  // a word read before a write of the same address but loaded after it is stale, so writes refresh
  // the held words one edge late, which covers a load at the write edge, and the two loads after
  // the write take the written word instead
  assign load_patch = written_q != 2'b00 && written_addr_q == read_word_q[2];

  // held words, one per port
  for (genvar port = 0; port < 2; port++) begin : g_held
    logic [7:0] read_group;
    logic [7:0] held_group;
    logic       read_bit;
    logic       held_bit;

    for (genvar group = 0; group < 8; group++) begin : g_group
      assign read_group[group] = (rdata[16 * group +: 16] & select_low_q[port]) != '0;
      assign held_group[group] = (held_q[port][16 * group +: 16] & select_low_q[port]) != '0;
    end

    assign read_bit = (read_group & select_high_q[port]) != '0;
    assign held_bit = (held_group & select_high_q[port]) != '0;
    assign bit_out[port] = from_read_q[2][port] ? read_bit : held_bit;
    assign held_load[port] = from_read_q[2][port];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_refresh_q[port] <= 1'b0;
      end else begin
        held_refresh_q[port] <= start_write && held_valid[port] && held_addr[port] == rmw_addr_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear_active || bist_run) begin
        held_valid[port] <= 1'b0;
      end else if (read_issue && from_read[port]) begin
        held_valid[port] <= 1'b1;
        held_addr[port] <= read_word;
      end
    end

    msc_clock_gate u_held_gate (
      .clk    (clk),
      .en     (held_load[port] || held_refresh_q[port]),
      .test_en(test_en),
      .gclk   (held_clk[port])
    );

    logic [127:0] word_q;

    always_ff @(posedge held_clk[port]) begin
      word_q <= (held_load[port] && !load_patch) ? rdata : wdata_q;
    end

    assign held_q[port] = word_q;
  end

endmodule
