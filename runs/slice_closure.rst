Slice timing closure
====================

The slice was routed at commit a7682ed with no router violation but missed setup by 58.7 ps
(1,906 ps in all) after extraction, with hold met by 7.1 ps. The misses fell into five groups.
Each was traced in the routed paths and changed in the RTL or the slice's settings, and every
change was judged after placement and after the tree before the slice was routed again.

Causes and changes
------------------

Ready inputs into clock gate enables (-58.7 ps). ``xrsp_ready`` reached the enables of the
response FIFO's entry gates and of the output register's gate, and ``dram_wr_ready`` the two gates
of the write beat registers. The tree reaches a gate about 150 ps before the registers, and the
ICG's setup is 66 ps, so an input that arrives 425 ps into the cycle cannot make it::

    425.4  689.8 v input external delay
           786.1   u_rsp.g_entry[0].u_gate.u_icg/ENA
    105.1  814.1   clock network delay (propagated)
           -58.7   slack (VIOLATED)

The entry gates now open for every arriving response, pushed or not, because the entry at the
write pointer is always free when a response can arrive. The write unit opens its gates by state
alone and holds the beat register by an enable mux on the ready. The hold register takes the second
beat whenever it is free. The response output register lost its gate altogether (see below).

Ready inputs into counters (-35.8 and -28.6 ps). ``xrsp_ready`` counted down the queue's response
slots through a 4-bit add, and ``dram_wr_ready`` the sweep's pending count. The slot count now
picks one of two sums by the ready. A write burst is reported done a cycle after its last beat,
which delays only the release of the queue entry and the sweep's done by a cycle.

Codec paths at W = 32 (-33.1 ps). One chunk counter in each codec unit drove 300 to 500 select
inputs through a buffer tree of about 100 ps before the first stage's logic began. Each 32-bit
word now has its own copy of the count (16 flops in all). The base-delta range check subtracted
64-bit elements and then tested the upper bits. It now tests elem - base + 2^(d-1) in carry-save
form bit by bit, with no carry chain. A SAT proof showed the new check equal to the old one for the
three element and delta sizes, and a deliberately broken copy failed it.

Queue state into the command and operation registers (-28.9 and -30.4 ps). The round-robin
arbiter chose between two candidate grants by a 32-input OR and then selected the command
fields by the chosen grant. The queue now selects by both candidates and chooses at the end. The
arbiter's next mask was a third prefix tree over the grant. It is now the prefix of the
requests that the grant was chosen from, which is the same mask, as an induction proof showed.

Flow margin. With the RTL changes alone the slice placed at -1.4 ps and met after the tree with
no slack in hand, since setup repair stops at zero. Setup repair now keeps 30 ps after placement
and after the tree (``setup_margin`` in the slice's settings, 0 for the top). Repair at global
routing keeps none, because global routes read the wires pessimistically. With a margin there the
repair added 1,315 buffers against 1,041 without, and both routes failed for the reason below.

Response output register. After the tree the ready path into the response output register
still missed by 5 ps. The registers sat behind a clock gate, and with early derates their clock
arrived 47 ps before the mean arrival that the input budget counts from.
They now take the plain clock and hold by their enable mux alone.

Macro rows. The first two routes with these changes left 4,730 and 5,389 violations, most of them
shorts on M6 over the middle return buffer macros, and extraction refused the layout::

    [WARNING DRT-9910] 5389 violations are left after 6 rounds; this call does not close the route.
    [ERROR RCX-0577] 1309 faults of the layout; no parasitics are kept.

The violating nets were the return buffer's read data on its way east to the tag check, and the
buses that cross the rows to the DRAM pins. Only M4 to M6 pass over a macro. The rows now stand
8.1 um apart in place of 2.16 um, which leaves a channel with every layer between them. The slice
outline did not change, since the core is sized by area. The next route converged with no
violation in 3.5 minutes.

Results
-------

The layout figures are from the flow's own timing in its flow mode (scan enable free), with
placement-estimated wires up to the tree and extracted parasitics after routing, at the slow corner
for setup and the fast corner for hold.

=========================================== ========== ========== ========== ===========
run                                         placed     after the  routed     router
                                            setup (ps) tree (ps)  setup (ps) violations
=========================================== ========== ========== ========== ===========
a7682ed, before                                                   -58.7      0
2c2db62, RTL changes                        -1.4       0.0
2c2db62, margin 30                          +28.5      -5.0
6d7cd5e, margin also at global routing      +28.2      +0.9                  4,730
6d7cd5e, no margin at global routing        +28.2      +0.9                  5,389
70045b9, rows 8.1 um apart                  +20.5      +2.3       +7.1       0
=========================================== ========== ========== ========== ===========

The two failed routes were not extracted. In the final run the worst path after the tree is the
ready path into the response output register, and the route's own repair took it to +7.1 ps.
Routed hold is +7.1 ps (TNS 0 for setup and hold), the cell area 18,699 um2 and the utilization
73%, against -1,906.5 ps of TNS, +7.1 ps of hold and 18,497 um2 at a7682ed. Synthesis gives
80,625 cells against 78,058 before, mostly for the queue's second select and the response
register's enable muxes. The routed slice has 100,069 cells besides fillers and taps, 11% of them
SLVT. About 10,200 of them are hold buffers. The repair after the tree added 8,567, against 5
in the runs before the rows moved, because that tree reached some gated branches late at the fast
corner (the worst was the request data register behind its clock gate, at -39 ps before repair).

Sign-off timing of the final slice (worst slack, ps):

====== ================ ================ ================ ================
mode   setup, slow      hold, slow       setup, fast      hold, fast
====== ================ ================ ================ ================
func   +13.5            +27.0            +118.8           +11.2
mbist  +13.5            +27.0            +118.8           +11.2
shift  +3,738           +12.8            +3,835           +6.5
====== ================ ================ ================ ================

The electrical check passes, and so does the clocks check (15 items): the mean clock arrival at
the registers is 244 ps at the slow corner, 151 ps at the fast corner, the skew 29.7 ps, the
registers on port paths lie within 18.5 ps of the mean and the clock pins' slew is at most 31 ps.
The slack check passed every item but one, which asked to remove the pending row of the slice's
slack, since nothing failed under it any more. With the row gone, the slack check passes all 54
items and the electrical check all 19.

The top-level testbench passes all 13 items with the changed RTL (sign-off's bench check of
the top on the RTL of commit 6d7cd5e): 2,000 lookups per 1,000 cycles in the workload, 1,715 for random
pages, lookup latency 6 edges, hit latency 11 edges and MBIST in 3,015 cycles. The routed netlist
is equivalent to the RTL. The slice's unit tests and the codec and memory tests pass.

Not checked
-----------

The routed slice was not yet placed in the top, so flat timing across both levels, which reads
hold 4 to 6 ps worse than the slice alone, was not run with it. The hold margin left inside the
slice is 6.5 ps in shift mode and 11.2 ps in the functional modes. Paths into the buffer macros
rest on their typical-only timing views and are estimates.
