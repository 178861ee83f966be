module msc_bdi_delta #(
  parameter int ELEM_BITS  = 64,
  parameter int DELTA_BITS = 8
) (
  input  logic [ELEM_BITS-1:0]  elem,
  input  logic [ELEM_BITS-1:0]  base,
  input  logic                  imm,
  output logic                  ok,
  output logic [DELTA_BITS-1:0] delta
);

  // The range check needs no carry chain. The difference fits when elem - base + 2^(DELTA_BITS-1)
  // has no bit set from DELTA_BITS up. That sum is kept as a sum and a carry vector, and each upper
  // bit is zero exactly when the carry into it equals the xor of the two vectors there, so that the
  // carry out of it is their or.
  localparam logic [ELEM_BITS-1:0] BIAS = ELEM_BITS'(1) | (ELEM_BITS'(1) << (DELTA_BITS - 1));

  logic [ELEM_BITS-1:0]          inverse;
  logic [ELEM_BITS-1:0]          sum;
  logic [ELEM_BITS-1:0]          majority;
  logic [ELEM_BITS-1:0]          carry;
  logic [DELTA_BITS:0]           low;
  logic [ELEM_BITS-1:DELTA_BITS] carry_in;
  logic [ELEM_BITS-1:DELTA_BITS] zero;
  logic [DELTA_BITS-1:0]         difference;

  assign inverse  = ~base;
  assign sum      = elem ^ inverse ^ BIAS;
  assign majority = (elem & inverse) | (elem & BIAS) | (inverse & BIAS);
  assign carry    = {majority[ELEM_BITS-2:0], 1'b0};
  assign low      = {1'b0, sum[DELTA_BITS-1:0]} + {1'b0, carry[DELTA_BITS-1:0]};

  assign carry_in[DELTA_BITS] = low[DELTA_BITS];
  for (genvar i = DELTA_BITS + 1; i < ELEM_BITS; i++) begin : g_carry
    assign carry_in[i] = sum[i-1] | carry[i-1];
  end
  assign zero = carry_in ~^ (sum[ELEM_BITS-1:DELTA_BITS] ^ carry[ELEM_BITS-1:DELTA_BITS]);

  assign difference = elem[DELTA_BITS-1:0] - base[DELTA_BITS-1:0];
  assign ok         = imm | (&zero);
  assign delta      = imm ? elem[DELTA_BITS-1:0] : difference;

endmodule
