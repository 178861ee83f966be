module fakeregfile_64x64
(
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import sram_fault_pkg::*;

  logic [63:0] memory [64];
  logic [63:0] word;
  string       instance_path;

  initial instance_path = $sformatf("%m");

  // the path is compared again only when the bench names another fault site
  string matched_path = "";
  bit    matched = 1'b0;

  function automatic bit faulty(logic [5:0] address);
    if (stuck_path != matched_path) begin
      matched_path = stuck_path;
      matched = at_stuck_path(instance_path);
    end
    return matched && address == stuck_word;
  endfunction

  // coupling faults of this instance, matched again when the bench changes them
  int          coupling_seen = -1;
  int          coupling_here[$];
  logic [63:0] written;
  bit          coupled;
  int          coupled_word;
  int          coupled_bit;
  bit          coupled_value;

  // masked write
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int entry = 0; entry < 64; entry++) begin
        memory[entry] <= 'x;
      end
    end else if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= written;
      if (coupling_seen != coupling_version) begin
        coupling_seen = coupling_version;
        couplings_at(instance_path, coupling_here);
      end
      coupled = 1'b0;
      foreach (coupling_here[i]) begin
        int fault;
        fault = coupling_here[i];
        if (int'(waddr_in) == coupling_aggressor[fault] &&
            memory[waddr_in][coupling_bit[fault]] === !coupling_trigger[fault] &&
            written[coupling_bit[fault]] === coupling_trigger[fault]) begin
          coupled = 1'b1;
          coupled_word = coupling_victim[fault];
          coupled_bit = coupling_bit[fault];
          coupled_value = coupling_forced[fault];
        end
      end
      if (coupled) memory[coupled_word][coupled_bit] <= coupled_value;
    end
  end

  // read, output held while ren_in is low
  always @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      word = memory[raddr_in];
      // a bit written at the same edge as it is read is undefined
      if (wen_in && waddr_in == raddr_in) begin
        word = (word & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
      if (faulty(raddr_in)) begin
        word[stuck_bit] = stuck_value;
      end
      rdata_out <= word;
    end
  end

endmodule
