Top clock structure and routed timing
=====================================

The first routed top (First detailed routes and flat timing) missed setup by 95.2 ps and hold by
21.0 ps, and flat timing across both levels missed setup by 61.0 ps and hold by 25.3 ps. That record
put the cause in the slices' clock pins, which hung on the top's tree like any register. Measured on
its clock tree database with placement estimates, the tree builder had in fact already allowed for the
slice's insertion from its timing view: the top's registers came at 624 ps on average at the slow corner, the slices' pins at
361 ps and so the slices' registers at 606 ps. The spread of 319 to 616 ps in that record ran from the
slices' pins to the top's registers. What the tree did not give was a structure of its own, a
measured insertion for integration, or a way to hold the slices against the top after routing.

Clock structure
---------------

The slices' pins now leave the register tree before it is built. The tree builder then clocks the
top's registers, clock gates and predictor macros alone. Where its trunk from the west pin first
splits, a branch of the flow's own leaves it: one half runs to each pair of slices and a drop reaches
each slice's pin at the middle of its north edge. The slice's insertion is read from the slice's own
clock report on its routed database (247.6 ps slow, 149.3 ps fast). Each half is then matched to the
top's registers on the mean of both corners by delay buffers at the head of the earlier side. The
balance is judged on global routes, since placement estimates left the longer half about 30 ps short
once routed (run route_top_clock1).

The slice's timing views, which the top's tree reads through the slice's pins, are written one corner
a session (each view's log reads that corner's libraries alone) and from the slice's constraints with
``FLOW_VIEWS`` set, which leaves out the port drivers.

The clock report of each routed level gives the arrival at its registers, macros and, at the top, the
slices' pins, and fails on a limit. It was seen to fail on a corner that does not exist, on a missing
slice report and on a register 38.0 ps from the mean against 35 ps.

Runs
----

=========================== ============ ============ ============ ============ =========== ============
run                         top setup    top hold     flat setup   flat hold    violations  slices
                            (ps)         (ps)         (ps)         (ps)                     from top
=========================== ============ ============ ============ ============ =========== ============
route_top (before)          -95.2        -21.0        -61.0        -25.3        0
route_top_clock1            -112.1       -4.5         -108.7       -24.1        0           +5.6 / +6.9
route_top_clock2            not timed    not timed    not timed    not timed    37
route_top_clock3            -98.3        -34.7        -124.0       -36.6        0           +29.0 / +14.5
route_top_clock4            not routed   not routed   not timed    not timed    not routed
route_top_clock5            not timed    not timed    not timed    not timed    1,429
route_top_clock6            -98.3        -34.7        -124.0       -36.6        0           +29.0 / +14.5
=========================== ============ ============ ============ ============ =========== ============

The last column is the slices' registers less the top's, mean arrival at the slow and fast corners.
Run route_top_clock1 took the branch from the split with each half balanced on placement estimates.
Its slices sat as a whole on the top's registers, but the east pair came 35 ps after the west pair
once routed. Run route_top_clock2 ran the branch first to the die centre and split it there, so the
halves matched by construction, but the detour cost five delay buffers on the register side and 30 ps
of insertion, and hold repair with a setup margin on global routes took 53,000 buffers. Detailed
routing then ended with 37 violations and extraction refused the layout::

    [ERROR RCX-0577] 34 faults of the layout; no parasitics are kept.

Run route_top_clock3 went back to halves from the split, each balanced on global routes. The halves
met each other within 4 ps on global routes and the slices as a whole came 29 ps after the top's
registers once routed.

Two further runs tried to keep the port buffers. Sign-off asks for a buffer at every port that
switches, and setup repair at the clock tree had removed the one on ``fab1_req_data[324]``. Marking the
port buffers untouchable (route_top_clock4) left hold repair only the inputs of each load, and it
stopped at its cap of 52,552 buffers with hold at -52.3 ps. Setup repair without buffer removal,
together with a second balance of the register tree's first two splits on global routes
(route_top_clock5), took 52,911 hold buffers, and detailed routing stalled at 1,429 violations after
eleven rounds, where run route_top_clock3 had come down to 616 by the fifth. It was stopped. The
branch balance had found one branch of 93 registers 35 ps early and no other, so it was not the
remedy for the spread. Run route_top_clock6 is route_top_clock3 again with the constraint fix below,
and it repeated the clock tree of route_top_clock3 to the picosecond.

Flat timing of route_top_clock6 across both levels, with each level's extracted parasitics:

======== ====================== =====================
mode     setup, slow (ps)       hold, fast (ps)
======== ====================== =====================
func     -124.0                 -36.6
mbist    -124.0                 -36.6
shift    met                    -36.6
======== ====================== =====================

The worst flat setup path runs from ``fab0_rsp_ready`` into the egress output register, and the worst
flat hold paths from ``dram2_cmd_ready`` and ``dram3_cmd_ready`` into the east slices::

    -124.0  fab0_rsp_ready -> u_egress0.fab_rsp_data (slow corner, setup)
     -36.6  dram2_cmd_ready -> u_slice2 register (fast corner, hold)

Failing paths
-------------

The clock-gate enables that the ready inputs and a slice's response valid reached are gone: no
enable of a clock gate is among the failing endpoints of any run since the RTL change. In
route_top_clock6 the failing paths are, by group:

