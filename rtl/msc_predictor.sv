module msc_predictor
  import msc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,
  output logic                      clear_done,

  input  logic [1:0]                lookup_valid,
  input  logic [1:0][HASH_BITS-1:0] lookup_hash,
  output logic [1:0]                lookup_grant,
  output logic [1:0]                lookup_pred,

  input  logic [3:0]                pupd_valid,
  input  logic [3:0][HASH_BITS-1:0] pupd_hash,
  input  logic [3:0]                pupd_index,

  input  logic [3:0]                bist_run,
  input  logic                      bist_elem_valid,
  input  logic [2:0]                bist_elem,
  output logic [3:0]                bist_done,
  output logic [3:0]                bist_fail,

  output logic                      busy
);

  logic [8:0]            clear_count_q;
  logic                  clear_active;

  logic [1:0][1:0]       port_bank;
  logic [1:0][7:0]       port_word;
  logic [1:0][6:0]       port_bit;
  logic                  same_word;

  logic [3:0]            bank_ready;
  logic [3:0][1:0]       request;
  logic [3:0][1:0]       held_hit;
  logic [3:0][1:0]       need_read;
  logic [3:0]            conflict;
  logic [3:0]            favour_q;
  logic [3:0][1:0]       win;
  logic [3:0]            read_issue;
  logic [3:0][7:0]       read_word;
  logic [3:0][1:0]       from_read;
  logic [3:0][1:0]       bank_bit;
  logic [3:0][1:0][7:0]  held_addr;
  logic [3:0][1:0]       held_valid;

  logic [3:0]            ce_q;
  logic [3:0]            we_q;
  logic [3:0][7:0]       addr_q;
  logic [3:0][1:0]       look_here_q;
  logic [3:0][1:0]       look_read_q;
  logic [1:0][6:0]       look_bit_q;
  logic [3:0]            claim_q;
  logic [3:0]            rmw_request;
  logic [3:0]            rmw_write;
  logic [3:0][7:0]       rmw_addr;
  logic [3:0]            bank_busy;

  logic [1:0][3:0]       update_q;
  logic [1:0][3:0][HASH_BITS-2:0] update_hash_q;
  logic [1:0][3:0]       update_index_q;
  logic [3:0][3:0]       bank_update;
  logic [3:0][3:0][7:0]  bank_update_word;
  logic [3:0][3:0][6:0]  bank_update_bit;
  logic [3:0][3:0]       bank_update_value;

  // clear every word after reset
  assign clear_active = !clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count_q <= '0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_count_q <= clear_count_q + 1'b1;
      clear_done <= clear_count_q == 9'd255;
    end
  end

  // hash fields
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_bank[port] = lookup_hash[port][1:0];
    assign port_bit[port] = lookup_hash[port][8:2];
    assign port_word[port] = lookup_hash[port][16:9];
  end

  assign same_word = port_word[0] == port_word[1];

  // bank arbitration and held-word check
  for (genvar bank = 0; bank < 4; bank++) begin : g_arbitrate
    assign bank_ready[bank] = clear_done && !bist_run[bank];

    for (genvar port = 0; port < 2; port++) begin : g_request
      assign request[bank][port] = lookup_valid[port] && port_bank[port] == 2'(bank) && bank_ready[bank];
      assign held_hit[bank][port] = held_valid[bank][port] && held_addr[bank][port] == port_word[port];
      assign need_read[bank][port] = request[bank][port] && !held_hit[bank][port];

      always_ff @(posedge clk) begin
        if (!rst_n || clear_active || bist_run[bank]) begin
          held_valid[bank][port] <= 1'b0;
        end else if (read_issue[bank] && from_read[bank][port]) begin
          held_valid[bank][port] <= 1'b1;
          held_addr[bank][port] <= read_word[bank];
        end
      end
    end

    // two different words in one bank: the port not favoured waits a cycle
    assign conflict[bank] = need_read[bank][0] && need_read[bank][1] && !same_word;
    assign win[bank][0] = request[bank][0] && !(need_read[bank][0] && claim_q[bank]) && !(conflict[bank] && favour_q[bank]);
    assign win[bank][1] = request[bank][1] && !(need_read[bank][1] && claim_q[bank]) && !(conflict[bank] && !favour_q[bank]);
    assign from_read[bank] = need_read[bank] & win[bank];
    assign read_issue[bank] = from_read[bank] != 2'b00;
    assign read_word[bank] = from_read[bank][0] ? port_word[0] : port_word[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        favour_q[bank] <= 1'b0;
      end else if (conflict[bank]) begin
        favour_q[bank] <= !favour_q[bank];
      end
    end

    // A bank's read-modify-write asks for a cycle and gets the cycle after one with no lookup
    // read. Lookups that need a read of the bank wait in that cycle. Claims are never back to
    // back, because the bank drops its request only after it has seen the claim.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        claim_q[bank] <= 1'b0;
      end else begin
        claim_q[bank] <= rmw_request[bank] && !claim_q[bank] && !read_issue[bank] && bank_ready[bank];
      end
    end

    // macro access registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q[bank] <= 1'b0;
        we_q[bank] <= 1'b0;
        addr_q[bank] <= '0;
      end else if (clear_active) begin
        ce_q[bank] <= 1'b1;
        we_q[bank] <= 1'b1;
        addr_q[bank] <= clear_count_q[7:0];
      end else if (claim_q[bank]) begin
        ce_q[bank] <= 1'b1;
        we_q[bank] <= rmw_write[bank];
        addr_q[bank] <= rmw_addr[bank];
      end else if (read_issue[bank]) begin
        ce_q[bank] <= 1'b1;
        we_q[bank] <= 1'b0;
        addr_q[bank] <= read_word[bank];
      end else begin
        ce_q[bank] <= 1'b0;
        we_q[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        look_here_q[bank] <= '0;
        look_read_q[bank] <= '0;
      end else begin
        look_here_q[bank] <= win[bank];
        look_read_q[bank] <= from_read[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    look_bit_q <= port_bit;
  end

  // each bank drives its bit only for the lookups it served, so the bits of the four banks are ored
  for (genvar port = 0; port < 2; port++) begin : g_grant
    assign lookup_grant[port] = win[port_bank[port]][port];
    assign lookup_pred[port] = bank_bit[0][port] || bank_bit[1][port] || bank_bit[2][port] || bank_bit[3][port];
  end

  // updates from the slices
  // Each end of the strip registers the updates for its two banks on the way from the slices,
  // because a slice can be the width of the die away from a bank.
  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          update_q[side][slice] <= 1'b0;
        end else begin
          update_q[side][slice] <= pupd_valid[slice] && pupd_hash[slice][1] == 1'(side);
        end
      end

      always_ff @(posedge clk) begin
        if (pupd_valid[slice] && pupd_hash[slice][1] == 1'(side)) begin
          update_hash_q[side][slice] <= {pupd_hash[slice][16:2], pupd_hash[slice][0]};
          update_index_q[side][slice] <= pupd_index[slice];
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_update_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign bank_update[bank][slice] = update_q[bank / 2][slice] && update_hash_q[bank / 2][slice][0] == 1'(bank % 2);
      assign bank_update_word[bank][slice] = update_hash_q[bank / 2][slice][15:8];
      assign bank_update_bit[bank][slice] = update_hash_q[bank / 2][slice][7:1];
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_value
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign bank_update_value[bank][slice] = update_index_q[bank / 2][slice];
    end
  end

  msc_predictor_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .ce             (ce_q[0]),
    .we             (we_q[0]),
    .addr           (addr_q[0]),
    .look_here      (look_here_q[0]),
    .look_read      (look_read_q[0]),
    .look_bit       (look_bit_q),
    .bit_out        (bank_bit[0]),
    .update_valid   (bank_update[0]),
    .update_word    (bank_update_word[0]),
    .update_bit     (bank_update_bit[0]),
    .update_value   (bank_update_value[0]),
    .rmw_request    (rmw_request[0]),
    .rmw_write      (rmw_write[0]),
    .rmw_addr       (rmw_addr[0]),
    .claim          (claim_q[0]),
    .busy           (bank_busy[0]),
    .bist_run       (bist_run[0]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0])
  );

  msc_predictor_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .ce             (ce_q[1]),
    .we             (we_q[1]),
    .addr           (addr_q[1]),
    .look_here      (look_here_q[1]),
    .look_read      (look_read_q[1]),
    .look_bit       (look_bit_q),
    .bit_out        (bank_bit[1]),
    .update_valid   (bank_update[1]),
    .update_word    (bank_update_word[1]),
    .update_bit     (bank_update_bit[1]),
    .update_value   (bank_update_value[1]),
    .rmw_request    (rmw_request[1]),
    .rmw_write      (rmw_write[1]),
    .rmw_addr       (rmw_addr[1]),
    .claim          (claim_q[1]),
    .busy           (bank_busy[1]),
    .bist_run       (bist_run[1]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1])
  );

  msc_predictor_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .ce             (ce_q[2]),
    .we             (we_q[2]),
    .addr           (addr_q[2]),
    .look_here      (look_here_q[2]),
    .look_read      (look_read_q[2]),
    .look_bit       (look_bit_q),
    .bit_out        (bank_bit[2]),
    .update_valid   (bank_update[2]),
    .update_word    (bank_update_word[2]),
    .update_bit     (bank_update_bit[2]),
    .update_value   (bank_update_value[2]),
    .rmw_request    (rmw_request[2]),
    .rmw_write      (rmw_write[2]),
    .rmw_addr       (rmw_addr[2]),
    .claim          (claim_q[2]),
    .busy           (bank_busy[2]),
    .bist_run       (bist_run[2]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2])
  );

  msc_predictor_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .ce             (ce_q[3]),
    .we             (we_q[3]),
    .addr           (addr_q[3]),
    .look_here      (look_here_q[3]),
    .look_read      (look_read_q[3]),
    .look_bit       (look_bit_q),
    .bit_out        (bank_bit[3]),
    .update_valid   (bank_update[3]),
    .update_word    (bank_update_word[3]),
    .update_bit     (bank_update_bit[3]),
    .update_value   (bank_update_value[3]),
    .rmw_request    (rmw_request[3]),
    .rmw_write      (rmw_write[3]),
    .rmw_addr       (rmw_addr[3]),
    .claim          (claim_q[3]),
    .busy           (bank_busy[3]),
    .bist_run       (bist_run[3]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3])
  );

  assign busy = update_q != '0 || bank_busy != '0;

endmodule
