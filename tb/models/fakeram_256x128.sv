module fakeram_256x128
(
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import sram_fault_pkg::*;

  logic [127:0] memory [256];
  logic [127:0] word;
  string        instance_path;

  initial instance_path = $sformatf("%m");

  // the path is compared again only when the bench names another fault site
  string matched_path = "";
  bit    matched = 1'b0;

  function automatic bit faulty(logic [7:0] address);
    if (stuck_path != matched_path) begin
      matched_path = stuck_path;
      matched = at_stuck_path(instance_path);
    end
    return matched && address == stuck_word;
  endfunction

  // coupling faults of this instance, matched again when the bench changes them
  int coupling_seen = -1;
  int coupling_here[$];
  bit coupled;
  int coupled_word;
  int coupled_bit;
  bit coupled_value;

  // single port, a write cycle does not read and the output holds
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int entry = 0; entry < 256; entry++) begin
        memory[entry] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (coupling_seen != coupling_version) begin
        coupling_seen = coupling_version;
        couplings_at(instance_path, coupling_here);
      end
      coupled = 1'b0;
      foreach (coupling_here[i]) begin
        int fault;
        fault = coupling_here[i];
        if (int'(addr_in) == coupling_aggressor[fault] &&
            memory[addr_in][coupling_bit[fault]] === !coupling_trigger[fault] &&
            wd_in[coupling_bit[fault]] === coupling_trigger[fault]) begin
          coupled = 1'b1;
          coupled_word = coupling_victim[fault];
          coupled_bit = coupling_bit[fault];
          coupled_value = coupling_forced[fault];
        end
      end
      if (coupled) memory[coupled_word][coupled_bit] <= coupled_value;
    end else if (ce_in) begin
      word = memory[addr_in];
      if (faulty(addr_in)) begin
        word[stuck_bit] = stuck_value;
      end
      rd_out <= word;
    end
  end

endmodule