============ ========= ======================================================================
slack (ps)   endpoints from, to
============ ========= ======================================================================
-98.3        136       ``fab0_rsp_ready`` to ``u_egress0.fab_rsp_data``
-71.4        20        ``fab1_req_valid`` to ``u_ingress1.head_entry_q``
-70.5        73        ``fab1_req_data`` to ``u_ingress1.head_entry_q``
-48.2        23        ``u_slice0/dram_cmd_set`` to ``dram0_cmd_set``
-47.2        288       ``u_slice1/dram_wr_data`` to ``dram1_wr_data``
-42.5        54        ``u_ingress0.select_copy_q`` to ``u_ingress0.head_entry_q``
-32.9        1         ``fab0_req_opcode`` to ``fab0_req_ready``
-22.8        1         ``dram2_wr_ready`` to ``u_slice2/dram_wr_ready``
-21.6        34        ``u_ingress1.head_kind`` to ``u_slice3/xreq_*``
============ ========= ======================================================================

Most of these run from a port, or to one, and carry five to thirteen hold buffers at the register's
input. Port budgets count from one register near the mean, taken at its early arrival, against each
capture at its late arrival, with no common clock path between them. On a tree of 594 ps at the slow
corner and 392 ps at the fast, the 5% derates alone take about 40 ps at the fast corner from every
input's hold, and the register tree reaches its registers 77 ps apart once routed. Hold repair pays
for both with buffers at the inputs of the port registers, where they also lie on the setup paths,
and each costs twice as much at the slow corner as it gains at the fast. The top took 47,500 hold
buffers at the clock tree and 27,900 more in the routing stage.

The DRAM controllers' ready inputs reach clock-gate enables inside the slices, which the slice's own
timing shows (``xrsp_ready`` and ``dram_wr_ready`` into gate enables, -69.0 ps). The top only passes
them through port buffers. The slice's timing view also asks for a period of 742 ps at its clock pin,
which fails at the top's minimum-period check.

Sign-off timing
---------------

The sign-off command was run on route_top_clock6 with ``--only slack,clocks,electrical``. Its first run,
on route_top_clock3, timed the top's scan inputs into slice 3's scan inputs at 709 ps in the functional
and BIST modes and missed by 560 ps. The constraints left every SI pin untimed in those modes but not a
slice's scan inputs, which the top sees as pins of the slice's timing view. They now leave those
untimed too, with the same reason. On route_top_clock6:

=========================== ========================================================================
item                        result
=========================== ========================================================================
setup, func and mbist, SS   -118.5 ps, ``fab0_rsp_ready`` to ``u_egress0.fab_rsp_data``, 1,441 of
                            25,301 endpoints
setup, TT and FF            met
hold, func, SS / TT / FF    -13.6 / -13.3 / -21.2 ps, DRAM ready inputs into the slices, 3 to 9
                            endpoints
hold, shift                 the same DRAM ready inputs
minimum period              -33.1 ps at each slice's clock pin (the slice view asks for 742 ps)
electrical                  18 of 19 items, ``fab1_req_data[324]`` has no port buffer
=========================== ========================================================================

Sign-off reads the slice through its Liberty view, which hides the slices' own late clock from the
DRAM paths, so its hold misses are smaller than those of flat timing.

The clocks group did not finish. Its audit of the functional and BIST modes at the slow corner was
still running after 40 minutes and was stopped, so that group has no verdict. The clock report's own
figures (a register up to 44 ps from the mean) suggest it would fail on the port registers' window of
5% of the period.

Spine on the strip's south edge
-------------------------------

At RTL freeze the top's registers came 636.7 ps after the west pin at the slow corner, 36.7 ps over
the budget of the integration notes, a register lay 44.2 ps from their mean against 35 ps, and hold
repair left 26,842 hold cells at the clock tree and 50,356 in the routed netlist (counted on a rebuild
of commit 5ae9b2d). Two things set that insertion. The slices' branch left the register tree's trunk
at its first split, 120 ps after the pin, and its BUFx16f cells every 126 um on thin wires took 72 ps
a step, so the east slices' pins came at 397 and 400 ps (slow corner, midway between early and late)
with no delay, and the west ones had to be held back to 439 ps. The
register tree then had to reach the slices' registers, 247 ps behind their pins, and took two delay
cells at its head to do so.

Clock structure
~~~~~~~~~~~~~~~

The port's net is taken apart before any tree is built. A spine of BUFx24 cells (SLVT) on M6 and M7
with a non-default rule of double width and spacing runs from the west pin along the strip's south
edge, with a cell every 100 um or less and one at each slice's clock pin. Each slice's pin hangs on
its tap. The top's registers, clock gates and predictor macros get a tree of their own from a root
cell at the port, built with the clock defined at that root, so that the tree builder takes in
neither the spine nor the slices, and with ``-no_gate_clones``: no clock gate is copied, so the
equivalence check sees the RTL's gates one for one. The slices are brought to the top's registers on
the mean of both corners with delay cells at their taps, and the top's root gets delay only as far
as its slow-corner mean stays within the 600 ps budget.

