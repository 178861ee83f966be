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

Unchecked and open
------------------

The hold misses at the fast corner in flat timing lie on the DRAM inputs of the east slices, whose
pins come 11 ps after the west pair's at that corner, and on the fabric inputs. A tree with less spread after routing, or a tree whose gated
branches are matched on global routes as the slices' branch is, is the next step. The insertion aim
of about 300 ps is out of reach with the slice's 248 ps and a clock pin on the west edge.
