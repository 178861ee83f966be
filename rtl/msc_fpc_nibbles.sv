module msc_fpc_nibbles (
  input  logic [2:0] prefix,
  output logic [3:0] nibbles
);

  always_comb begin
    case (prefix)
      3'd0:    nibbles = 4'd0;
      3'd1:    nibbles = 4'd1;
      3'd2:    nibbles = 4'd2;
      3'd6:    nibbles = 4'd2;
      3'd7:    nibbles = 4'd8;
      default: nibbles = 4'd4;
    endcase
  end

endmodule
