module msc_rf_64x64
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // functional inputs, each straight from a register of the caller with no logic between
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_run,
  input  logic        bist_elem_valid,
  input  logic [2:0]  bist_elem,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        bist_sel_q;
  logic        march_read;
  logic        march_write;
  logic [5:0]  march_addr;
  logic        march_value;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;

  // collar select, held by case analysis in the mbist mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_run;
    end
  end

  msc_march_collar #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_run       (bist_run),
    .bist_sel       (bist_sel_q),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .read_data      (rdata),
    .op_read        (march_read),
    .op_write       (march_write),
    .op_access      (),
    .op_addr        (march_addr),
    .op_value       (march_value),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // collar mux
  assign macro_wen   = bist_sel_q ? march_write : we;
  assign macro_waddr = bist_sel_q ? march_addr : waddr;
  assign macro_wdata = bist_sel_q ? {64{march_value}} : wdata;
  assign macro_wmask = bist_sel_q ? '1 : wmask;
  assign macro_ren   = bist_sel_q ? march_read : re;
  assign macro_raddr = bist_sel_q ? march_addr : raddr;

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(macro_rdata),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in (macro_wmask)
  );

  // read data register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
