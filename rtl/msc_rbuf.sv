module msc_rbuf
  import msc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // functional inputs, each straight from a register of the caller with no logic between
  input  logic         we,
  input  logic         wbeat,
  input  logic [5:0]   waddr,
  input  logic [287:0] wdata,
  input  logic         re,
  input  logic [5:0]   raddr,
  output logic [575:0] rdata,
  input  logic [8:0]   bist_run,
  input  logic         bist_elem_valid,
  input  logic [2:0]   bist_elem,
  output logic [8:0]   bist_done,
  output logic [8:0]   bist_fail
);

  logic [575:0] burst_wdata;
  logic [575:0] burst_wmask;

  // the beat is placed in both halves of the burst and the mask selects one half. the bank enables
  // then come straight from the caller's register, and the mask merges into the collar gate.
  assign burst_wdata = {wdata, wdata};
  assign burst_wmask = {{288{wbeat}}, {288{!wbeat}}};

  msc_rf_64x64 u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[63:0]),
    .wmask          (burst_wmask[63:0]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[63:0]),
    .bist_run       (bist_run[0]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0])
  );

  msc_rf_64x64 u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[127:64]),
    .wmask          (burst_wmask[127:64]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[127:64]),
    .bist_run       (bist_run[1]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1])
  );

  msc_rf_64x64 u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[191:128]),
    .wmask          (burst_wmask[191:128]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[191:128]),
    .bist_run       (bist_run[2]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2])
  );

  msc_rf_64x64 u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[255:192]),
    .wmask          (burst_wmask[255:192]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[255:192]),
    .bist_run       (bist_run[3]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3])
  );

  msc_rf_64x64 u_bank4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[319:256]),
    .wmask          (burst_wmask[319:256]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[319:256]),
    .bist_run       (bist_run[4]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[4])
  );

  msc_rf_64x64 u_bank5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[383:320]),
    .wmask          (burst_wmask[383:320]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[383:320]),
    .bist_run       (bist_run[5]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[5])
  );

  msc_rf_64x64 u_bank6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[447:384]),
    .wmask          (burst_wmask[447:384]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[447:384]),
    .bist_run       (bist_run[6]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[6])
  );

  msc_rf_64x64 u_bank7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[511:448]),
    .wmask          (burst_wmask[511:448]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[511:448]),
    .bist_run       (bist_run[7]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[7])
  );

  msc_rf_64x64 u_bank8 (
    .clk            (clk),
    .rst_n          (rst_n),
    .we             (we),
    .waddr          (waddr),
    .wdata          (burst_wdata[575:512]),
    .wmask          (burst_wmask[575:512]),
    .re             (re),
    .raddr          (raddr),
    .rdata          (rdata[575:512]),
    .bist_run       (bist_run[8]),
    .bist_elem_valid(bist_elem_valid),
    .bist_elem      (bist_elem),
    .bist_done      (bist_done[8]),
    .bist_fail      (bist_fail[8])
  );

endmodule
