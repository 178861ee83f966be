module msc_compressor
  import msc_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [511:0]    in_data,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic            out_fits,
  output logic [3:0]      out_enc,
  output logic [6:0]      out_size,
  output logic [255:0]    out_payload,
  output logic [511:0]    out_data,
  output logic [SIDE-1:0] out_side
);

  localparam int LATENCY    = 3;
  localparam int CHUNKS     = 64 / W;
  localparam int CHUNK_BITS = 8 * W;
  localparam int E8         = W / 8;
  localparam int E4         = W / 4;
  localparam int CW         = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;
  localparam int FPC_BITS   = 208;

  // chunk sequence: a line is read W bytes a cycle, in_ready on the last chunk
  // Each 32-bit group of the chunk select has its own copy of the count, because one register
  // would reach the whole chunk only through a buffer tree that the first stage cannot afford.
  localparam int GROUPS = CHUNK_BITS / 32;

  logic [CW-1:0]             chunk;
  logic [GROUPS-1:0][CW-1:0] chunk_copy;
  logic                      chunk_first;
  logic                      chunk_last;

  if (CHUNKS == 1) begin : g_single
    assign chunk      = '0;
    assign chunk_copy = '0;
  end else begin : g_multi
    logic [CW-1:0]             chunk_q;
    logic [GROUPS-1:0][CW-1:0] copy_q;

    always_ff @(posedge clk) begin
      if (!rst_n || !in_valid || chunk_last) begin
        chunk_q <= '0;
        copy_q  <= '0;
      end else begin
        chunk_q <= chunk_q + 1'b1;
        for (int g = 0; g < GROUPS; g++) begin
          copy_q[g] <= chunk_q + 1'b1;
        end
      end
    end

    assign chunk      = chunk_q;
    assign chunk_copy = copy_q;
  end

  assign chunk_first = (chunk == '0);
  assign chunk_last  = (chunk == CW'(CHUNKS - 1));
  assign in_ready    = chunk_last;

  // stage a: element flags, bases, fpc prefixes and offsets
  logic [CHUNK_BITS-1:0] a_chunk;
  logic [E8-1:0][63:0]   a_e8;
  logic [E4-1:0][31:0]   a_e4;
  logic [E8-1:0]         a_imm81;
  logic [E8-1:0]         a_imm82;
  logic [E4-1:0]         a_imm41;
  logic [E8-1:0]         a_same;
  logic [63:0]           a_reference;
  logic                  own81_found;
  logic                  own82_found;
  logic                  own41_found;
  logic [63:0]           own81_base;
  logic [63:0]           own82_base;
  logic [31:0]           own41_base;
  logic [E4-1:0][2:0]    a_prefix;
  logic [E4-1:0][3:0]    a_nibbles;
  logic [7:0]            a_carry;
  logic [E4-1:0][5:0]    a_offset;
  logic [7:0]            a_total;

  logic                  a_valid_q;
  logic                  a_last_q;
  logic [CW-1:0]         a_chunk_q;
  logic [SIDE-1:0]       a_side_q;
  logic [CHUNK_BITS-1:0] a_data_q;
  logic [63:0]           a_reference_q;
  logic                  a_zero_q;
  logic                  a_repeat_q;
  logic [E8-1:0]         a_imm81_q;
  logic [E8-1:0]         a_imm82_q;
  logic [E4-1:0]         a_imm41_q;
  logic                  a_found81_q;
  logic                  a_found82_q;
  logic                  a_found41_q;
  logic [63:0]           a_base81_q;
  logic [63:0]           a_base82_q;
  logic [31:0]           a_base41_q;
  logic [E4-1:0][2:0]    a_prefix_q;
  logic [E4-1:0][5:0]    a_offset_q;
  logic [7:0]            a_total_q;

  logic [CHUNKS-1:0][CHUNK_BITS-1:0] in_chunks;

  assign in_chunks = in_data;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      a_chunk[32*g +: 32] = in_chunks[0][32*g +: 32];
      for (int c = 1; c < CHUNKS; c++) begin
        if (chunk_copy[g] == CW'(c)) begin
          a_chunk[32*g +: 32] = in_chunks[c][32*g +: 32];
        end
      end
    end
  end
  assign a_e8    = a_chunk;
  assign a_e4    = a_chunk;

  assign a_reference = chunk_first ? a_e8[0] : a_reference_q;

  for (genvar i = 0; i < E8; i++) begin : g_e8
    assign a_imm81[i] = (&a_e8[i][63:7]) | !(|a_e8[i][63:7]);
    assign a_imm82[i] = (&a_e8[i][63:15]) | !(|a_e8[i][63:15]);
    assign a_same[i]  = (a_e8[i] == a_reference);
  end

  for (genvar j = 0; j < E4; j++) begin : g_e4
    assign a_imm41[j] = (&a_e4[j][31:7]) | !(|a_e4[j][31:7]);

    msc_fpc_classify u_classify (
      .word    (a_e4[j]),
      .prefix  (a_prefix[j]),
      .nibbles (a_nibbles[j])
    );
  end

  msc_bdi_base #(.COUNT(E8), .WIDTH(64)) u_base81 (
    .imm   (a_imm81),
    .elem  (a_e8),
    .found (own81_found),
    .base  (own81_base)
  );

  msc_bdi_base #(.COUNT(E8), .WIDTH(64)) u_base82 (
    .imm   (a_imm82),
    .elem  (a_e8),
    .found (own82_found),
    .base  (own82_base)
  );

  msc_bdi_base #(.COUNT(E4), .WIDTH(32)) u_base41 (
    .imm   (a_imm41),
    .elem  (a_e4),
    .found (own41_found),
    .base  (own41_base)
  );

  // offsets only need six bits: a line whose fields pass 52 nibbles is not stored as fpc
  assign a_carry = chunk_first ? 8'd0 : a_total_q;

  always_comb begin
    for (int j = 0; j < E4; j++) begin
      a_offset[j] = a_carry[5:0];
      for (int k = 0; k < j; k++) begin
        a_offset[j] = a_offset[j] + 6'(a_nibbles[k]);
      end
    end
  end

  always_comb begin
    a_total = a_carry;
    for (int k = 0; k < E4; k++) begin
      a_total = a_total + 8'(a_nibbles[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= in_valid;
    end
  end

  // a base found in an earlier chunk of the line stays in effect
  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_last_q      <= chunk_last;
      a_chunk_q     <= chunk;
      a_side_q      <= in_side;
      a_data_q      <= a_chunk;
      a_reference_q <= a_reference;
      a_zero_q      <= !(|a_chunk);
      a_repeat_q    <= &a_same;
      a_imm81_q     <= a_imm81;
      a_imm82_q     <= a_imm82;
      a_imm41_q     <= a_imm41;
      a_prefix_q    <= a_prefix;
      a_offset_q    <= a_offset;
      a_total_q     <= a_total;
      if (chunk_first || !a_found81_q) begin
        a_found81_q <= own81_found;
        a_base81_q  <= own81_base;
      end
      if (chunk_first || !a_found82_q) begin
        a_found82_q <= own82_found;
        a_base82_q  <= own82_base;
      end
      if (chunk_first || !a_found41_q) begin
        a_found41_q <= own41_found;
        a_base41_q  <= own41_base;
      end
    end
  end

  // stage b: deltas and fpc fields at their offsets, one register set per chunk
  logic [E8-1:0][63:0]         b_e8;
  logic [E4-1:0][31:0]         b_e4;
  logic [E8-1:0]               b_ok81;
  logic [E8-1:0]               b_ok82;
  logic [E4-1:0]               b_ok41;
  logic [E8-1:0][7:0]          b_delta81;
  logic [E8-1:0][15:0]         b_delta82;
  logic [E4-1:0][7:0]          b_delta41;
  logic [E4-1:0][31:0]         b_field;
  logic [E4-1:0][FPC_BITS-1:0] b_placed;
  logic [FPC_BITS-1:0]         b_packed;

  logic                              b_valid_q;
  logic [SIDE-1:0]                   b_side_q;
  logic [CHUNKS-1:0][CHUNK_BITS-1:0] b_data_q;
  logic [CHUNKS-1:0]                 b_zero_q;
  logic [CHUNKS-1:0]                 b_repeat_q;
  logic [CHUNKS-1:0]                 b_ok81_q;
  logic [CHUNKS-1:0]                 b_ok82_q;
  logic [CHUNKS-1:0]                 b_ok41_q;
  logic [CHUNKS-1:0][E8-1:0]         b_mask81_q;
  logic [CHUNKS-1:0][E8-1:0]         b_mask82_q;
  logic [CHUNKS-1:0][E4-1:0]         b_mask41_q;
  logic [CHUNKS-1:0][E8*8-1:0]       b_delta81_q;
  logic [CHUNKS-1:0][E8*16-1:0]      b_delta82_q;
  logic [CHUNKS-1:0][E4*8-1:0]       b_delta41_q;
  logic [CHUNKS-1:0][E4*3-1:0]       b_prefix_q;
  logic [CHUNKS-1:0][FPC_BITS-1:0]   b_packed_q;
  logic [63:0]                       b_base81_q;
  logic [63:0]                       b_base82_q;
  logic [31:0]                       b_base41_q;
  logic [7:0]                        b_total_q;

  assign b_e8 = a_data_q;
  assign b_e4 = a_data_q;

  for (genvar i = 0; i < E8; i++) begin : g_delta8
    msc_bdi_delta #(.ELEM_BITS(64), .DELTA_BITS(8)) u_delta81 (
      .elem  (b_e8[i]),
      .base  (a_base81_q),
      .imm   (a_imm81_q[i]),
      .ok    (b_ok81[i]),
      .delta (b_delta81[i])
    );

    msc_bdi_delta #(.ELEM_BITS(64), .DELTA_BITS(16)) u_delta82 (
      .elem  (b_e8[i]),
      .base  (a_base82_q),
      .imm   (a_imm82_q[i]),
      .ok    (b_ok82[i]),
      .delta (b_delta82[i])
    );
  end

  for (genvar j = 0; j < E4; j++) begin : g_delta4
    msc_bdi_delta #(.ELEM_BITS(32), .DELTA_BITS(8)) u_delta41 (
      .elem  (b_e4[j]),
      .base  (a_base41_q),
      .imm   (a_imm41_q[j]),
      .ok    (b_ok41[j]),
      .delta (b_delta41[j])
    );

    msc_fpc_field u_field (
      .word   (b_e4[j]),
      .prefix (a_prefix_q[j]),
      .field  (b_field[j])
    );

    msc_fpc_place u_place (
      .field  (b_field[j]),
      .offset (a_offset_q[j]),
      .placed (b_placed[j])
    );
  end

  always_comb begin
    b_packed = '0;
    for (int j = 0; j < E4; j++) begin
      b_packed = b_packed | b_placed[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q & a_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid_q) begin
      b_data_q[a_chunk_q]    <= a_data_q;
      b_zero_q[a_chunk_q]    <= a_zero_q;
      b_repeat_q[a_chunk_q]  <= a_repeat_q;
      b_ok81_q[a_chunk_q]    <= &b_ok81;
      b_ok82_q[a_chunk_q]    <= &b_ok82;
      b_ok41_q[a_chunk_q]    <= &b_ok41;
      b_mask81_q[a_chunk_q]  <= ~a_imm81_q;
      b_mask82_q[a_chunk_q]  <= ~a_imm82_q;
      b_mask41_q[a_chunk_q]  <= ~a_imm41_q;
      b_delta81_q[a_chunk_q] <= b_delta81;
      b_delta82_q[a_chunk_q] <= b_delta82;
      b_delta41_q[a_chunk_q] <= b_delta41;
      b_prefix_q[a_chunk_q]  <= a_prefix_q;
      b_packed_q[a_chunk_q]  <= b_packed;
    end
    if (a_valid_q && a_last_q) begin
      b_side_q   <= a_side_q;
      b_base81_q <= a_base81_q;
      b_base82_q <= a_base82_q;
      b_base41_q <= a_base41_q;
      b_total_q  <= a_total_q;
    end
  end

  // stage c: best encoding and payload
  logic [FPC_BITS-1:0] c_packed;
  logic                c_zero;
  logic                c_repeat;
  logic                c_ok81;
  logic                c_ok82;
  logic                c_ok41;
  logic [3:0]          bdi_enc;
  logic [6:0]          bdi_size;
  logic [6:0]          fpc_size;
  logic                fpc_best;
  logic [3:0]          best_enc;
  logic [6:0]          best_size;
  logic                best_fits;
  logic [255:0]        payload_repeat;
  logic [255:0]        payload_b8d1;
  logic [255:0]        payload_b4d1;
  logic [255:0]        payload_b8d2;
  logic [255:0]        payload_fpc;
  logic [255:0]        best_payload;

  always_comb begin
    c_packed = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      c_packed = c_packed | b_packed_q[c];
    end
  end

  assign c_zero   = &b_zero_q;
  assign c_repeat = &b_repeat_q;
  assign c_ok81   = &b_ok81_q;
  assign c_ok82   = &b_ok82_q;
  assign c_ok41   = &b_ok41_q;

  // bdi sizes are fixed and ordered, so the first that applies is the smallest
  always_comb begin
    if (c_zero) begin
      bdi_enc  = ENC_ZERO;
      bdi_size = 7'd0;
    end else if (c_repeat) begin
      bdi_enc  = ENC_REP8;
      bdi_size = 7'd8;
    end else if (c_ok81) begin
      bdi_enc  = ENC_B8D1;
      bdi_size = 7'd17;
    end else if (c_ok41) begin
      bdi_enc  = ENC_B4D1;
      bdi_size = 7'd22;
    end else if (c_ok82) begin
      bdi_enc  = ENC_B8D2;
      bdi_size = 7'd25;
    end else begin
      bdi_enc  = ENC_RAW;
      bdi_size = 7'd64;
    end
  end

  // fpc only wins a strict comparison because bdi has the lower numbers
  assign fpc_size  = (b_total_q > 8'd52) ? 7'd64 : 7'd6 + 7'((b_total_q + 8'd1) >> 1);
  assign fpc_best  = (fpc_size < bdi_size);
  assign best_enc  = fpc_best ? ENC_FPC : bdi_enc;
  assign best_size = fpc_best ? fpc_size : bdi_size;
  assign best_fits = (best_size <= 7'd32);

  assign payload_repeat = {192'd0, b_data_q[0][63:0]};
  assign payload_b8d1   = {120'd0, b_delta81_q, b_mask81_q, b_base81_q};
  assign payload_b4d1   = {80'd0, b_delta41_q, b_mask41_q, b_base41_q};
  assign payload_b8d2   = {56'd0, b_delta82_q, b_mask82_q, b_base82_q};
  assign payload_fpc    = {c_packed, b_prefix_q};

  always_comb begin
    case (best_enc)
      ENC_REP8: best_payload = payload_repeat;
      ENC_B8D1: best_payload = payload_b8d1;
      ENC_B4D1: best_payload = payload_b4d1;
      ENC_B8D2: best_payload = payload_b8d2;
      ENC_FPC:  best_payload = payload_fpc;
      default:  best_payload = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      out_fits    <= best_fits;
      out_enc     <= best_fits ? best_enc : ENC_RAW;
      out_size    <= best_fits ? best_size : 7'd64;
      out_payload <= best_fits ? best_payload : '0;
      out_data    <= b_data_q;
      out_side    <= b_side_q;
    end
  end

endmodule
