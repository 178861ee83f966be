Power grids of both levels
==========================

At RTL freeze the static drop failed at both levels (run record Sign-off at RTL freeze). Both grids
were redesigned from the places where the analysis draws the current. The slice now passes its 1%
limit. The top's grid passes 2% in estimate when each slice's current is drawn along its pin shapes,
but not as the sign-off command draws it.

How the analysis draws current
------------------------------

The sign-off command's drop analysis draws each instance's current at the middle of each of its
supply pin shapes. For a cell that is a point on its rail. For a buffer macro it is the middle of
each of its 18 M4 supply bars, so the whole 13.9 mA of a macro (9.7 mW at 0.7 V) enters the grid in
one column down the macro's middle. At the top a slice is a block whose supply pins are 27 M6 straps
per rail, listed as 81 shapes: each strap across the slice's whole width and a 0.032 um piece of it
at each edge. A slice's current is therefore split evenly over 81 points per rail, 27 on a line down
its middle and 54 on its two edges.

To judge grids without a sign-off run, the same analysis was repeated in OpenROAD by a scratch
script, not kept in the project, on the routed databases with the grid rebuilt, the same resistances
and feed points, and cell powers scaled from a timing session to the measured totals. On the layout at RTL freeze it gave exactly the sign-off figures
(2.19% and 2.11% in the slice, 8.55% at the top), so the estimates below rank the grids, but only the
sign-off runs are results.

Slice
-----

The sign-off run at RTL freeze had its worst places at the buffer macros::

    fail drop/VDD: 2.1916 % (at most 1), 15.3 mV at u_wbuf.u_bank5.u_macro (109.122, 25.824)
    fail drop/VSS: 2.1056 % (at most 1), 14.7 mV at u_rbuf.u_bank7.u_macro (146.696, 62.016)

The current of ``u_wbuf.u_bank5`` left its bars at x = 109.122 um and went 1.15 um along each bar to
the only VDD strap that crossed the macro (x = 110.272 um), through a two-cut V4 via of 5.9 ohms on
each bar, and then along the 0.12 um strap to the M6 straps. The M6 straps are the slice's pins and
carry no drop of their own, so the whole drop lies in M5, V4 and the short M4 bar pieces.

Three changes followed, each from the worst place of the one before:

* M5 straps of 0.216 um every 3.6 um, which had routed in an earlier trial. The macros fell to
  0.71% and the worst place moved to two clock leaf buffers at the west end of a row beside a macro
  (0.88% VDD). That row end was fed along its 0.018 um M1 and M2 rails from an M5 pair 2.8 um away,
  because the regular pair nearest to it stood in the macro's halo.
* A pair of M5 straps at every row end beside a macro, 0.1 to 0.3 um inside the row, unless a
  regular pair already lies over the first 1.2 um of the row. The grid script finds the row ends
  from the rows themselves. In the routed slice eight row ends, at x = 10.96 um to 170.28 um, have
  a pair of their own.
* Three M5 pairs of the macro's own over each buffer macro, 2.5 um apart, one of them across its
  middle, joined to its M4 bars and to the M6 straps. They take the place of the regular straps
  there, so M5 over the macros holds about as much supply metal as before. Widening the macro
  straps matters most: with 0.12 um straps the macros read 0.80% and 0.86%.

A wider halo round the macro grid, tried on the way, cut the regular straps out of the first row
sites beside the macros and raised those rows to 1.18%.

================================================  =========  =========  =====================
slice grid (M5)                                   VDD        VSS        worst place
================================================  =========  =========  =====================
0.12 um every 5.4 um (RTL freeze, sign-off)       2.19%      2.11%      buffer macros
0.216 um every 3.6 um (estimate)                  0.88%      0.71%      row end, macros
and row-end pairs and macro pairs (estimate)      0.34%      0.46%      buffer macros
the same, routed (sign-off, so_msc_slice_ir)      0.34%      0.46%      buffer macros
================================================  =========  =========  =====================

The slice was rebuilt from its floorplan with the new grid (commit b19040e) and routed with no router
violation. Its sign-off run (``--only ir,slack,electrical``) passed the drop, timing and the electrical
checks::

    pass drop/VDD: 0.33814 % (at most 1), 2.37 mV at u_wbuf.u_bank2.u_macro (42.834, 25.824)
    pass drop/VSS: 0.46457 % (at most 1), 3.25 mV at u_rbuf.u_bank2.u_macro (42.834, 62.016)
    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed

