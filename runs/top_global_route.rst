First global route of the top
=============================

The top was placed and routed globally with the slice as a block of its placed view, to
judge the crossbar's centre cut (review finding R4). A slice obstructs M1 to M6 over its
area, so the crossbar's horizontal wires can only use the strip, 110 um high.

The first route, after timing-driven placement alone, overflowed on 56,000 gcell edges.
The overflow lay along the middle 200 um of the strip and, spilled from there, in the
channels between the middle slices::

    Total         20605944       4373572           21.22%             9 /  5 / 57270

Three quarters of the top's 61,000 cells sat within 100 um of the centre line, where the
hub, both ingress units and the egress meet the four 565-wire buses. Cause: the placer packed
the hub for wire length at a density of 0.65 while the strip as a whole is only 13% full,
so the pin density near the centre, not the cut itself, exceeded the tracks.

Fix: routability-driven placement at the top, which spreads cells where routes crowd. The
same netlist then routed with no overflow, and the horizontal layers carry about a third
of their tracks::

    M4             2969991        960532           32.34%             0 /  0 /  0
    M6             2091174        658457           31.49%             0 /  0 /  0
    Total         19733385       3438849           17.43%             0 /  0 /  0

================================ ============ ============ =============
run                              overflow     demand       WNS placed
================================ ============ ============ =============
timing-driven placement          57,270       4,373,572    -221 ps
routability-driven placement     0            3,322,732    -234 ps
the same at W = 32               0            3,438,849    -185 ps
================================ ============ ============ =============

The 110 um strip therefore holds the centre cut. Unchecked: these routes use slices that
were placed but not routed, with pin positions chosen by the pin placer, and the top has
no clock tree yet. Detailed routing of the top was not run.
