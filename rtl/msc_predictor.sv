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
  logic [1:0][2:0][1:0]  port_bank_q;

  logic [3:0]            update_q;
  logic [3:0][HASH_BITS-1:0] update_hash_q;
  logic [3:0]            update_index_q;
  logic [3:0][3:0]       update_request;
  logic [3:0][3:0]       update_grant;
  logic [3:0]            update_full;
  logic [3:0]            update_push;
  logic [3:0][HASH_BITS-1:0] update_pick;
  logic [3:0]            update_pick_index;
  logic [3:0]            update_taken;
  logic [3:0]            bank_busy;
  logic [3:0]            bank_claim;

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
    end

    // two different words in one bank: the port not favoured waits a cycle
    assign conflict[bank] = need_read[bank][0] && need_read[bank][1] && !same_word;
    assign win[bank][0] = request[bank][0] && !(need_read[bank][0] && bank_claim[bank]) && !(conflict[bank] && favour_q[bank]);
    assign win[bank][1] = request[bank][1] && !(need_read[bank][1] && bank_claim[bank]) && !(conflict[bank] && !favour_q[bank]);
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
  end

  for (genvar port = 0; port < 2; port++) begin : g_grant
    assign lookup_grant[port] = win[port_bank[port]][port];

    always_ff @(posedge clk) begin
      port_bank_q[port] <= {port_bank_q[port][1:0], port_bank[port]};
    end

    assign lookup_pred[port] = bank_bit[port_bank_q[port][2]][port];
  end

  // updates from the slices, one register each, overwritten by a newer one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= '0;
    end else begin
      update_q <= pupd_valid | (update_q & ~update_taken);
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_update_in
    always_ff @(posedge clk) begin
      if (pupd_valid[slice]) begin
        update_hash_q[slice] <= pupd_hash[slice];
        update_index_q[slice] <= pupd_index[slice];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_update_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign update_request[bank][slice] = update_q[slice] && update_hash_q[slice][1:0] == 2'(bank);
    end

    msc_top_arbiter #(
      .N(4)
    ) u_update_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(update_request[bank]),
      .advance(update_push[bank]),
      .grant  (update_grant[bank])
    );

    assign update_push[bank] = update_request[bank] != 4'b0000 && !update_full[bank];

    always_comb begin
      update_pick[bank] = '0;
      update_pick_index[bank] = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        if (update_grant[bank][slice]) begin
          update_pick[bank] = update_hash_q[slice];
          update_pick_index[bank] = update_index_q[slice];
        end
      end
    end
  end

  always_comb begin
    update_taken = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (update_push[bank]) begin
        update_taken = update_taken | update_grant[bank];
      end
    end
  end

  // banks
  msc_predictor_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .clear_active   (clear_active),
    .clear_addr     (clear_count_q[7:0]),
    .read_issue     (read_issue[0]),
    .read_word      (read_word[0]),
    .from_read      (from_read[0]),
    .select_bit     (port_bit),
    .bit_out        (bank_bit[0]),
    .held_addr      (held_addr[0]),
    .held_valid     (held_valid[0]),
    .update_push    (update_push[0]),
    .update_word    (update_pick[0][16:9]),
    .update_bit     (update_pick[0][8:2]),
    .update_value   (update_pick_index[0]),
    .update_full    (update_full[0]),
    .claim          (bank_claim[0]),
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
    .clear_active   (clear_active),
    .clear_addr     (clear_count_q[7:0]),
    .read_issue     (read_issue[1]),
    .read_word      (read_word[1]),
    .from_read      (from_read[1]),
    .select_bit     (port_bit),
    .bit_out        (bank_bit[1]),
    .held_addr      (held_addr[1]),
    .held_valid     (held_valid[1]),
    .update_push    (update_push[1]),
    .update_word    (update_pick[1][16:9]),
    .update_bit     (update_pick[1][8:2]),
    .update_value   (update_pick_index[1]),
    .update_full    (update_full[1]),
    .claim          (bank_claim[1]),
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
    .clear_active   (clear_active),
    .clear_addr     (clear_count_q[7:0]),
    .read_issue     (read_issue[2]),
    .read_word      (read_word[2]),
    .from_read      (from_read[2]),
    .select_bit     (port_bit),
    .bit_out        (bank_bit[2]),
    .held_addr      (held_addr[2]),
    .held_valid     (held_valid[2]),
    .update_push    (update_push[2]),
    .update_word    (update_pick[2][16:9]),
    .update_bit     (update_pick[2][8:2]),
    .update_value   (update_pick_index[2]),
    .update_full    (update_full[2]),
    .claim          (bank_claim[2]),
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
    .clear_active   (clear_active),
    .clear_addr     (clear_count_q[7:0]),
    .read_issue     (read_issue[3]),
    .read_word      (read_word[3]),
    .from_read      (from_read[3]),
    .select_bit     (port_bit),
    .bit_out        (bank_bit[3]),
    .held_addr      (held_addr[3]),
    .held_valid     (held_valid[3]),
    .update_push    (update_push[3]),
    .update_word    (update_pick[3][16:9]),
    .update_bit     (update_pick[3][8:2]),
    .update_value   (update_pick_index[3]),
    .update_full    (update_full[3]),
    .claim          (bank_claim[3]),
    .busy           (bank_busy[3]),
    .bist_run       (bist_run[3]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3])
  );

  assign busy = update_q != '0 || bank_busy != '0;

endmodule
