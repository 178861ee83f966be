module msc_fpc_extract (
  input  logic [207:0] fields,
  input  logic [5:0]   offset,
  output logic [31:0]  field
);

  // largest step first, so each stage keeps only the bits that can still reach the field
  logic [155:0] step5;
  logic [91:0]  step4;
  logic [59:0]  step3;
  logic [43:0]  step2;
  logic [35:0]  step1;

  assign step5 = offset[5] ? {76'd0, fields[207:128]} : fields[155:0];
  assign step4 = offset[4] ? step5[155:64] : step5[91:0];
  assign step3 = offset[3] ? step4[91:32] : step4[59:0];
  assign step2 = offset[2] ? step3[59:16] : step3[43:0];
  assign step1 = offset[1] ? step2[43:8] : step2[35:0];
  assign field = offset[0] ? step1[35:4] : step1[31:0];

endmodule
