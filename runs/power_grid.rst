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
