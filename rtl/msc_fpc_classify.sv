module msc_fpc_classify (
  input  logic [31:0] word,
  output logic [2:0]  prefix,
  output logic [3:0]  nibbles
);

  logic zero;
  logic sext4;
  logic sext8;
  logic sext16;
  logic low_zero;
  logic two_bytes;
  logic repeated;

  assign zero      = !(|word);
  assign sext4     = (&word[31:3]) | !(|word[31:3]);
  assign sext8     = (&word[31:7]) | !(|word[31:7]);
  assign sext16    = (&word[31:15]) | !(|word[31:15]);
  assign low_zero  = !(|word[15:0]);
  assign two_bytes = ((&word[15:7]) | !(|word[15:7])) & ((&word[31:23]) | !(|word[31:23]));
  assign repeated  = (word[7:0] == word[15:8]) & (word[7:0] == word[23:16]) & (word[7:0] == word[31:24]);

  // first matching pattern wins
  always_comb begin
    if (zero) begin
      prefix  = 3'd0;
      nibbles = 4'd0;
    end else if (sext4) begin
      prefix  = 3'd1;
      nibbles = 4'd1;
    end else if (sext8) begin
      prefix  = 3'd2;
      nibbles = 4'd2;
    end else if (sext16) begin
      prefix  = 3'd3;
      nibbles = 4'd4;
    end else if (low_zero) begin
      prefix  = 3'd4;
      nibbles = 4'd4;
    end else if (two_bytes) begin
      prefix  = 3'd5;
      nibbles = 4'd4;
    end else if (repeated) begin
      prefix  = 3'd6;
      nibbles = 4'd2;
    end else begin
      prefix  = 3'd7;
      nibbles = 4'd8;
    end
  end

endmodule