A shared spine with the top's tree hung on a tap (the layout that the closure review suggested) was
tried on the clock tree database and dropped. The top's tree takes about 500 ps from its own root
whatever the root's place, most of it below the 34 clock gates, whose registers span up to 480 um of
the strip (``u_predictor.u_bank3.u_wdata_gate`` drives 129 registers from x = 252 to 732 um). With the
root on the tap of ``u_slice1``, which the spine reaches 125 ps after the pin, the tree below it still
took up to 503 ps, so the top's registers would have come at about 650 ps. Trees built on each tap's
share of the sinks (``-clk_nets``) left the nets behind the gates unbuilt unless named, and then
clocked the gates from the leaves of the tree, about 300 ps below its root. The root stays at the port, so a path between
the levels shares only the pin and the first cell.

Runs
~~~~

Global routes read the spine within a few ps of its routed delay, but read the top's tree 30 to 55 ps
longer than it comes out once routed, and they move the spine's far end by up to 30 ps between two
calls. Balance rounds that chased the last few ps (two clock tree stages, not routed) therefore only
pushed every branch later, to 706 ps at the top. The delay is now worked out from one estimate, with
the top's figure taken less that difference.

================ ========================================================== ===========
run              change                                                     commit
================ ========================================================== ===========
route_top_spine1 spine every 190 um, a BUFx16f drop at each pin, balance    2722e3a
                 rounds on the mean of corners
route_top_spine2 pins on the taps, one estimate, slices 5 ps before the     working tree
                 top's registers at both corners
route_top_spine3 a cell every 100 um, slices met on the mean of corners,    working tree
                 top's delay held to the budget on global routes
route_top_spine4 the top's global-route figure taken 45 ps (slow) and 35 ps working tree
                 (fast) less
route_top_spine5 a delay cell at the top's root counted at 41 ps (slow) and  3a0e9ef
                 30 ps (fast)
================ ========================================================== ===========

The scripts of runs route_top_spine2 to route_top_spine4 were not committed, each differing from the
next only in the settings and the balance named above.

Clock report of each routed run (``make clock-report-phoebe_msc``), slow / fast corner:

================ ============= ============= ============= ============= ===========
run              top's mean    top's spread  slices' pins  balance       hold cells
                 (ps)          (ps)          (ps, slow)    (ps)          routed
================ ============= ============= ============= ============= ===========
freeze           636.7 / 427.0 44.2 / 35.6   397 to 439    +28.1 / +5.2  50,356
route_top_spine1 628.8 / 397.8 34.8 / 35.2   381 to 437    +26.6 / +22.8 39,021
route_top_spine2 543.3 / 352.3 33.1 / 23.7   309 to 367    +40.6 / +28.6 38,979
route_top_spine3 524.6 / 334.7 31.8 / 20.1   332 to 356    +65.7 / +39.7 not counted
route_top_spine4 606.9 / 394.6 31.8 / 31.6   327 to 355    -16.6 / -18.4 45,611
route_top_spine5 572.7 / 371.0 35.3 / 36.2   324 to 362    +11.3 / +1.1  42,405
================ ============= ============= ============= ============= ===========

The limits are a spread of 35 ps, a mean of 600 ps at the slow corner and a balance of 30 ps. Hold
cells are the instances of the routed netlist that hold repair inserted (names ``hold*``), at the
clock tree and in the routing stage together. The flow's own timing after routing
(``make timing-phoebe_msc TIMING_STAGE=route``, both corners in one session):

================ ============ ============ ===============================================
run              setup (ps)   hold (ps)    worst paths
================ ============ ============ ===============================================
freeze           -109.1       -18.1        fabric inputs, DRAM inputs into the east slices
route_top_spine1 -79.8        -26.2        ``fab0_req_opcode`` to ``u_ingress0.head_entry_q``;
                                           ``dram2_rd_data`` to ``u_slice2``
route_top_spine2 -97.5        -71.8        ``u_slice3/dram_cmd_set`` to ``dram3_cmd_set``;
                                           ``dram2_rd_data`` to ``u_slice2``
route_top_spine4 -89.7        -2.5         ``u_slice0/dram_wr_data`` to ``dram0_wr_data``
route_top_spine5 -75.5        -32.2        ``u_slice3/dram_cmd_set`` to ``dram3_cmd_set``;
                                           ``dram3_rd_data`` to ``u_slice3``
================ ============ ============ ===============================================

Run route_top_spine1 kept a drop cell in front of each pin, which cost 60 to 70 ps to the far slice,
and its four balance rounds added 31 delay cells. Run route_top_spine2 met each slice 5 ps before the
top at both corners on global routes, but once routed the far slice came 71 ps (slow) and 82 ps (fast)
after the top's registers, and the DRAM inputs of the east slices missed hold by up to 72 ps. The
spine is mostly wire, whose delay is the same at both corners, while the delay cells in front of the
near slices and the trees are cells, so no single setting of the delay cells meets every slice at
both corners. A cell every 100 um in place of 190 um gives the spine more cells and brings it closer
to the trees' mix. Run route_top_spine3 reached the top's registers at 524.6 ps but left the slices
65.7 ps after them, because its global routes had read the top's tree 55 ps long. Run
route_top_spine4 took that into account and put two delay cells at the root, each of which added 41 ps
once routed against the 27 ps that the estimate had counted, so the top came 6.9 ps over its budget.

