module msc_decompressor
  import msc_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  output logic            in_ready,
  input  logic            in_raw,
  input  logic [3:0]      in_enc,
  input  logic [511:0]    in_bits,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [511:0]    out_data,
  output logic [SIDE-1:0] out_side
);

  localparam int LATENCY    = 2;
  localparam int CHUNKS     = 64 / W;
  localparam int CHUNK_BITS = 8 * W;
  localparam int E8         = W / 8;
  localparam int E4         = W / 4;
  localparam int CW         = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;
  localparam int FPC_BITS   = 208;

  // chunk sequence: W output bytes a cycle, in_ready on the last chunk
  // Each 32-bit word of the chunk has its own copy of the count for its selects, because one
  // register would reach them only through a buffer tree that decompress 1 cannot afford.
  logic [CW-1:0]         chunk;
  logic [E4-1:0][CW-1:0] chunk_copy;
  logic                  chunk_last;

  if (CHUNKS == 1) begin : g_single
    assign chunk      = '0;
    assign chunk_copy = '0;
  end else begin : g_multi
    logic [CW-1:0]         chunk_q;
    logic [E4-1:0][CW-1:0] copy_q;

    always_ff @(posedge clk) begin
      if (!rst_n || !in_valid || chunk_last) begin
        chunk_q <= '0;
        copy_q  <= '0;
      end else begin
        chunk_q <= chunk_q + 1'b1;
        for (int j = 0; j < E4; j++) begin
          copy_q[j] <= chunk_q + 1'b1;
        end
      end
    end

    assign chunk      = chunk_q;
    assign chunk_copy = copy_q;
  end

  assign chunk_last = (chunk == CW'(CHUNKS - 1));
  assign in_ready   = chunk_last;

  // decompress 1: bdi elements and fpc offsets
  logic [255:0]          payload;
  logic                  pass;
  logic [CHUNK_BITS-1:0] line;
  logic [15:0][3:0]      nibbles;
  logic [15:0][5:0]      offset;
  logic [E4-1:0][5:0]    chunk_offset;
  logic [E4-1:0][2:0]    chunk_prefix;

  logic                  d1_valid_q;
  logic                  d1_last_q;
  logic [CW-1:0]         d1_chunk_q;
  logic [SIDE-1:0]       d1_side_q;
  logic                  d1_fpc_q;
  logic [CHUNK_BITS-1:0] d1_line_q;
  logic [FPC_BITS-1:0]   d1_fields_q;
  logic [E4-1:0][5:0]    d1_offset_q;
  logic [E4-1:0][2:0]    d1_prefix_q;

  assign payload = in_bits[255:0];
  assign pass    = in_raw | (in_enc == ENC_RAW);

  // payload fields of this chunk's elements
  logic [CHUNKS-1:0][CHUNK_BITS-1:0] raw_chunks;
  logic [CHUNKS-1:0][E8-1:0][7:0]    delta81_chunks;
  logic [CHUNKS-1:0][E8-1:0][15:0]   delta82_chunks;
  logic [CHUNKS-1:0][E8-1:0]         mask8_chunks;
  logic [CHUNKS-1:0][E4-1:0][7:0]    delta41_chunks;
  logic [CHUNKS-1:0][E4-1:0]         mask41_chunks;
  logic [CHUNKS-1:0][E4-1:0][5:0]    offset_chunks;
  logic [CHUNKS-1:0][E4-1:0][2:0]    prefix_chunks;
  logic [CHUNK_BITS-1:0]             raw_chunk;
  logic [E8-1:0][7:0]                delta81;
  logic [E8-1:0][15:0]               delta82;
  logic [E8-1:0]                     mask8;
  logic [E4-1:0][7:0]                delta41;
  logic [E4-1:0]                     mask41;

  assign raw_chunks     = in_bits;
  assign delta81_chunks = payload[135:72];
  assign delta82_chunks = payload[199:72];
  assign mask8_chunks   = payload[71:64];
  assign delta41_chunks = payload[175:48];
  assign mask41_chunks  = payload[47:32];
  assign offset_chunks  = offset;
  assign prefix_chunks  = payload[47:0];

  // 64-bit element i takes the count copy of its low word
  always_comb begin
    for (int j = 0; j < E4; j++) begin
      raw_chunk[32*j +: 32] = raw_chunks[0][32*j +: 32];
      delta41[j]            = delta41_chunks[0][j];
      mask41[j]             = mask41_chunks[0][j];
      chunk_offset[j]       = offset_chunks[0][j];
      chunk_prefix[j]       = prefix_chunks[0][j];
      for (int c = 1; c < CHUNKS; c++) begin
        if (chunk_copy[j] == CW'(c)) begin
          raw_chunk[32*j +: 32] = raw_chunks[c][32*j +: 32];
          delta41[j]            = delta41_chunks[c][j];
          mask41[j]             = mask41_chunks[c][j];
          chunk_offset[j]       = offset_chunks[c][j];
          chunk_prefix[j]       = prefix_chunks[c][j];
        end
      end
    end
    for (int i = 0; i < E8; i++) begin
      delta81[i] = delta81_chunks[0][i];
      delta82[i] = delta82_chunks[0][i];
      mask8[i]   = mask8_chunks[0][i];
      for (int c = 1; c < CHUNKS; c++) begin
        if (chunk_copy[2*i] == CW'(c)) begin
          delta81[i] = delta81_chunks[c][i];
          delta82[i] = delta82_chunks[c][i];
          mask8[i]   = mask8_chunks[c][i];
        end
      end
    end
  end

  // one adder per 64-bit element, cut at bit 32 for the two 32-bit elements of b4d1
  logic                b4d1;
  logic                b8d2;
  logic [E8-1:0][63:0] element;

  assign b4d1 = (in_enc == ENC_B4D1);
  assign b8d2 = (in_enc == ENC_B8D2);

  for (genvar i = 0; i < E8; i++) begin : g_element
    logic [63:0] wide;
    logic [31:0] addend_low;
    logic [31:0] addend_high;
    logic [31:0] base_high;
    logic [32:0] sum_low;
    logic [31:0] sum_high;
    logic        use_low;
    logic        use_high;

    assign wide        = b8d2 ? {{48{delta82[i][15]}}, delta82[i]} : {{56{delta81[i][7]}}, delta81[i]};
    assign addend_low  = b4d1 ? {{24{delta41[2*i][7]}}, delta41[2*i]} : wide[31:0];
    assign addend_high = b4d1 ? {{24{delta41[2*i+1][7]}}, delta41[2*i+1]} : wide[63:32];
    assign base_high   = b4d1 ? payload[31:0] : payload[63:32];
    assign sum_low     = {1'b0, payload[31:0]} + {1'b0, addend_low};
    assign sum_high    = base_high + addend_high + {31'd0, sum_low[32] & !b4d1};
    assign use_low     = b4d1 ? mask41[2*i] : mask8[i];
    assign use_high    = b4d1 ? mask41[2*i+1] : mask8[i];
    assign element[i]  = {use_high ? sum_high : addend_high, use_low ? sum_low[31:0] : addend_low};
  end

  always_comb begin
    if (pass) begin
      line = raw_chunk;
    end else begin
      case (in_enc)
        ENC_REP8: line = {E8{payload[63:0]}};
        ENC_B8D1: line = element;
        ENC_B4D1: line = element;
        ENC_B8D2: line = element;
        default:  line = '0;
      endcase
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_nibbles
    msc_fpc_nibbles u_nibbles (
      .prefix  (payload[3*g +: 3]),
      .nibbles (nibbles[g])
    );
  end

  // offsets wrap at 64 nibbles, which no stored fpc line reaches
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      offset[g] = '0;
      for (int k = 0; k < g; k++) begin
        offset[g] = offset[g] + 6'(nibbles[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid_q <= 1'b0;
    end else begin
      d1_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      d1_last_q   <= chunk_last;
      d1_chunk_q  <= chunk;
      d1_side_q   <= in_side;
      d1_fpc_q    <= !pass && (in_enc == ENC_FPC);
      d1_line_q   <= line;
      d1_fields_q <= payload[255:48];
      d1_offset_q <= chunk_offset;
      d1_prefix_q <= chunk_prefix;
    end
  end

  // decompress 2: fpc words, output register
  logic [E4-1:0][31:0]   fpc_word;
  logic [CHUNK_BITS-1:0] d2_line;

  for (genvar j = 0; j < E4; j++) begin : g_word
    logic [31:0] field;

    msc_fpc_extract u_extract (
      .fields (d1_fields_q),
      .offset (d1_offset_q[j]),
      .field  (field)
    );

    msc_fpc_expand u_expand (
      .field  (field),
      .prefix (d1_prefix_q[j]),
      .word   (fpc_word[j])
    );
  end

  assign d2_line = d1_fpc_q ? fpc_word : d1_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= d1_valid_q & d1_last_q;
    end
  end

  logic [CHUNKS-1:0][CHUNK_BITS-1:0] out_chunks_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++) begin
      if (d1_valid_q && d1_chunk_q == CW'(c)) begin
        out_chunks_q[c] <= d2_line;
      end
    end
    if (d1_valid_q && d1_last_q) begin
      out_side <= d1_side_q;
    end
  end

  assign out_data = out_chunks_q;

endmodule
