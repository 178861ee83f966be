module msc_sram_256x128
  import msc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // functional inputs, each straight from a register of the caller with no logic between
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_run,
  input  logic         bist_elem_valid,
  input  logic [2:0]   bist_elem,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         bist_sel_q;
  logic         march_write;
  logic         march_access;
  logic [7:0]   march_addr;
  logic         march_value;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  // collar select, held by case analysis in the mbist mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_run;
    end
  end

  msc_march_collar #(
    .DEPTH(256),
    .WIDTH(128)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_run       (bist_run),
    .bist_sel       (bist_sel_q),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .read_data      (rdata),
    .op_read        (),
    .op_write       (march_write),
    .op_access      (march_access),
    .op_addr        (march_addr),
    .op_value       (march_value),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // collar mux
  assign macro_ce    = bist_sel_q ? march_access : ce;
  assign macro_we    = bist_sel_q ? march_write : we;
  assign macro_addr  = bist_sel_q ? march_addr : addr;
  assign macro_wdata = bist_sel_q ? {128{march_value}} : wdata;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

  // read data register, holds after a write or an idle cycle because the macro output does
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
