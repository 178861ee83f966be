module msc_cfg
  import msc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [2:0]           req_opcode,
  input  logic [ID_BITS-1:0]   req_id,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [ALL_MACROS-1:0] req_data,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [2:0]           rsp_opcode,
  output logic [ID_BITS-1:0]   rsp_id,
  output logic [ADDR_BITS-1:0] rsp_addr,
  output logic [127:0]         rsp_data,

  input  logic                 clear_done,
  output logic                 ports_open,
  output logic [4:0]           instance_number,
  output logic                 sweep_start,
  output logic [23:0]          sweep_count,
  input  logic [3:0]           sweep_done,

  input  logic [3:0]           stray_beat,
  input  logic [1:0]           lookup_answered,
  input  logic [3:0]           dram_read,
  input  logic [3:0][1:0]      first_reads,

  output logic                 bist_start,
  output logic                 bist_start_taken,
  output logic [ALL_MACROS-1:0] bist_mask,
  input  logic                 bist_draining,
  input  logic                 bist_running,
  input  logic                 bist_started,
  input  logic [ALL_MACROS-1:0] bist_done_bits,
  input  logic [ALL_MACROS-1:0] bist_fail_bits
);

  logic                 take;
  logic                 request_valid_q;
  logic [2:0]           request_opcode_q;
  logic [ID_BITS-1:0]   request_id_q;
  logic [ADDR_BITS-1:0] request_addr_q;
  logic [ALL_MACROS-1:0] request_data_q;
  logic                 accept;
  logic                 is_write;
  logic [11:0]          register_address;
  logic                 bist_busy;
  logic                 sweep_value_ok;
  logic                 sweep_ok;
  logic                 bist_ok;
  logic                 defer;
  logic [2:0]           answer;
  logic [127:0]         read_value;

  logic                 normal_valid_q;
  logic [2:0]           normal_opcode_q;
  logic [ID_BITS-1:0]   normal_id_q;
  logic [ADDR_BITS-1:0] normal_addr_q;
  logic [127:0]         normal_data_q;

  logic                 defer_wait_q;
  logic                 defer_ready_q;
  logic [ID_BITS-1:0]   defer_id_q;
  logic [ADDR_BITS-1:0] defer_addr_q;

  logic                 sweep_running_q;
  logic [3:0]           holdoff_q;

  logic [3:0]           stray_q;
  logic [1:0]           answered_q;
  logic [3:0]           read_pin_q;
  logic [3:0]           read_q;
  logic [3:0][1:0]      first_q;
  logic [3:0][7:0]      stray_count_q;
  logic [31:0]          lookups_q;
  logic [31:0]          second_q;
  logic [1:0]           answered_now_q;
  logic signed [4:0]    delta_q;
  logic [3:0][1:0]      second_carry_q;

  // request register, then decode into the answer register
  assign take = req_valid && req_ready;
  assign req_ready = !request_valid_q && !normal_valid_q;
  assign accept = request_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_opcode_q <= req_opcode;
      request_id_q <= req_id;
      request_addr_q <= req_addr;
      request_data_q <= req_data;
    end
  end

  assign is_write = request_opcode_q == OP_CFG_WR;
  assign register_address = request_addr_q[11:0];
  assign bist_busy = bist_draining || bist_running;

  // sweep length must be 1 to 2^23, and bits above 23 are ignored
  assign sweep_value_ok = request_data_q[23:0] != '0 && request_data_q[23:0] <= 24'h80_0000;
  assign sweep_ok = sweep_value_ok && !sweep_running_q && !bist_busy;
  assign bist_ok = !bist_busy && !defer_wait_q && !defer_ready_q && !sweep_running_q;
  assign defer = accept && is_write && register_address == CFG_BIST_START && bist_ok && request_data_q[ALL_MACROS-1:0] != '0;

  always_comb begin
    read_value = '0;
    answer = RSP_ERROR;
    if (is_write) begin
      case (register_address)
        CFG_INSTANCE: begin
          answer = RSP_DONE;
        end
        CFG_SWEEP: begin
          answer = sweep_ok ? RSP_DONE : RSP_ERROR;
        end
        CFG_BIST_START: begin
          answer = bist_ok ? RSP_DONE : RSP_ERROR;
        end
        default: begin
          answer = RSP_ERROR;
        end
      endcase
    end else begin
      answer = RSP_DONE;
      case (register_address)
        CFG_ID: begin
          read_value[39:0] = {8'(W), ID_VALUE};
        end
        CFG_STATUS: begin
          read_value[4:0] = {bist_draining, bist_running, ports_open, sweep_running_q, clear_done};
        end
        CFG_INSTANCE: begin
          read_value[4:0] = instance_number;
        end
        CFG_BIST_DONE: begin
          read_value[ALL_MACROS-1:0] = bist_done_bits;
        end
        CFG_BIST_FAIL: begin
          read_value[ALL_MACROS-1:0] = bist_fail_bits;
        end
        CFG_ERRORS: begin
          read_value[31:0] = stray_count_q;
        end
        CFG_LOOKUPS: begin
          read_value[31:0] = lookups_q;
        end
        CFG_SECOND_PROBES: begin
          read_value[31:0] = second_q;
        end
        default: begin
          answer = RSP_ERROR;
        end
      endcase
    end
  end

  // answer register, and the held answer of a start that waits for the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid_q <= 1'b0;
      defer_wait_q <= 1'b0;
      defer_ready_q <= 1'b0;
    end else begin
      if (accept && !defer) begin
        normal_valid_q <= 1'b1;
      end else if (rsp_ready && !defer_ready_q) begin
        normal_valid_q <= 1'b0;
      end
      if (defer) begin
        defer_wait_q <= 1'b1;
      end else if (bist_started) begin
        defer_wait_q <= 1'b0;
      end
      if (defer_wait_q && bist_started) begin
        defer_ready_q <= 1'b1;
      end else if (rsp_ready) begin
        defer_ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !defer) begin
      normal_opcode_q <= answer;
      normal_id_q <= request_id_q;
      normal_addr_q <= request_addr_q;
      normal_data_q <= (is_write || answer == RSP_ERROR) ? '0 : read_value;
    end
    if (defer) begin
      defer_id_q <= request_id_q;
      defer_addr_q <= request_addr_q;
    end
  end

  assign rsp_valid = normal_valid_q || defer_ready_q;
  assign rsp_opcode = defer_ready_q ? RSP_DONE : normal_opcode_q;
  assign rsp_id = defer_ready_q ? defer_id_q : normal_id_q;
  assign rsp_addr = defer_ready_q ? defer_addr_q : normal_addr_q;
  assign rsp_data = defer_ready_q ? '0 : normal_data_q;

  // instance, sweep and start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instance_number <= '0;
      sweep_start <= 1'b0;
      sweep_count <= '0;
      sweep_running_q <= 1'b0;
      holdoff_q <= '0;
      ports_open <= 1'b0;
      bist_start <= 1'b0;
      bist_start_taken <= 1'b0;
      bist_mask <= '0;
    end else begin
      sweep_start <= 1'b0;
      bist_start <= defer;
      bist_start_taken <= accept && is_write && register_address == CFG_BIST_START;
      if (accept && is_write && register_address == CFG_INSTANCE) begin
        instance_number <= request_data_q[4:0];
      end
      if (defer) begin
        bist_mask <= request_data_q[ALL_MACROS-1:0];
      end
      // the slices show sweep done late, so it is ignored for a few cycles after the start
      if (accept && is_write && register_address == CFG_SWEEP && sweep_ok) begin
        sweep_start <= 1'b1;
        sweep_count <= request_data_q[23:0];
        sweep_running_q <= 1'b1;
        holdoff_q <= 4'd8;
        ports_open <= 1'b0;
      end else if (sweep_running_q) begin
        if (holdoff_q != '0) begin
          holdoff_q <= holdoff_q - 1'b1;
        end else if (sweep_done == 4'b1111) begin
          sweep_running_q <= 1'b0;
          ports_open <= 1'b1;
        end
      end
    end
  end

  // counters
  // The first stage samples events that are low in reset, so it has no reset of its own and the
  // reset net need not reach the DRAM pins. DRAM reads take a second stage on their way from the
  // south edge.
  always_ff @(posedge clk) begin
    stray_q <= stray_beat;
    answered_q <= lookup_answered;
    read_pin_q <= dram_read;
    read_q <= read_pin_q;
    first_q <= first_reads;
  end

  // increments summed a cycle ahead of the wide counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered_now_q <= '0;
      delta_q <= '0;
    end else begin
      answered_now_q <= 2'(answered_q[0]) + 2'(answered_q[1]);
      delta_q <= 5'(read_q[0]) + 5'(read_q[1]) + 5'(read_q[2]) + 5'(read_q[3])
               - 5'(first_q[0]) - 5'(first_q[1]) - 5'(first_q[2]) - 5'(first_q[3]);
    end
  end

  // Second probes are the reads beyond what the requests sent account for, exact when the slices
  // are idle. The count changes by a signed step, so it is kept in bytes, each taking the carry or
  // borrow of the byte below a cycle later, to keep every adder short.
  for (genvar part = 0; part < 4; part++) begin : g_second
    logic [9:0] step;
    logic [9:0] sum;

    if (part == 0) begin : g_low
      assign step = {{5{delta_q[4]}}, delta_q};
    end else begin : g_high
      assign step = {{8{second_carry_q[part - 1][1]}}, second_carry_q[part - 1]};
    end

    assign sum = {2'b00, second_q[8 * part +: 8]} + step;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_q[8 * part +: 8] <= '0;
        second_carry_q[part] <= '0;
      end else begin
        second_q[8 * part +: 8] <= sum[7:0];
        second_carry_q[part] <= sum[9:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_count_q <= '0;
      lookups_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (stray_q[slice] && stray_count_q[slice] != 8'hff) begin
          stray_count_q[slice] <= stray_count_q[slice] + 1'b1;
        end
      end
      lookups_q <= lookups_q + 32'(answered_now_q);
    end
  end

endmodule
