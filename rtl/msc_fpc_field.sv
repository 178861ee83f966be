module msc_fpc_field (
  input  logic [31:0] word,
  input  logic [2:0]  prefix,
  output logic [31:0] field
);

  always_comb begin
    case (prefix)
      3'd0:    field = '0;
      3'd1:    field = {28'd0, word[3:0]};
      3'd2:    field = {24'd0, word[7:0]};
      3'd3:    field = {16'd0, word[15:0]};
      3'd4:    field = {16'd0, word[31:16]};
      3'd5:    field = {16'd0, word[23:16], word[7:0]};
      3'd6:    field = {24'd0, word[7:0]};
      default: field = word;
    endcase
  end

endmodule
