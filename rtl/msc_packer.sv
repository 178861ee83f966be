module msc_packer
  import msc_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [1:0]      in_action,
  input  logic [575:0]    in_burst,
  input  logic [22:0]     in_set,
  input  logic [32:0]     in_lnum,
  input  logic            in_dirty,
  input  logic [3:0]      in_enc,
  input  logic [255:0]    in_payload,
  input  logic [511:0]    in_data,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [SIDE-1:0] out_side,
  output logic [575:0]    out_burst,
  output logic [575:0]    out_old_burst,
  output logic [1:0]      out_victim_valid,
  output logic [1:0]      out_victim_dirty,
  output logic [1:0]      out_victim_raw,
  output logic [65:0]     out_victim_lnum,
  output logic [7:0]      out_victim_enc,
  output logic [1023:0]   out_victim_bits,
  output logic            out_same_valid,
  output logic            out_same_dirty
);

  localparam int LATENCY = 1;

  localparam logic [1:0] PLACE_RAW  = 2'd0;
  localparam logic [1:0] PLACE_HALF = 2'd1;
  localparam logic [1:0] DROP_HALF  = 2'd2;
  localparam logic [1:0] CLEAR      = 2'd3;

  localparam logic [287:0] INVALID_HALF = {286'd0, FMT_PAIR};

  // old slot
  logic              old_raw;
  logic              old_pair;
  logic [1:0][287:0] old_half;
  logic [1:0]        old_valid;
  logic [9:0]        tag;
  logic              half;

  assign old_raw     = (in_burst[1:0] == FMT_RAW);
  assign old_pair    = (in_burst[1:0] == FMT_PAIR);
  assign old_half    = in_burst;
  assign old_valid   = {old_pair & old_half[1][2], old_pair & old_half[0][2]};
  assign tag         = in_lnum[32:23];
  assign half        = in_lnum[0];

  // new slot
  logic [287:0]      placed_half;
  logic [287:0]      kept_half;
  logic [575:0]      raw_burst;
  logic [575:0]      half_burst;
  logic [575:0]      drop_burst;
  logic [575:0]      new_burst;

  assign placed_half = {in_payload, 14'd0, in_enc, tag, in_dirty, 1'b1, FMT_PAIR};
  assign kept_half   = old_valid[!half] ? old_half[!half] : INVALID_HALF;
  assign raw_burst   = {in_data, 51'd0, tag, in_dirty, FMT_RAW};
  assign half_burst  = half ? {placed_half, kept_half} : {kept_half, placed_half};

  always_comb begin
    if (!old_pair) begin
      drop_burst = in_burst;
    end else if (!old_valid[!half]) begin
      drop_burst = '0;
    end else if (half) begin
      drop_burst = {INVALID_HALF, old_half[0]};
    end else begin
      drop_burst = {old_half[1], INVALID_HALF};
    end
  end

  always_comb begin
    case (in_action)
      PLACE_RAW:  new_burst = raw_burst;
      PLACE_HALF: new_burst = half_burst;
      DROP_HALF:  new_burst = drop_burst;
      default:    new_burst = '0;
    endcase
  end

  // displaced lines: slot 0 is the raw line or half 0, slot 1 is half 1
  logic              whole;
  logic [1:0]        displaced;
  logic [1:0][32:0]  displaced_lnum;
  logic [1:0]        displaced_dirty;
  logic [1:0][3:0]   displaced_enc;
  logic [1:0]        same;

  assign whole = (in_action == PLACE_RAW) || (in_action == CLEAR);

  assign displaced[0] = (old_raw & (in_action != DROP_HALF)) | (old_valid[0] & (whole | !half));
  assign displaced[1] = old_valid[1] & (whole | half);

  assign displaced_lnum[0]  = old_raw ? {in_burst[12:3], in_set} : {old_half[0][13:4], in_set[22:1], 1'b0};
  assign displaced_lnum[1]  = {old_half[1][13:4], in_set[22:1], 1'b1};
  assign displaced_dirty[0] = old_raw ? in_burst[2] : old_half[0][3];
  assign displaced_dirty[1] = old_half[1][3];
  assign displaced_enc[0]   = old_raw ? ENC_RAW : old_half[0][17:14];
  assign displaced_enc[1]   = old_half[1][17:14];

  for (genvar v = 0; v < 2; v++) begin : g_same
    assign same[v] = displaced[v] & (displaced_lnum[v] == in_lnum);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_side         <= in_side;
      out_burst        <= new_burst;
      out_old_burst    <= in_burst;
      out_victim_valid <= displaced & ~same;
      out_victim_dirty <= displaced_dirty;
      out_victim_raw   <= {1'b0, old_raw};
      out_victim_lnum  <= displaced_lnum;
      out_victim_enc   <= displaced_enc;
      out_same_valid   <= |same;
      out_same_dirty   <= |(same & displaced_dirty);
    end
  end

  // victim data straight from the registered old slot
  assign out_victim_bits[511:0]    = out_victim_raw[0] ? out_old_burst[575:64] : {256'd0, out_old_burst[287:32]};
  assign out_victim_bits[1023:512] = {256'd0, out_old_burst[575:320]};

endmodule