Run route_top_spine5 puts one delay cell at the root and meets the budget with 27 ps to spare. The
three near slices come within a few ps of the top's registers, and the far slice, which no delay
reaches, comes 37 ps (slow) and 43 ps (fast) after them, which is what the budget leaves. The
clock report misses its spread by 0.3 ps (slow) and 1.2 ps (fast). The latest registers (606 to 608
ps at the slow corner) are the branch of one clock gate, ``u_hub_east.g_response[0].u_buffer.g_slot[1]``,
and the earliest (542 ps) are the predictor's ungated registers, so the tree itself was routed about
30 ps apart, as it was in route_top_spine4 with 31.8 ps from the same tree::

    registers count 20995 min 541.8 mean 572.7 max 608.0 skew 66.2 spread 35.3
    block_pins count 4 min 323.7 mean 337.0 max 362.4 skew 38.7 spread 25.5
    balance 11.3
    missed: a register 35.3 ps from the mean, over 35 ps

Every hold miss of the flow's timing lies on the DRAM inputs of the far slice (288 bits of
``dram3_rd_data`` and the three control inputs, 293 endpoints), because its pin came 30 to 40 ps later
once routed than on the global routes on which the routing stage repaired hold. The worst setup paths
are the slices' DRAM outputs (``u_slice3/dram_wr_data`` to ``dram3_wr_data``, -75.4 ps), which carry the
derates over both clock paths.

Sign-off timing of route_top_spine5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command was run on route_top_spine5 with ``--only slack,electrical`` (it ends SIGNOFF
PARTIAL, open on slack). Against the run at RTL freeze:

=========================== ================================== ==================================
item                        RTL freeze                         route_top_spine5
=========================== ================================== ==================================
setup, func and mbist, SS   -104.1 ps, 1,441 endpoints         -39.7 ps, 176 endpoints
                                                               (``u_ingress1.head_entry_q`` to
                                                               ``u_slice0/xreq_data``)
output setup, SS            in the above                       -8.7 ps, 70 endpoints
                                                               (``u_slice3/dram_wr_data``)
hold, SS / TT / FF          -13.6 / -13.3 / -21.2 ps           -11.9 / -33.2 / -48.7 ps, far
                                                               slice's DRAM inputs, 10 / 291 /
                                                               545 endpoints
electrical                  18 of 19 items                     19 of 19 items
=========================== ================================== ==================================

Every hold miss is on ``dram3_*`` inputs into ``u_slice3``. The clocks group, with the port-register
window, was not run. Flat timing across both levels (``make flat-timing``) gives setup -75.0 ps in the
functional and BIST modes at the slow corner (-108.6 ps at freeze) and hold -52.9 ps at the fast corner
in every mode (-18.4 ps at freeze), the hold again on the far slice's DRAM inputs.

DRAM ports
~~~~~~~~~~

The DRAM ports pass through the top to their slice, and their budgets count from the top's mean
arrival. The slice's DRAM inputs keep a minimum outside delay of 0, so their hold delay must come from
the top's stub, and the balance leaves the slices no later than the rest of the tree allows. In run
route_top_spine5 that is not enough for the far slice. Flat timing misses hold by 52.9 ps on
``dram3_rd_data`` into ``u_slice3``, at the fast corner and in every mode, with the slice's own hold cells
on the path and none in the top's stub::

    328.4  clock network delay (propagated), launch
    393.6  data arrival time, u_slice3/u_dram_rd.wdata_q[19]/D
    432.3  clock network delay (propagated), capture
    446.5  data required time

The stub's share of the DRAM budget is 40 ps at the slow corner (the plan's budgets between the
levels), and 53 ps of hold delay at the fast corner is about 85 ps at the slow one, so the pad does not
fit in the top's port buffer band. It fits in the slice, whose DRAM inputs reach their first registers
well inside the slice's 349 ps. The slice's minimum DRAM input delay is therefore to carry the top's
derate spread and the far tap's lateness at the fast corner, about -60 ps in place of 0 (the first
value of ``input_ns`` for ``dram_*`` in the slice's sign-off configuration), and the slice is to be
closed again with it. That was not done here. The outputs carry the 5% derates over the whole of both
clock paths, about 60 ps at this insertion, since the paths share only the port and the root.

Unchecked and open
------------------

The insertion aim of about 300 ps is out of reach with the slice's 247 ps and a clock pin on the west
edge. The balance is set on global routes, and no step after routing moves a slice's tap to meet the
top's registers. The slice's tree was not changed, since a change there needs the slice closed again.
The top's tree below its clock gates, about 250 ps, is the largest share of the top's insertion, and
shortening it needs the gates' registers placed closer together or gates copied with a proof of the
copies. The spread misses its limit by 1.2 ps and the far slice's DRAM inputs miss hold at the
fast corner. A step after detailed routing that measures the far tap on extracted parasitics and
pads its DRAM input stubs, or takes delay from the near taps, is the next step.

Slices clocked together
-----------------------

In run integ3 (commit 9914976) the slices' pins lay 14.1 ps apart at the slow corner but 43.1 ps apart
at the fast corner, with the far slice last, and the slices' registers came 31.5 ps after the top's at
the fast corner against the limit of 30 ps::

    block_pins count 4 min 207.1 mean 227.6 max 250.2 skew 43.1 spread 22.6
    pin u_slice0 207.1
    pin u_slice3 250.2
    balance 31.5
    missed: blocks' registers +31.5 ps from the top's, over 30 ps

