module msc_fpc_expand (
  input  logic [31:0] field,
  input  logic [2:0]  prefix,
  output logic [31:0] word
);

  always_comb begin
    case (prefix)
      3'd0:    word = '0;
      3'd1:    word = {{28{field[3]}}, field[3:0]};
      3'd2:    word = {{24{field[7]}}, field[7:0]};
      3'd3:    word = {{16{field[15]}}, field[15:0]};
      3'd4:    word = {field[15:0], 16'd0};
      3'd5:    word = {{8{field[15]}}, field[15:8], {8{field[7]}}, field[7:0]};
      3'd6:    word = {4{field[7:0]}};
      default: word = field;
    endcase
  end

endmodule
