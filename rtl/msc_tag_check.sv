module msc_tag_check
  import msc_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [575:0]    in_burst,
  input  logic [32:0]     in_lnum,
  input  logic            in_set_is_tsi,
  input  logic            in_set_is_bai,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [SIDE-1:0] out_side,
  output logic            out_found,
  output logic            out_raw,
  output logic            out_dirty,
  output logic [3:0]      out_enc,
  output logic [511:0]    out_bits,
  output logic [575:0]    out_burst,
  output logic [1:0]      out_format,
  output logic [9:0]      out_raw_tag,
  output logic            out_raw_dirty,
  output logic [1:0]      out_half_valid,
  output logic [1:0]      out_half_dirty,
  output logic [19:0]     out_half_tag,
  output logic [7:0]      out_half_enc
);

  localparam int LATENCY = 1;

  // slot header fields
  logic              slot_raw;
  logic              slot_pair;
  logic [9:0]        tag;
  logic              half;
  logic [1:0][31:0]  header;
  logic [1:0]        half_valid;
  logic [1:0]        half_dirty;
  logic [1:0][9:0]   half_tag;
  logic [1:0][3:0]   half_enc;
  logic              raw_hit;
  logic              half_hit;
  logic [255:0]      half_payload;

  assign slot_raw  = (in_burst[1:0] == FMT_RAW);
  assign slot_pair = (in_burst[1:0] == FMT_PAIR);
  assign tag       = in_lnum[32:23];
  assign half      = in_lnum[0];
  assign header[0] = in_burst[31:0];
  assign header[1] = in_burst[319:288];

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_valid[h] = slot_pair & header[h][2];
    assign half_dirty[h] = header[h][3];
    assign half_tag[h]   = header[h][13:4];
    assign half_enc[h]   = header[h][17:14];
  end

  // line match
  assign raw_hit      = slot_raw & in_set_is_tsi & (in_burst[12:3] == tag);
  assign half_hit     = in_set_is_bai & half_valid[half] & (half_tag[half] == tag);
  assign half_payload = half ? in_burst[575:320] : in_burst[287:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_side       <= in_side;
      out_found      <= raw_hit | half_hit;
      out_raw        <= slot_raw;
      out_dirty      <= (raw_hit & in_burst[2]) | (half_hit & half_dirty[half]);
      out_enc        <= slot_pair ? half_enc[half] : ENC_RAW;
      out_bits       <= slot_raw ? in_burst[575:64] : {256'd0, half_payload};
      out_burst      <= in_burst;
      out_format     <= (slot_raw | slot_pair) ? in_burst[1:0] : FMT_INVALID;
      out_raw_tag    <= in_burst[12:3];
      out_raw_dirty  <= in_burst[2];
      out_half_valid <= half_valid;
      out_half_dirty <= half_dirty;
      out_half_tag   <= half_tag;
      out_half_enc   <= half_enc;
    end
  end

endmodule
