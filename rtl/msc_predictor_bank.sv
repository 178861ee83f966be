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
  logic              start_read;
  logic              start_write;
  logic              changed;
  logic [127:0]      patched_word;

  logic [7:0]        written_addr_q;
  logic [1:0]        written_q;

  logic [2:0][1:0]   from_read_q;
  logic [2:0][1:0][6:0] select_bit_q;
  logic [2:0][7:0]   read_word_q;
  logic              load_patch;

  logic [127:0]      held_q [2];
  logic [1:0]        held_clk;
  logic [1:0]        held_load;
  logic [1:0]        held_refresh;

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

  // read-modify-write in cycles that no lookup reads
  assign bank_free = !read_issue && !clear_active && !bist_run;
  assign start_read = rmw_state_q == RMW_IDLE && queue_count_q != '0 && bank_free;
  assign start_write = rmw_state_q == RMW_WRITE && bank_free;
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
    end else if (read_issue) begin
      ce_q <= 1'b1;
      we_q <= 1'b0;
      addr_q <= read_word;
    end else if (start_read) begin
      ce_q <= 1'b1;
      we_q <= 1'b0;
      addr_q <= head_word;
    end else if (start_write) begin
      ce_q <= 1'b1;
      we_q <= 1'b1;
      addr_q <= rmw_addr_q;
    end else begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end
  end

  assign wdata_load = clear_active || (rmw_state_q == RMW_CAPTURE && changed);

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

  always_ff @(posedge clk) begin
    select_bit_q <= {select_bit_q[1:0], select_bit};
    read_word_q <= {read_word_q[1:0], read_word};
  end

  // a write issued after a lookup read but before its load makes the loaded word stale
  assign load_patch = (start_write && rmw_addr_q == read_word_q[2])
                   || (written_q[0] && written_addr_q == read_word_q[2])
                   || (written_q[1] && written_addr_q == read_word_q[2]);

  // held words, one per port
  for (genvar port = 0; port < 2; port++) begin : g_held
    assign bit_out[port] = from_read_q[2][port] ? rdata[select_bit_q[2][port]] : held_q[port][select_bit_q[2][port]];
    assign held_load[port] = from_read_q[2][port];
    assign held_refresh[port] = start_write && held_valid[port] && held_addr[port] == rmw_addr_q;

    always_ff @(posedge clk) begin
      if (!rst_n || bist_run) begin
        held_valid[port] <= 1'b0;
      end else if (read_issue && from_read[port]) begin
        held_valid[port] <= 1'b1;
        held_addr[port] <= read_word;
      end
    end

    msc_clock_gate u_held_gate (
      .clk    (clk),
      .en     (held_load[port] || held_refresh[port]),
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
