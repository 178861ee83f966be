First detailed routes and flat timing
=====================================

Both levels were taken through the clock tree, global and detailed routing and extraction,
the top with the routed slice's views, one session a corner. Timing below is with the
extracted parasitics of each level at the slow corner for setup and the fast corner for
hold, with propagated clocks. Flat timing reads both levels' routed netlists and parasitics
in one session, with the slices' parasitics by instance.

The first routed top (2326da0) was clean. After the next RTL changes the top's detailed
route ended with 4,374 violations, and extraction refused the layout::

    [ERROR RCX-0577] 1355 faults of the layout; no parasitics are kept.

Most violations lay in the band under the slices. The slice's DRAM pins stood 0.096 um
apart in 58 um of its 178 um south edge, and the top's 2,420 DRAM port buffers and stubs
crowded a 1.7 um band of rows under them. Fix: the slice floorplan spreads its 605 DRAM pins
over the whole south edge in bus order (0.288 um apart), and the top's band grew to
4.32 um. The band then routed clean, but 430 violations stayed at the strip's centre after
34 minutes, where the hub sits. At a placement density of 0.45 in place of 0.65 the top
routed clean, and the whole flow of both levels took 10 minutes.

===================================== ============ ============ ============ ===========
run                                   violations   setup (ps)   hold (ps)    top route
===================================== ============ ============ ============ ===========
first routed top, density 0.65        0            -71.1        -23.5        clean
after RTL changes, pins bunched       4,374        not timed    not timed    failed
pins spread, density 0.65             430          not timed    not timed    stopped
pins spread, density 0.45             0            -95.2        -21.0        clean
===================================== ============ ============ ============ ===========

The slice routes clean, with setup at -58.7 ps and hold met by 7.1 ps at both corners::

    wns max -58.74
    tns max -1906.51
    worst slack min 7.06

Its failing paths: ``xrsp_ready`` and ``dram_wr_ready`` into the enables of clock gates in
the response and write units (-58.7 ps), ``xrsp_ready`` into the queue's response slots, the
compressor's and decompressor's two-cycle paths at W = 32 (-33.1 ps), and the queue's state
into the DRAM command register (-28.9 ps). A clock gate's enable is due at the gate, which
the tree reaches 150 ps before the registers, so a ready input cannot feed it.

At the top the clock tree spreads from 319 to 616 ps, because the slices' clock pins sit on
the same tree as the top's registers and the tree does not allow for the 260 ps inside a
slice. The top therefore misses hold by 21 ps (11.4 ns in all) after 35,000 hold buffers, and
flat timing shows it at the DRAM read ports, whose input budget counts from the top's mean
arrival while the capturing registers sit inside the slices::

    -19.8 dram3_rd_data[159] -> u_slice3 register (fast corner, hold)

Flat setup at the slow corner is -61.0 ps, on the ingress head registers into slice 1's
request registers and on slice 0's response valid into the west hub's clock gate.

Unchecked: the shift mode in flat timing; the sign-off command's own timing, which
extracts afresh; antenna, DRC decks and IR drop. The clock structure between the levels is
the next work: the slices' clock pins want their own early branch, sized to the slice's
measured insertion delay.