The spine's arrivals on the routed database show the cause. A spine step of 95 um took 29 to 31 ps in
its BUFx24 cell and 11 to 15 ps in its wire at the slow corner, 18 to 20 ps and about 12 ps at the fast
corner, so the far slice's seven steps were about 40% wire, whose delay is the same at both corners.
The near slices were held back by delay cells alone (ten BUFx4 cells at ``u_slice0``, six at ``u_slice1``,
three at ``u_slice2``), which take 24 ps a cell at the slow corner and 14 ps at the fast. The balance on
the mean of the corners therefore met the slices at the slow corner and left the near ones early at the
fast corner. The far tap's cell and load were like those of every other step.

The slices are now clocked by a buffered tree in place of the spine. Its trunk runs from the west pin to
the midpoint of the four taps (x = 376 um) and splits there, and each half splits again at the midpoint
of its pair, so that every slice's pin is reached over 659 um of wire and seven BUFx24 cells, as the far
slice was before, and no slice needs a delay cell. The slices' delay is the same at both corners only if
their paths have the same mix of cell and wire, which the tree gives by construction. The balance then
takes every slice at their mean, because their estimates differ only by the global routes. To bring the
slices' registers within 30 ps of the top's at the fast corner as well, the wires are 0.16 um wide on M6
and M7 (the layers' first wide width, five times the minimum) with 0.096 um spacing, in place of double
width. That cut the wire of a 95 um step from about 12 ps to about 5 ps at both corners::

    clk_spine_..._buf1  A  63.5 / 38.1  Y  93.5 / 56.8
    clk_spine_..._buf2  A  99.2 / 62.5  Y 129.0 / 81.3

A first trial of the tree with a cell every 190 um on double-width wires (not committed) brought the pins
together within 4 ps but made them late, at 359 ps (slow) and 272 ps (fast), because a 190 um step took
35 to 48 ps of wire. The slices' registers came 45.9 ps and 78.6 ps after the top's, so the step went back to
100 um.

Run farclock1 (commit 8b85c5b) built the tree on the slice of run integ3. Its pins met within 1.4 ps
(slow) and 1.7 ps (fast), and the slices' registers came 9.2 ps and 19.2 ps after the top's. The flow's
timing of that database met hold at every DRAM input at the fast corner (read beats +38.4 ps, readies
+22.3 ps). It also showed where the read beats could lose their pad inside the slice. The slices' registers
come 19.2 ps after the top's at the fast corner, so the slice's constraints now hold its read beats
20 ps early in place of 60 ps (commit e5f5fbc), and the slice was built again from synthesis. Its ECO
then reported setup +13.7 ps at the slow corner, against +0.1 ps with the 60 ps pad.

The top was rebuilt on the new slice's views. In run farclock2 detailed routing ended with 251
violations, 30 of them shorts on M6 where the trunk and the branch that doubles back along it met at
x = 281 um, and extraction refused the layout (``RCX-0577``, 145 faults). Each level of the tree now runs
4 um north of the one before. Run farclock3 then routed with no violations, but the rebuilt top's own
tree came 35 ps (slow) and 27 ps (fast) earlier than its global routes had read it, after the 45 ps and
35 ps already taken off. Only one delay cell went to the root, and the slices' registers came 46.8 ps
and 41.9 ps after the top's. Run farclock4 (commit 15bf2f1) takes the top's figure 80 ps (slow) and 62
ps (fast) less, as measured in farclock3, and puts two delay cells at the root.

Clock report (``make clock-report-phoebe_msc``), slow / fast corner:

============= ============= ============= ================= ================= =========== ========
run           top's mean    top's spread  slices' pins      slices' pins      balance     hold
              (ps)          (ps)          slow (ps)         fast (ps)         (ps)        cells
============= ============= ============= ================= ================= =========== ========
integ3        568.5 / 349.9 22.1 / 12.7   335.3 to 349.4    207.1 to 250.2    +28.9/+31.5 36,785
190 um trial  565.7 / 347.8 21.0 / 12.3   356.9 to 360.7    270.6 to 274.2    +45.9/+78.6 not
                                                                                          counted
farclock1     567.9 / 349.8 22.3 / 11.7   323.7 to 325.2    214.4 to 216.1    +9.2/+19.2  36,935
farclock2     not routed
farclock3     533.3 / 329.8 28.8 / 15.8   324.3 to 325.5    215.4 to 216.6    +46.8/+41.9 not
                                                                                          counted
farclock4     557.3 / 343.7 29.6 / 16.4   326.6 to 330.0    218.0 to 220.7    +25.8/+30.8 37,894
============= ============= ============= ================= ================= =========== ========

Runs farclock1 to farclock4 were each taken through detailed routing and the ECO stage. Hold cells are
counted in the final DEF as in run integ3 (names ``hold*`` and the clock delay cells), and for farclock1
in the ECO database. The ECO stage's report after its repairs:

============= ================ ================ ============== ==================
run           setup, slow (ps) hold, fast (ps)  pins over      router violations
                                                a slew limit
============= ================ ================ ============== ==================
integ3        -119.6           +1.5             1              0
farclock1     -107.3           +10.1            6              0
farclock3     -88.0            +9.1             2              0
farclock4     -75.0            +7.2             0              0
============= ================ ================ ============== ==================

In farclock4 the slices' registers come 30.8 ps after the top's at the fast corner, 0.8 ps over the
limit, so the clock report still fails there. The slices' pins now come together at both corners, and
what is left is the top's own tree, which the global routes read 60 to 100 ps longer than it comes out
once routed. That difference moved by 35 ps between farclock1 and farclock3, whose tops differ in their
placement and the slice's views. The root's delay is therefore set from an estimate that is off by about as much as one
delay cell. The equivalence check of the top (``make equiv-phoebe_msc THREADS=4``) ends at exit 0 on
farclock4, since no clock gate is copied.

The placement estimates on which the top repairs hold price the spine's wires at the layers' minimum
width. In farclock1 the DRAM stubs got hold delay for a slice clock about 30 ps later than routed, so
their read beats met hold at the fast corner by 38.4 ps and missed setup at the slow corner by 34.4 ps
(``dram3_rd_data[52]`` into ``u_slice3``, two hold buffers in the stub), and the readies by 32.9 to 39.9 ps.

Slew at the ECO stage
~~~~~~~~~~~~~~~~~~~~~

The pins over their slew limit after the ECO are loads of buffers that the ECO's own design repair put in.
In farclock1 ``load_slew24894/A`` (365.0 ps) is driven by ``load_slew74146``, which the ECO inserted at
(376.2, 163.1) um, 62 um from its load by the placement, but its net came out of the ECO's route with
33.9 fF of wire, about three times that length, around the congested middle of the strip. In integ3
``load_slew25245/A`` was the same case (``load_slew72816``, 33.7 fF for 62 um). Design repair judges the
nets it makes on placement estimates, so its 5% slew margin does not cover a route of three times the
distance, and no repair follows the ECO's route. In farclock4 no pin is over its limit, but nothing in the
flow prevents the case, and a sizing pass on the extracted wires after the ECO's route was not written.

Not run or open
~~~~~~~~~~~~~~~

The clock report of farclock4 misses its fast-corner balance by 0.8 ps. The top's hold repair on
placement estimates still over-pads the DRAM stubs. Flat timing and the slice's sign-off were not run on
the new slice, nor the flow's DRAM path timing on farclock4.

Sign-off of farclock4
~~~~~~~~~~~~~~~~~~~~~

The sign-off command was run once, on farclock4, with ``--only slack,electrical`` (SIGNOFF FAIL, only
because the pending row of the top's electrical items no longer matches a miss)::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row phoebe_msc:electrical: remove the row
    OPEN  slack        58 of 63 items passed
            fail setup/func/SS: -0.056492 ns, u_hub_east.g_response[1].u_buffer.select_copy_q[2] to
                 u_egress1.fab_rsp_data[291]; 136 of 25353 endpoints miss, by 1.848 ns in all
            fail hold/func/FF: -0.014273 ns, dram2_cmd_ready to u_slice2/dram_cmd_ready; 8 of 25352
                 endpoints miss, by 0.07977 ns in all

=========================== ================================== ==================================
item                        integ3                             farclock4
=========================== ================================== ==================================
setup, func and mbist, SS   -96.1 ps, 803 endpoints, 9.74 ns   -56.5 ps, 136 endpoints, 1.85 ns
hold, FF, every mode        -6.4 ps, 98 endpoints              -14.3 ps, 8 endpoints
                            (``dram3_wr_ready``)               (``dram2_cmd_ready``)
electrical                  slew 0.3586 ns at one pin          every slew, capacitance and
                                                               fanout item passes
=========================== ================================== ==================================

The top's hold at the DRAM readies still misses at the fast corner, now at a near slice, because the
slices' registers come 30.8 ps after the top's there and the readies carry no pad in the slice. The
slice's sign-off was not run on the rebuilt slice (commit e5f5fbc), so its DRAM read setup is known only
from the flow's ECO (+13.7 ps).

Balance on the routed top
-------------------------

In the release (commit d73bc12, the layouts of run integ4) the clock report of the top failed at both
corners, and sign-off missed setup by 65.6 ps, worst at the DRAM readies::

    registers count 21047 min 502.5 mean 528.4 max 544.0 skew 41.5 spread 26.0
    block_pins count 4 min 324.6 mean 326.8 max 329.7 skew 5.1 spread 2.9
    block_registers count 18691 min 554.2 mean 566.2 max 589.9 skew 35.7 spread 18.2
    balance 37.8
    missed: blocks' registers +37.8 ps from the top's, over 30 ps

At the fast corner the top's registers came at 331.7 ps, the slices' pins at 217.5 ps and the slices'
registers at 362.9 ps (+31.2 ps). Run topclk1 moved the balance onto the routed layout. It met the
clock report but made sign-off worse, because sign-off reads the slices' branch differently from the
flow's extraction, and it was taken back.

Estimates of the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage sets the root's delay from global-route estimates. On the clock tree database of the
release these read the top's registers 71 ps (slow) and 55 ps (fast) later than the flow's extraction
of the routed top, and the slices' pins 98 ps and 96 ps later. The stage takes 80 ps and 62 ps off the
top's figure only, so it saw the slices about 100 ps behind the top, and the budget check, priced on the
same estimate, allowed a single delay cell at the root. Two global routes of the same database gave the
top's mean 25 ps apart. Placement estimates, on which both hold repairs run, read the slices' pins
25.5 ps and 37.7 ps late and the top's registers 21.6 ps and 17.3 ps late:

=========================== ========================= ========================= ==================
figure, slow / fast (ps)    placement estimates       global routes             routed, extracted
=========================== ========================= ========================= ==================
top's registers, mean       550.0 / 349.0             599.3 / 387.1             528.4 / 331.7
slices' pins, mean          352 / 255                 425 / 313                 326.8 / 217.5
=========================== ========================= ========================= ==================

The readies' hold buffers were put in by the routing stage's hold repair (``hold78015``, ``hold78016``
and ``hold83905`` to ``hold83907`` on ``dram0_wr_ready`` are not in the clock tree database). On the
flow's extraction of the routed release top that input met hold at the fast corner with 32.9 ps to
spare and missed setup at the slow corner by 68.0 ps.

Run topclk1
~~~~~~~~~~~

Run topclk1 (commit fa98b68) gave the top a routing script of its own that ran the shared routing
steps and then balanced the clock on the flow's extraction. It measured the mean arrival at the top's
registers and at the slices' registers at both corners, put the number of whole delay cells at the root
that left the worse corner closest within the 600 ps budget, and routed the changed nets again. It then
walked the buffers in front of every slice input that missed setup and took out each hold buffer whose
worst hold path at the fast corner kept 5 ps without it::

    routed balance: slow top 528.4 slices 566.2 balance +37.8
    routed balance: fast top 331.7 slices 362.9 balance +31.2
    routed balance: 1 delay cells at the root, 36.8 / 19.8 ps each, worse corner 11.4 ps
    routed balance: slow top 554.0 slices 566.2 balance +12.3
    routed balance: fast top 346.5 slices 362.9 balance +16.4
    routed balance: 4788 hold buffers taken out

At least 4,674 of the 4,788 hold buffers had been put in by the routing stage's hold repair, most of
them on the read beats (``dramN_rd_data``) and the readies. The changed nets routed without violations.
Sign-off (``--only slack,electrical``, nine minutes) then read::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        58 of 63 items passed
            fail setup/func/SS: -0.08348 ns, u_ingress0.head_entry_q[26]$_DFFE_PP_/QN to
                 u_slice3/xreq_data[7]; 366 of 25353 endpoints miss, by 6.463 ns in all
            fail hold/func/FF: -0.017477 ns, dram1_rd_data[173] to u_slice1/dram_rd_data[173];
                 1069 of 25352 endpoints miss, by 9.151 ns in all

=================================== ============================== ==============================
figure                              release (d73bc12, integ4)      topclk1 (fa98b68)
=================================== ============================== ==============================
top's registers, mean, slow / fast  528.4 / 331.7 ps               554.0 / 346.6 ps
slices' registers from the top's    +37.8 / +31.2 ps (fails)       +12.3 / +16.4 ps (passes)
ECO stage, setup after, slow        -68.0 ps, 313 ends             -73.0 ps, 507 ends
ECO stage, hold after, fast         +4.1 ps                        +4.0 ps
flat timing, setup, func and mbist  -94.0 ps (dram0_wr_ready)      -73.1 ps (payload to slice 3)
flat timing, hold, every mode       +4.1 ps                        +2.3 ps
sign-off setup, func and mbist, SS  -65.6 ps, 163 ends, 2.19 ns    -83.5 ps, 366 ends, 6.46 ns
sign-off hold, FF, every mode       +5.5 ps                        -17.5 ps, 1069 ends, 9.15 ns
sign-off electrical                 19 of 19                       19 of 19
hold cells in the final DEF         29,250 (integ4 record)         24,376
memory paths (make memory-paths)    met                            met
equivalence (make equiv-phoebe_msc) exit 0                         exit 0
=================================== ============================== ==============================

The clock report, flat timing, the memory paths and equivalence are the project's make targets on each
layout. The release's clock report and ECO report were read again on the seeded build of this work and
matched the release figures.

Sign-off reads the slices' branch as narrow wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The branch to the slices is routed with the non-default rule ``clock_spine`` (0.16 um wide on M6 and M7),
and the DEF carries the rule on each of its nets. The flow's extraction honours the width and sign-off's
own extraction does not. One 92 um step of the branch, in the flow's ``final.spef`` and in sign-off's
``SS.spef`` and ``FF.spef`` of the same layout:

====================================================  ====================  ====================
net                                                   flow (ohm, fF)        sign-off (ohm, fF)
====================================================  ====================  ====================
``clk_spine_u_slice0_u_slice1_u_slice2_u_slice3_1``   393.0, 25.4           1,286.3, 13.5
``clk_spine_u_slice0_u_slice1_2`` (a split)           766.3, 53.5           2,647.0, 29.0
====================================================  ====================  ====================

Sign-off's figures are those of minimum-width wires. The slices' pins therefore come 13.7 ps later in
sign-off's timing at the slow corner (``u_slice3/clk`` early, 322.8 ps against 309.1 ps) and 37.1 ps later
at the fast corner (``u_slice1/clk`` late, 265.4 ps against 228.3 ps) than in the flow's. Placement
estimates also price the branch as narrow wires, so the routing stage's hold repair had padded the
slices' inputs for about the clock that sign-off sees, and the pads that topclk1 took out on the flow's
extraction were needed at sign-off. The clock report, the flat timing and the ECO stage read the flow's
extraction, so none of them showed this.

Timed with sign-off's parasitics in the flow's timer, the topclk1 layout gave the readies setup
-37.8 ps (``dramN_cmd_ready``) and -17.5 ps (``dramN_wr_ready``) together with hold -16.6 ps and
-20.4 ps, and the read beats setup +48.9 ps with hold -21.2 ps. The release layout meets hold and misses
setup at the readies by 65.6 ps at sign-off. As sign-off reads the clock, no hold buffer count closes the
readies: the slices' registers would have to come earlier against the top's at the fast corner, and a
delay cell at the root costs the crossbar's paths into the slices 25.6 ps at the slow corner for 14.8 ps
at the fast one.

The flow change of run topclk1 was therefore taken back (commits 5695fa9 and f471c19), and the build
was made again at the branch's head, which repeated the release layout.

Tried and not taken
~~~~~~~~~~~~~~~~~~~

* Pi models of the slices' branch with the wide wire's resistance and capacitance (4.1 ohm and 0.24 fF a
  micron), set on each of its nets after the placement estimate. With a sixth of the capacitance at the
  driver they read the slices' pins 77 ps early (247 ps against 324.6 ps at the slow corner), and with
  nine tenths 21 ps (slow) and 13 ps (fast) early. Narrow-wire models set on the extracted top did not
  bring the flow's arrivals to sign-off's either (285.6 ps against 322.8 ps at the slow corner).
* The routing stage with its hold repair moved after detailed routing and the balance, on extracted
  wires. The repair found 1,070 ends under its margin of 5 ps and put in 13,047 hold buffers, twice the
  6,298 of the repair before routing, and 21,156 nets lost their routes. The run was stopped before
  they were routed again. In that layout the slices' pins also came 24 ps later than in the release
  (balance +61.2 / +56.3 ps before the root's cell), since the branch's routes changed with the rest.
* Sizing alone (``repair_timing -setup -sequence size``) on the extracted wires of topclk1 changed no
  cell on the payload paths.
* One delay cell in front of slice 3's clock pin alone, on a copy of topclk1. The payload to slice 3
  improved to -44.3 ps and the worst path became the west hub into the egress of port 0 (-48.9 ps), but
  slice 3's read beats missed hold by 14.0 ps in the flow's own timing.

Branch at the default width
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run topclk2 is the release with the branch's rule narrowed to the layers' default width on M6 and M7,
its spacing kept (one line of the tree script, not committed; built in a separate build folder from
the release's placed top, so route and ECO are the release's steps). The two extractions then agree on
the branch (1,318.5 ohm and 14.4 fF in the flow, 1,325.6 ohm and 13.7 fF at sign-off, on the same 92 um
step), and the clock report shows what sign-off sees::

    slow  registers mean 524.7  block_pins mean 328.4  block_registers mean 567.8  balance 43.1
    fast  registers mean 329.2  block_pins mean 235.1  block_registers mean 380.5  balance 51.3

The tree stage again put one delay cell at the root. Sign-off (``--only slack,electrical``)::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.057375 ns, dram2_cmd_ready to u_slice2/dram_cmd_ready;
                 703 of 25353 endpoints miss, by 6.951 ns in all
    figures: setup_slack_ns=-0.057375 hold_slack_ns=0.000204

=================================== ============================== ==============================
figure                              release (d73bc12, integ4)      topclk2 (trial)
=================================== ============================== ==============================
slices' registers from the top's    +37.8 / +31.2 ps               +43.1 / +51.3 ps
top's registers, mean, slow / fast  528.4 / 331.7 ps               524.7 / 329.2 ps
ECO stage, setup after, slow        -68.0 ps, 313 ends             -59.8 ps, 807 ends
sign-off setup, func and mbist, SS  -65.6 ps, 163 ends, 2.19 ns    -57.4 ps, 703 ends, 6.95 ns
sign-off hold, worst               +5.5 ps                        +0.2 ps
hold cells in the final DEF         29,250 (integ4 record)         29,514
=================================== ============================== ==============================

With the flow reading the branch as sign-off does, the slices' registers come 43 ps (slow) and 51 ps
(fast) after the top's, and the worst path is still a DRAM ready. The narrow branch is not taken
either: it fails the clock report by more, and its total of failing setup is three times the release's.

Open
~~~~

The flow and sign-off must read the slices' branch alike before any balance set in the flow holds at
sign-off. Either the branch is drawn at the default width, as in run topclk2, whose clock report then
gives sign-off's view (+43.1 / +51.3 ps), or sign-off's extraction of non-default-width wires is listed
as a fault of the command with the figures above. Under sign-off's reading the readies need the slices' registers earlier against the
top's at the fast corner than the present branch gives. The crossbar's payload from the west ingress
to slice 3 (550 ps from the register's clock pin, eight BUFx3 and one BUFx6f stage) leaves no setup for
a later top. The sign-off command's clocks group, the gate-level runs and the whole sign-off were not run on
topclk1 or topclk2, nor flat timing and the memory paths on topclk2.
