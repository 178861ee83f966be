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

  logic [ELEM_BITS-1:0] difference;
  logic                 fits;

  assign difference = elem - base;
  assign fits       = (&difference[ELEM_BITS-1:DELTA_BITS-1]) | !(|difference[ELEM_BITS-1:DELTA_BITS-1]);
  assign ok         = imm | fits;
  assign delta      = imm ? elem[DELTA_BITS-1:0] : difference[DELTA_BITS-1:0];

endmodule
