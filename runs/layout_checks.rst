Layout checks, GDS and static drop
==================================

Both levels were rebuilt from synthesis with antenna repair in the route stage (commit
bfb7dc6), streamed to GDS and run through the sign-off command's layout checks
(placement, macros, grid, routing, antenna, power and ir) in runs layout_slice and
layout_top, and through its DRC and LVS in runs decks_slice and decks_top. The rebuilt
levels route as before, with no violation, and their slacks are unchanged: setup -58.7 ps
at the slice and -95.2 ps at the top, hold +7.1 ps and -21.0 ps. Placement, macros, grid
and routing pass at both levels.

Antennas
--------

The route stage repairs antennas with a 20% ratio margin before detailed routing and fails
if check_antennas finds a violation afterwards. Both levels end with none::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

This check cannot fail on this kit. The ASAP7 technology LEF states no antenna rule and no
cell or macro states a gate or diffusion area, so the repair has nothing to do and the
sign-off command reports its antenna check as not applicable. The missing antenna values
of the slice's abstract at the top therefore change nothing here either. Antennas are
unchecked until the kit gives rules.

GDS
---

Each level's GDS is merged from its routed DEF and the kit's cell layouts, and at the top
also from the slice's own GDS. The SRAM macros have no layout in the kit and stay empty
cells, which the checks treat as black boxes drawn by their LEF pins.

========= ========== ============ ======= =======
level     size       instances    DRC     LVS
========= ========== ============ ======= =======
slice     150.7 MB   1,315,609    pass    pass
top       383.2 MB   2,088,055    open    pass
========= ========== ============ ======= =======

The slice's DRC ran on 54 of its 270 windows of 10 um, as the command samples a die of that
size, and found nothing outside the classes that stock blocks break too::

    PASS  drc          3 of 3 items passed, 557 s
            note: 31061 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 125 s

The top's LVS passes, with the slice traced to its pins. Its DRC draws 405 windows, and at
two jobs it had finished 205 of them after 70 minutes, when the session ended, so it has no
verdict. Among the deck's raw markers in those windows, M2.S.2 and M2.S.6 (two of each) are
rules that the slice's windows did not show. Whether they lie in the classes that the
command leaves out was not judged.

The merge script fails when a placed master has no layout, unless it is one of the SRAM
macros. With the SLVT cell layouts left out it stopped as it should::

    no layout for 90 masters: AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL ...

Static drop
-----------

The first runs failed the drop at both levels::

    msc_slice  fail drop/VDD: 2.093 % (at most 1), 14.7 mV at u_rbuf.u_bank1.u_macro (33.726, 56.064)
    msc_slice  fail drop/VSS: 2.1073 % (at most 1), 14.8 mV at u_rbuf.u_bank3.u_macro (71.051, 56.064)
    phoebe_msc fail drop/VDD: 2.2163 % (at most 2), 15.5 mV at u_predictor.u_bank0.u_sram.u_macro (9.44, 217.68)
    phoebe_msc fail drop/VSS: 3.289 % (at most 2), 23 mV at u_predictor.u_bank0.u_sram.u_macro (9.44, 217.68)

The slice draws 214.7 mW on the sustained workload, of which 174.9 mW are its 18 buffer
macros. The macros' Liberty views already carry 7.7 mW each, nearly all of it internal power
on the two clock pins, and the sign-off command adds the specification's 2.0 mW to that,
because it can only raise a macro's power. Each buffer macro therefore counts with 9.7 mW,
almost five times the specification's estimate. The predictor macros count with 3.9 mW of
their own and 4.0 mW added.

The drop is local. The average over the slice's cells is 0.5 mV. The solver draws a
macro's whole current at its centre, from the M4 supply bars, which take it from the one or
two M5 straps that cross the macro through single vias. Cells in the short rows beside the
macros come next, because their rails are fed from one side only, through M5 straps 5.4 um
apart. The worst of those is a clock leaf buffer at (168.9, 37.5), 11.7 mV down when the
macros are taken at 2.0 mW alone.

Denser M5 straps in the slice cure the drop but not the route. With straps every 2.16 um
(run route_slice_m5_2p16) the slice no longer routed. The router stopped at 5,881
violations, mostly over the buffer macros, where only M5 and M6 are free and a supply via
now stood in every crossing, and extraction refused the layout::

    Violations left: 1623 Short on M6, 753 Cut Spacing on V5, 560 Lef58EolKeepOut on M6, ...
    [ERROR RCX-0577] 1299 faults of the layout; no parasitics are kept.

The setting was therefore put back to 5.4 um. Other straps were judged without routing, by
rerunning the sign-off command's own drop script for VDD on the routed slice with its grid
rebuilt, at the same instance powers:

============================ ============================ ============================
M5 straps (pitch, width)     macros 9.7 mW (as signed)    macros 2.0 mW
============================ ============================ ============================
5.4 um, 0.12 um (routed)     2.09%                        1.67%
5.4 um, 0.312 um             1.45%
3.6 um, 0.216 um             0.79%
2.7 um, 0.12 um              1.01%                        0.85%
2.7 um, 0.216 um             0.63%
2.16 um, 0.12 um             0.80% (does not route)       0.65%
============================ ============================ ============================

