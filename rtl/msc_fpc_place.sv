module msc_fpc_place (
  input  logic [31:0]  field,
  input  logic [5:0]   offset,
  output logic [207:0] placed
);

  // smallest step first, so each stage is only as wide as the bits it can hold
  logic [35:0]  step0;
  logic [43:0]  step1;
  logic [59:0]  step2;
  logic [91:0]  step3;
  logic [155:0] step4;

  assign step0  = offset[0] ? {field, 4'd0} : {4'd0, field};
  assign step1  = offset[1] ? {step0, 8'd0} : {8'd0, step0};
  assign step2  = offset[2] ? {step1, 16'd0} : {16'd0, step1};
  assign step3  = offset[3] ? {step2, 32'd0} : {32'd0, step2};
  assign step4  = offset[4] ? {step3, 64'd0} : {64'd0, step3};
  assign placed = offset[5] ? {step4[79:0], 128'd0} : {52'd0, step4};

endmodule
