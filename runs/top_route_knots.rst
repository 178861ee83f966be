Top route with the ingress ready mend
=====================================

The top's sign-off on the Release 1.3 layouts failed its crossings check, because each ingress formed
its push from the fabric ready after the reset synchronizer's gate (run record Release 1.3). The mend
in ``rtl/msc_ingress.sv`` gates the port's ready alone and forms the push from the ready before the
gate (commit 5e7cd21, the change of commit 572a152 again). Its synthesis gives a top whose detailed
route ended with violations at the strip's centre, and extraction then refused the layout. The route
stage now gives the router's last violations up to eight rounds of their own (commit 62db64b), and
with them the mended top routes clean.

The failing route
-----------------

The route of the mended top (fourteen threads, the flow of commit 4e51840 with the RTL of 572a152)::

    [WARNING DRT-9910] 26 violations are left after 5 rounds; this layout does not close.
    Violations left: 8 Rect Only on M6, 7 Short on M2, 4 Corner Spacing on M4, 4 Lef58EolKeepOut on M4,
      2 Short on M4, 1 Rect Only on M7.
      4 at ( 326.15 158.77 ) - ( 326.37 159.46 ): more nets than tracks
      3 at ( 326.11 160.51 ) - ( 326.33 160.94 ): pins or wires hemmed in by obstructions or supply wires
    [ERROR RCX-0577] 17 faults of the layout; no parasitics are kept.

Every violation lies between x = 319 and 431 um and y = 155 and 203 um, the strip's south band at its
centre. Two kinds were found there.

* The shorts and spacing faults on M2 and M4 are at the pins of the west hub's response buffer for
  port 1 (``u_hub_west.g_response[1].u_buffer``), its slot registers and the AO32 muxes that select
  them, among the long buffered wires that cross the centre. Two of the spacing faults are against
  the VSS landings of the M5 straps' vias, which hem in the pins of the AO32 cells under them.
* The Rect Only faults are on the clock spine's trunk (``clk_spine_u_slice0_u_slice1_u_slice2_u_slice3_3``
  and ``_4``). The trunk climbs from y = 155.9 to 156.6 um between its buffers at x = 284 and 376 um,
  so its 0.16 um wire changes track through M7 several times in the crowded centre. Where it cannot
  keep its spacing the router writes the wire at the default width (TAPER), and a tapered piece that
  meets the wide wire in mid-span is not a rectangle.

The Release 1.3 top had the same spine and hub, and its route closed after eleven iterations with
three to five violations left in the last ones, so the place is a near miss on any placement.

Trials
------

Each trial ran the route stage on the mended top's clock-tree database.

========================  ========  ==============================================================  ==========
trial                     threads   what changed                                                    violations
========================  ========  ==============================================================  ==========
route, as before          14        nothing                                                         26
named nets again          14        one round: the 23 nets named by the violations lose their        10
                                    wires and are routed again
neighbours too            8         three rounds: also every net whose guides pass within 1 um of   51
                                    a violation on M5 to M7 (327 to 597 nets a round), and cells
                                    at violations on M1 to M4 moved with a two-site padding
spine band                7         M6 capacity 0.3 lower along each spine net; the band was taken  459
                                    from the pins' instances, and a slice's origin stretched it
                                    over the slices, so this tested nothing of the idea
named nets and cells      7         three rounds of the named nets, and cells at violations on M1   26, 11, 7, 2
                                    to M4 moved with a two-site padding
straight spine lines      4         each level of the spine's buffers on one line, with the step    0
                                    between levels at its end (``clock_tree_phoebe_msc.tcl``)
========================  ========  ==============================================================  ==========

The spine band trial also stopped the stage at its first round, because the reader of the violation
report took 451 of the 459 violations: eight gave their box as ``( x, y )`` with spaces. The reader
now takes both forms, and the stage still stops when it reads fewer violations than the report holds.

Taking up the neighbours of the spine made the spine worse (24 to 31 Rect Only faults), so the rounds
take up only what the violations name. The straight spine closed in the first route, but it moves the
clock: on the tree's first estimate the slices' registers came about 20 ps earlier against the top's, and
the ECO stage ended at -88.6 ps of setup with one pin over the slew limit. It stays outside the flow.

The route stage now runs rounds of the named nets and cells, up to eight, until the router ends clean.
On the release build (fourteen threads) the rounds went::

    route: round 1 on 26 violations, 44 cells moved, 124 nets routed again
    route: round 2 on 11 violations, 20 cells moved, 49 nets routed again
    route: round 3 on 7 violations, 0 cells moved, 2 nets routed again
    route: round 4 on 2 violations, 0 cells moved, 1 nets routed again
    route: round 5 on 3 violations, 0 cells moved, 1 nets routed again
    (the fifth round's route ends with 0 violations)

The same files built at eight threads in a clean clone, as CI builds them, went through the same five
rounds and gave the same ``final.def`` at both levels. The slice's route ends clean, so its stage
leaves it as it was. Its rebuilt ``final.def`` and
``final.v`` equal Release 1.2's (SHA-256 ``af80f1ca...`` and ``e4a9fce1...``).

Timing of the mended top
------------------------

The ECO stage's report on the release build:

==========================  ============================  ===========================
figure                      Release 1.3 (commit 5f1186b)  this build (commit 62db64b)
==========================  ============================  ===========================
setup, slow, after the ECO  -74.6 ps (1,151 ends)         -93.9 ps (1,140 ends)
setup TNS                   -8.22 ns                      -37.86 ns
hold, fast, after the ECO   +3.5 ps                       +5.5 ps
pins over a limit           0                             0
ECO hold patches            1,500                         2,354
router violations           0                             0
clock balance, slow / fast  12.1 / 12.0 ps                18.1 / 27.9 ps
==========================  ============================  ===========================

The worst ends are now the DRAM inputs into slices 0 and 1 (``dram1_rd_data[45]`` at -93.9 ps, the
readies at -86.9 to -90.5 ps) and the request address from ingress 0 into slice 1 (-86.0 ps). The
worst read beat passes four BUFx4 hold buffers that the route stage's setup repair put in on global
routes, and at the fast corner on the extracted layout ``dram1_rd_data[45]`` keeps +77.5 ps of hold. The
same repair put in 5,513 hold buffers, against 3,048 in the flow of commit 4964fdf (Release 1.3's
files) at eight threads. Sign-off reads hold at the
slices' DRAM pins about 37 ps worse than the flow (run record Top hold and slew), so these buffers
were left in.