One of these was then built in full in a copy of the project: M5 straps of 0.216 um every
3.6 um in both the slice and the top's strip (runs route_slice_m5_3p6 and route_top_m5_3p6,
not committed). Both levels routed with no violation, and the slice's layout checks all
passed but the drop::

    fail drop/VDD: 1.0539 % (at most 1), 7.38 mV at clkbuf_leaf_165_clk (85.698, 67.77)
    pass drop/VSS: 0.74471 % (at most 1), 5.21 mV at u_rbuf.u_bank5.u_macro (108.377, 56.064)

The worst VDD point is now a clock leaf buffer rather than a macro. At the top the same
straps brought the drop at the predictor macros within the limit, 1.88% for VDD and 1.68%
for VSS, again without the slices' power. The new placement moved
the slice's routed setup from -58.7 ps to -69.0 ps (TNS from -1,906 ps to -2,046 ps). The top
built on it routed with setup at -69.6 ps (from -95.2 ps) and hold at -23.3 ps (from
-21.0 ps). The change was kept out of the flow, because it leaves the slice over its limit and
costs the slice setup slack that the timing work is closing. It is the next
step for the drop, together with a better feed for the clock leaf buffers.

At the top the first VSS bumps began 55 um from the west edge, so the west predictor
macros had none near them. The VSS array now has 15 columns at 30.08 um plus multiples of
50 um, like the VDD array (run layout_top_bumps, commit dfd47dc)::

    fail drop/VDD: 2.2163 % (at most 2), 15.5 mV at u_predictor.u_bank0.u_sram.u_macro (9.44, 217.68)
    pass drop/VSS: 1.9867 % (at most 2), 13.9 mV at u_predictor.u_bank0.u_sram.u_macro (9.44, 217.68)

The remaining drop at the top sits at the predictor macros, which the strip feeds through
the same M5 straps, 5.4 um apart, as the slice.

The top was judged without the slices' own power, because the sign-off command finds a
slice's power only in a run that also read the slice's GDS, and the slice's layout run did
not. With each slice's 214.7 mW added to the same script, the top read 9.8%, all of it at
the slices' centres, where the solver draws a block's whole current. A whole sign-off run of
the slice followed by the top will count the slices so and fail the same way, although the
slices take their current through 81 M6 pin shapes each.

============================== ============ ============ ============ ============
run                            slice VDD    slice VSS    top VDD      top VSS
============================== ============ ============ ============ ============
layout_slice, layout_top       2.09%        2.11%        2.22%        3.29%
layout_top_bumps                                         2.22%        1.99%
runs with M5 every 3.6 um      1.05%        0.74%        1.88%        1.68%
============================== ============ ============ ============ ============

Unchecked: antennas, for want of rules; the top's DRC, which did not finish, and the
windows that the command does not draw at either level; the slices' current at the top as it
really spreads; current density, which the command does not judge.

DRC on the closure grids
------------------------

The grids of run integ3 (commit f2d3eb6) went through the sign-off command's DRC and LVS at both
levels (``--only drc,lvs``, three jobs). LVS passed at both. The slice's DRC passed on its 57 windows,
and the top's failed on two rules that no stock block breaks::

    FAIL  drc          3 of 5 items passed, 4620 s
            fail rule/M4.W.3: 520 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (573.14, 58.97) in phoebe_msc, (573.35, 58.97) in phoebe_msc, ...
            fail rule/M9.W.5: 52 of 'Max. width of M9 : 2000nm' at (370.13, 131.09) in phoebe_msc, ...
            note: the deck ran on 411 of the die's 2052 windows; --seed draws others

The M4 markers lie in the slices' macro rows, on the supply vias between the buffer macros' M4 bars
and the M5 straps above them. The kit's macros draw their supply bars 96 nm high, four times the M4
width, and pdngen gives each via an M4 landing of the bar's height (``via4_5_216_96_2_1_250_58``).
Fixed ``VIA45`` vias were tried in the floorplan and came out as the same 96 nm landing. A 120 nm
landing (five times the width) was tried next and routed with 9,990 violations, since it leaves the bar
and meets the macro's M4 obstruction (1,998 shorts and 7,992 non-rectangular shapes), and a 72 nm one
would leave the outer cut rows uncovered. The flow now redraws each such via after pdngen with one M4
landing for each cut row, each as high as the cut, as the core grid's own M4 to M5 vias are drawn. The predictor macros at the top carry the
same vias and get the same fix. The M9 markers are the top's 4.8 um M9 straps. M9 is now 1.8 um wide
at a 12.5 um pitch for each rail, about the same metal as before, with every fourth strap under a
column of the rail's bumps. The VSS bumps moved 6.25 um east to stay on VSS straps.

The floorplans of both levels were rebuilt with these changes and their vias and M9 straps read back
from the database. The DRC of the new grids is part of the release run (``runs/release.rst``).