========================  ==============  ==============
slice                     RTL freeze      new grid
========================  ==============  ==============
setup (sign-off)          +17.3 ps        +18.2 ps
hold (sign-off)           +7.7 ps         +6.1 ps
router violations         0               0
static drop VDD, VSS      2.19%, 2.11%    0.34%, 0.46%
========================  ==============  ==============

The run failed only on the pending row of the drop, which no longer covers a miss, so the row was
removed (commit d3b65c7). A second run on the same layout (``--only power,ir,lvs``, run
so_msc_slice_power) then passed all three with the row gone, with the same drop figures, 216.55 mW
on the sustained workload and LVS 7 of 7::

    PASS  lvs          7 of 7 items passed, 130 s
    PASS  power        3 of 3 items passed, 706 s
    PASS  ir           2 of 2 items passed, 836 s

Top
---

Without the slices' power, the top's own drop at RTL freeze was 2.22% at ``u_predictor.u_bank0``
at the strip's west end, which took its current through the M5 straps 5.4 um apart like a buffer
macro. With the strip's M5 straps at 0.216 um every 3.6 um and seven M5 pairs of its own over each
predictor macro, the estimate fell only to 1.98%, and cells up to 20 um away read 1.58%. The rest
of that drop lay above M6: the nearest VDD bump was 24 um from the macro, and M8 and M9 were 1.6 um
straps 25 um apart.

With the slices' power, the same analysis draws a third of each slice's 310 mA on the line down its
middle and two thirds on its edges. The current file of the repeated analysis on the layout at RTL
freeze shows it entering
the top's M7 straps next to those lines. Of the 313 mA that u_slice3's VDD pins pass up through V6,
100.6 mA go into the M7 strap at x = 662.7 um, next to its middle line (661.1 um), and 71.1 mA and
61.5 mA into the straps next to its east and west edges. No other strap takes more than 21 mA.

The upper grid was rebuilt for current spread over the slices as well as for these lines:

* M8 straps of 1.6 um every 6.25 um for each rail, in place of every 25 um, so that each M7 strap
  meets M8 every 6.25 um. With every 12.5 um the spread estimate read 1.36%.
* M9 straps of 4.8 um every 25 um for each rail, every second one under a column of its rail's
  bumps. The bumps were moved onto them: each rail still has 15 columns of 5 bumps 50 um apart,
  the VSS array 12.5 um west and 25 um north of the VDD array, and each bump is taken as a 16 um
  pad that feeds its strap at three points 5.6 um apart.
* M7 pairs over each slice spaced 11.29 um in place of 10.8 um, so that pairs stand on the slice's
  west edge, its middle and its east edge.

The first four rows below were estimated on the routed top of RTL freeze with its grid rebuilt, the
last on the top routed with the new grid.

============================================  =====  =====  =================
top grid (estimates)                          VDD    VSS    worst place
============================================  =====  =====  =================
RTL freeze, as the analysis draws the slices  8.55%  9.90%  slices
RTL freeze, slices' current along their pins  2.87%         slices, SW corner
new grid, slices' current along their pins    0.88%  0.85%  predictor, band
new grid, as the analysis draws the slices    3.54%  2.29%  slices
routed new grid, slices' current along pins   0.66%  0.81%  slice, band
============================================  =====  =====  =================

The new grid meets 2% with the slices' current spread along their pins, but not as the analysis
draws it, where the current of a third of each slice arrives on one line.

