module msc_bdi_base #(
  parameter int COUNT = 8,
  parameter int WIDTH = 64
) (
  input  logic [COUNT-1:0]            imm,
  input  logic [COUNT-1:0][WIDTH-1:0] elem,
  output logic                        found,
  output logic [WIDTH-1:0]            base
);

  logic [COUNT-1:0] first;

  // first element that needs a base
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      first[i] = !imm[i];
      for (int k = 0; k < i; k++) begin
        first[i] = first[i] & imm[k];
      end
    end
  end

  always_comb begin
    base = '0;
    for (int i = 0; i < COUNT; i++) begin
      base = base | (elem[i] & {WIDTH{first[i]}});
    end
  end

  assign found = !(&imm);

endmodule
