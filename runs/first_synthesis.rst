First synthesis of both levels
==============================

Both levels were synthesized at full size at the slow corner, with the LVT and SLVT
libraries, registers kept as written and the clock taken as ideal at the ports. The top
was synthesized with the slice as a black box. The plan estimates 62,000 cells for a slice
and 30,000 for the top, and the locked ceilings are 124,000 and 60,000.

=========== ======= ======== ============ ========= ============ ==========================
level       W       cells    registers    SLVT      area (um2)   clock by the estimate
=========== ======= ======== ============ ========= ============ ==========================
slice       64      89,275   18,067       12%       16,716       met with 1 ps
slice       32      78,270   17,688       15%       15,319       missed by 3 ps
top         32      46,212   18,396       2%        13,925       met with 3 ps
=========== ======= ======== ============ ========= ============ ==========================

The areas include the macros (4,213 um2 in a slice, 5,618 um2 at the top). Neither width
meets the slice estimate. W = 32 comes nearer, by 11,000 cells, most of them in the
compressor and the decompressor, and it was chosen for the package. The top is 54% over
its estimate, under its ceiling.

The slice's longest paths at synthesis ran in the compressor's base-delta check, from the
base register to the fits flag through a 64-bit subtract and a range compare. At W = 64
an earlier version of the RTL missed the clock by 235 ps there::

    Path from u_comp.a_base82_q[4]$_DFFE_PP_/QN to u_comp.b_ok82_q$_DFFE_PP_/D:
      starts at 1.171, arrives at 903.497, is needed at 668.510, slack -234.986

The codec was reworked and the path met at the next synthesis. The first synthesis also
counted port budgets from the clock source, so that inputs gained and outputs lost the
depth of the foreseen tree. The synthesis script now takes the clock as ideal at the ports,
as sign-off counts budgets from the registers' mean arrival.

Unchecked: the counts are of the synthesized netlist without scan, port buffers or the
clock tree. By detailed placement the slice's cell area at W = 32 grew by 19%, from
11,106 to 13,166 um2: 12% for the scan flops and 7% for port buffers and repair.