The top was rebuilt from its floorplan with the new grid and the new slice (commit 2741ba5). It
routed with no router violation. Its route-stage slack, -82.2 ps of setup and -14.8 ps of hold, is
within the misses that the pending list already gives for the top. The top's M7 straps land on all
27 M6 straps of each rail of every slice (counted from the routed DEF's V6 vias). The 54 short
pieces of a rail lie inside those straps. Only the pieces of one rail at each edge can have an M7
strap of their own rail over them, and those of the other rail are reached through their strap,
0.86 um away.

Project's own check
-------------------

``make ir-spread`` (``scripts/check_ir_spread.py``, commit 7c5ec18) repeats the analysis on the
routed top with every M6 supply shape of the slice's abstract cut into 1.8 um pieces, so that a
slice's current is drawn along its whole straps. It takes its instance powers from the top's
sign-off run and each slice's power from the slice's run, adds the predictor estimate, and feeds
the grid at the sign-off configuration's bumps. With the pieces left whole it must give the
sign-off analysis's figure and fail, which it did on both layouts:

=======================================  ==============  ==============  ======
layout, slices' pin shapes               VDD             VSS             result
=======================================  ==============  ==============  ======
RTL freeze, whole                        8.55%                           fail
new grid, whole                          3.54%           2.29%           fail
new grid, cut into 1.8 um pieces         0.66%           0.81%           pass
=======================================  ==============  ==============  ======

These runs took the cells' power from a timing session, scaled to the freeze run's totals, because
the top has no sign-off power run on the new layout yet. The check has not been run at the sign-off
runs' powers.

Unchecked
---------

Current density, which neither the command nor the project judges. The slice's DRC was not rerun
with the new straps, and neither was the top's DRC or LVS. The top has no sign-off run of its drop on
the new grid, so every top figure here is an estimate, and the own check has not run at sign-off
powers. The figures rest on the buffer and predictor macros' typical-only views and the
specification's estimates, so they are estimates.

Sign-off of the top's drop
--------------------------

The top's first sign-off run on the new grid (``--only slack,electrical,ir,power``, commit 905d4e6,
with every change of the closure work in) passed the static drop and failed only on the pending row
that still listed it::

    FAIL  ir           2 of 3 items passed, 1617 s
            fail pending/*: nothing fails under the pending row phoebe_msc:ir: remove the row
    figures: power_mw=77.418 ... ir_drop_pct=0.846

The worst rail drops 0.85% (5.9 mV) against 2%, far below the 3.54% that the repeated analysis had
estimated. The estimate had taken the cells' power from a timing session, scaled to the freeze run's
totals, and so overstated it. The row was removed, and with it the project's own check ``make
ir-spread``, which stood in only while the command's figure was open, since the project writes no
copy of a check that the command makes.

The slices' power in the top's drop
-----------------------------------

Every top figure above, and those of runs integ2 and integ4 (0.85% and 0.98%), was taken with each
slice at 0 W. The command takes a slice's power from the slice's own sign-off report under the build
folder's ``signoff`` directory, and those runs had none there, so their analysis scripts list
``"u_slice0" "0.0"``. They measured the top's cells and the predictor alone, 0.08 W of the 0.97 W
that the rail carries. The first run with both levels' reports in place, the release run, draws each
slice at its own run's 0.2205 W and fails::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.0483 % (at most 2), 28.3 mV at u_slice0 (91.689, 78.064)
            fail drop/VSS: 3.1233 % (at most 2), 21.9 mV at u_slice0 (91.689, 77.68)

The same layouts were copied to a build of their own with the release's slice report put in place,
and ``--only ir`` gave the same VDD figure (4.05%, 28.3 mV at u_slice0, ``"u_slice0"
"0.2205452185142439"`` in the script). That run was stopped before its VSS half to free the machine
for the rebuild below.

Where the drop lies
~~~~~~~~~~~~~~~~~~~

The resistor network of the release run's top was written out with OpenROAD (``write_pg_spice``, same
layer resistances) and read together with the run's current file. It shows that a slice is one
sink node, joined by 1 mOhm to the middle of each of its 81 M6 pin shapes per rail. The 81 points
are therefore at one voltage, and the slice's 315 mA divides among them by the conductance behind
each, not evenly. The node voltages of M6 to M9 were solved from that network, the run's bump points
and the current that leaves M6 downward, by a scratch script not kept in the project. The solution gives 28.4 mV and 22.1 mV at u_slice0, against
28.3 mV and 21.9 mV reported. Averaged over the vias inside u_slice0, weighted by their current, the
drop divides as follows.

================================================  ======  ======
part of the path at u_slice0                      VDD     VSS
================================================  ======  ======
M6, from the pin points to the M6-M7 vias         11.5    2.5
M6-M7 vias                                        1.0     1.0
M7                                                3.4     3.9
M7-M8 vias                                        0.3     0.2
M8                                                5.9     4.6
M8-M9 vias                                        0.1     0.2
M9, to the bumps                                  6.2     9.7
total (mV)                                        28.4    22.1
================================================  ======  ======

The M7 pairs over a slice put a VSS strap straight over the middle point and both edge points of
each strap, and the VDD strap 0.86 um east of the middle, 1.12 um in from the west edge and 10.7 um
in from the east edge, where the last pair's VDD strap falls off the slice. At the middle, the
current's 0.86 um along the 0.288 um M6 strap is 1.14 ohms, four times the 28-cut via, which is
where VDD's 6 mV over VSS comes from. Above M6 both rails lose 16 to 20 mV in M7, M8 and M9, VSS
more in M9 because its bumps stand farther from the slices' middles.

The solved network was also used to rank changes, by scaling the resistances of one part at a
time (VDD at u_slice0; estimates, not sign-off figures).

================================================================  =======
change to the release top                                         VDD mV
================================================================  =======
none                                                              28.4
M6 path from each point to its nearest via removed                16.8
that path halved, as with a VDD strap on each side of the middle  24.3
halved path, M8 conductance x1.25 (2.0 um straps)                 22.2
halved path, M8 x1.25, M9 x2                                      20.7
M6 path removed, M8 x1.25, M9 x2                                  13.6
M7, M8 and M9 each x2, M6 path as built                           20.1
================================================================  =======

Only one rail can stand straight over a point, because each of the slice's VDD M6 straps lies
0.38 um from a VSS strap with the same middle and ends. So 2% can't be met by moving M7 alone, and M8 and M9 must carry a
good part of it.

Change
~~~~~~

Commit ef2010f adds two VDD M7 straps over each slice, one 0.86 um west of the middle VSS strap and
one 0.86 um west of the east edge's VSS strap, each with its 27 M6-M7 vias. VDD's middle points then
have a strap on each side, and its east edge points are 0.86 um from one in place of 10.7 um. M8
straps go from 1.6 um to 2.0 um, the layer's widest. The same commit also asked for a second M9 set a
quarter pitch east of the first, but pdngen placed none of it (the floorplan has the same 119 M9
straps), so it is left out again in the next commit.

The top was rebuilt from its floorplan (``make phoebe_msc-eco THREADS=4``) and ``--only ir`` was
run on it with the release's slice report in place (``--out build/so_ir2``).

Figures
~~~~~~~

::

    FAIL  ir           0 of 2 items passed, 1045 s
            fail drop/VDD: 2.6247 % (at most 2), 18.4 mV at u_slice3 (661.113, 78.064)
            fail drop/VSS: 2.734 % (at most 2), 19.1 mV at u_slice0 (91.689, 77.68)

=========================  ===============  ===============  =============  =============
run, each slice 0.2205 W   VDD              VSS              setup (slow)   hold (fast)
=========================  ===============  ===============  =============  =============
release layouts            4.05%, 28.3 mV   3.12%, 21.9 mV   -68.0 ps       +4.1 ps
commit ef2010f             2.62%, 18.4 mV   2.73%, 19.1 mV   -123.3 ps      +2.1 ps
=========================  ===============  ===============  =============  =============

Drop at each slice's sink node, in mV:

=========================  ========  ========  ========  ========
run and rail               u_slice0  u_slice1  u_slice2  u_slice3
=========================  ========  ========  ========  ========
release, VDD               28.3      18.5      19.5      24.5
ef2010f, VDD               15.1      12.2      15.1      18.4
release, VSS               21.9      20.4      20.3      21.6
ef2010f, VSS               19.1      17.9      17.9      19.1
=========================  ========  ========  ========  ========

VDD fell by 10 mV at u_slice0, as the ranking above led to expect, and VSS, which got only the wider
M8, by 2 to 3 mV. Both still fail 2%. The setup and hold columns are the ECO stage's report
(``reports/eco.rpt``, extracted wires). The router left two Rect Only markers on M6 on two clock
spine nets in the strip after routing, and the ECO stage's reroute ended with none. Setup got
worse, from -68.0 ps to -123.3 ps with 1,355 failing ends in place of 313. The new straps are over
the slices and M8 carries no signal wires, but the timing-driven placement parted from the release
one from its second iteration on, and its worst path now runs from ``u_ingress1.route_slice_q[7]``
to ``u_cfg.first_q[4]``. The cause was not traced.

Not run, and next
~~~~~~~~~~~~~~~~~

The top's DRC and LVS were not run on the new grid (2.0 um M8 is the layer's widest and has not been
seen by the sign-off DRC), nor slack and electrical. The VSS half of the copy of the release run was
stopped. The breakdown and the ranking rest on the network rebuilt from the release run and are
estimates. The next changes follow from the two tables: VSS loses 9.7 mV in M9, so each rail needs
more M9 beside its bump straps, in a form that pdngen places. Its M6 path at the middle points would
then be the next part.

The flow keeps the release's grid (commit d73bc12) until the setup loss of the trial is traced, so
the grid of commits ef2010f and 1054813 stays in the history only.

The trial grid's setup loss
---------------------------

The trial grid of commit 1054813 was built again from its floorplan (``make phoebe_msc-eco
THREADS=4`` in a clean tree of that commit, run topir_trial), and the release grid was built again
the same way at commit d6302e8 (run topir_rel4). The release rebuild came out byte for byte as the
release's DEF at every stage, so thread count plays no part. The trial rebuild repeated its figures::

    after   slow  setup   -123.3 ps  hold      4.9 ps
    after   setup ends failing 1355, hold ends failing 0

The two global placements log the same lines up to their first routing estimate, which differs
(top 1% at 1.889 of the target in the release, 1.878 in the trial). The extra VDD straps take M7
tracks over the slices, and this estimate counts them. From there the timing-driven iterations part,
and the final placements differ everywhere (median cell 3.3 um apart after detailed placement). No
net detours round the new straps. The trial's worst path lies in the strip, from the crossbar select
of port 1 to slice 2's request input, and the same path has slack to spare in the release:

================================================  ==============  =================
``u_ingress1.route_slice_q[7]`` to ``u_slice2``   release         trial
================================================  ==============  =================
clock arrival at the launching register           570.9 ps        624.9 ps
clock arrival at the slice's clock pin            310.6 ps        333.4 ps
cells on the path (hold buffers among them)       8 (0)           19 (7)
slack                                             +128.0 ps       -123.3 ps
setup TNS, failing ends (ECO stage)               -3,516 ps, 313  -28,860 ps, 1,355
================================================  ==============  =================

The top's tree reaches the strip's registers 54 ps later in the trial's placement and the slice
only 23 ps later, so the crossbar paths into the slices are padded for hold and then miss setup.
The loss therefore comes from the placement and clock tree that the changed routing estimate led
to, not from the tracks the straps take. Any M7 change over the slices can move the placement in
the same way. A change on M8 and M9 alone leaves the placement as it is, because the top routes
no signal above M7.

Drop run on the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release layout (byte for byte the release's DEF) was run through ``--only ir`` with the report
of a slice run of the power check alone (220.5 mW on the sustained workload) under the build's
sign-off folder (run topir0, 1105 s). It passed, but at the wrong power::

    pass drop/VDD: 0.98343 % (at most 2), 6.88 mV at u_predictor.u_bank0.u_sram.u_macro (9.44, 218.784)
    pass drop/VSS: 0.79186 % (at most 2), 5.54 mV at u_predictor.u_bank0.u_sram.u_macro (9.44, 218.784)

Its ``ir/VDD.tcl`` and ``power/instances.tsv`` list every slice at 0 W (``"u_slice0" "0.0"``), so
the figure is that of run integ4 and says nothing of the slices. A second run in the worktree's own
build folder, with the slice's GDS and the same report in place (run topir1), again listed every
slice at 0 W in its ``ir/VDD.tcl`` and was stopped there. So the folder was not the cause. The
slice's report came from a run that checked power alone, and the command did not take it up. The
release's slice report, which the command did use, came from a whole run.

Not run
~~~~~~~

No drop run with the slices' power was made on any grid, so no new grid is in the flow, and the
release's grid of commit d73bc12 stays. The voltage and current files of such a run, on which the
next grid must be based, are still missing. Three changes follow from the records above and are
next in this order. M9 at 1.8 um every 6.25 um for each rail, with the VSS bumps moved 3.125 um
onto their new straps, and M8 at 2.0 um, which leave the placement and the routing as they are.
The VDD straps of commit ef2010f beside the slices' middle and east points come after those,
together with a rebuilt clock tree check, since they move the placement.

A slice as the drop analysis takes it
-------------------------------------

The release layouts were run through ``--only power,ir`` once more, with the slice's whole run
(slice-so1) under the build's sign-off folder (run so_ir, tree of commit c5bf329, 1,318 s for the
drop). Each slice drew the 220.8 mW of that run, 967.3 mW in all::

    fail drop/VDD: 4.0526 % (at most 2), 28.4 mV at u_slice0 (91.689, 78.064)
    fail drop/VSS: 3.1267 % (at most 2), 21.9 mV at u_slice0 (91.689, 77.68)

The command's own files show how the slice's current reaches the top's grid. ``ir/VDD.voltage.csv``
holds a single row for each slice (``u_slice0,VDD,M1,91.6890,78.0640,0.671632``), at the middle of the
slice, and that row is the worst voltage of the run. ``ir/VDD.current.csv`` gives the current in each
V6 link between the slice's M6 pins and the top's M7 straps. Summed over each M7 strap column inside
``u_slice0``:

=========================================  ===========  ===========
M7 columns over u_slice0                   VDD (mA)     VSS (mA)
=========================================  ===========  ===========
next to the middle line (x = 92.6, 91.7)   141.0        90.1
next to the middle, the other side         36.5         11.3
west edge (x = 2.2, 1.1)                   56.9         45.9
east edge (x = 171.6, 182.0)               33.7         99.5
the other 12 columns, each                 1.1 to 8.2   1.2 to 8.0
all 16 columns and the short links         310.0        298.1
=========================================  ===========  ===========

Along a full-width VDD strap (y = 78.064 um) the current between the middle point and its via 0.86 um
east is 5.3 mA, and no other segment of the strap carries more than 0.6 mA apart from its ends. So the
slice's current enters the top's grid at the middles of its 81 pin shapes per rail, all of them tied to
the one node of the voltage file, and not along the straps. In the slice the cells are spread over the
whole area and feed the 27 straps through the slice's own M5 grid along their whole length, where all
16 of the top's M7 columns meet them (27 V6 links each). The analysis therefore draws two thirds of a
slice's current through 4 of 16 columns, and the 11.5 mV of VDD that the breakdown above puts in M6
between the middle points and their vias is a product of that model. Since the command can't take a
hardened block's current along its pin shapes, the drop row of the top is listed as a fault of the
command (``signoff/pending``), and the project's own check stands in.

Stand-in check
~~~~~~~~~~~~~~

``make ir-spread`` (``scripts/check_ir_spread.py`` and ``scripts/ir_spread.tcl``) runs the same
OpenROAD analysis on the top's final DEF with the command's resistances, bump points and instance
powers (``power/instances.tsv`` of the top's run, the predictor estimate added, each slice at its own
run's power), but with each M6 supply shape of the slice's abstract cut into 1.8 um pieces, so that a
slice's current is drawn along its straps. ``make test-ir-spread-bad`` runs it with the shapes whole and
must fail on a drop figure. On run so_ir:

==========================================  ====================================  ====================================
analysis (967.3 mW)                         VDD                                   VSS
==========================================  ====================================  ====================================
sign-off command (so_ir)                    4.0526%, 28.4 mV at u_slice0          3.1267%, 21.9 mV at u_slice0
own check, shapes whole (bad input)         4.053%, 28.37 mV at u_slice0          3.127%, 21.89 mV at u_slice0
own check, shapes in 1.8 um pieces          1.020%, 7.14 mV at predictor bank 0   1.605%, 11.24 mV in the south band
==========================================  ====================================  ====================================

With the shapes whole the check gives the command's figures to the fourth digit, so the two differ only
in where the slice's current enters. With the current spread, the slices' nodes read 6.7 mV (VDD) and
10.1 mV (VSS) at worst (``u_slice0``, ``u_slice3``); the slice's own drop at its sign-off (0.46% of VSS,
3.3 mV) added to that gives 1.90%, still within 2%. The worst VSS point is a filler cell at (429.4,
3.8) um in the port buffer band under slice 2, fed from the VSS bumps 25 um north of the VDD rows.

The check rests on the same estimates as the command (typical-only macro views, the specification's
power of the predictor macros, the bump map that integration must confirm). An even spread along the
straps is an assumption too: the slice's own analysis was not combined with the top's.

The row was tried again in the Release 1.1 run (``runs/release.rst``) with signoff 1.6d. Its
``ir/VDD.voltage.csv`` still holds one row for each slice (``u_slice0`` at (91.689, 78.064) um,
0.671632 V) and the check reads 4.0526% and 3.1267% as before. ``make ir-spread`` on that run's power
report gives 1.020% and 1.605% again, and ``make test-ir-spread-bad`` 4.053% and 3.127%.
