Post-route ECO stage
====================

Both levels were taken through the new ``eco`` stage (``flow/scripts/eco.tcl``) at commit 8b50cf1,
on top of the routed databases of commit 5ae9b2d. The slice's whole flow was rebuilt first, because
its settings gained the stage's margins, and gave the same routed layout as before. The top was then
rebuilt from its floorplan on the slice's new views and also routed as before. Each level's ECO reads
its own extracted parasitics for the slow and the fast corner, and its report is
``reports/eco.rpt`` in the level's build folder.

Slice
-----

The routed slice met every margin of the stage, so no repair ran and nothing was rerouted::

    before  slow  setup     12.4 ps  hold     16.1 ps
    before  fast  setup    118.4 ps  hold      7.7 ps
    before  slew 0, capacitance 0, fanout 0 pins over their limits
    cells inserted 0, resized 0, moved 0, removed 0, hold patches 0
    nets rerouted 0

The first version of the stage ran hold repair unconditionally. With 7.7 ps of hold against a 5 ps
margin it still padded 2,495 ends that it judged narrow, inserted 1,408 buffers, resized 501 cells,
rerouted 3,781 nets and took 0.9 ps of setup. Each repair now runs only where its margin is missed.
The slice's final DEF (apart from its header) and netlist are byte for byte those of the route stage,
so the sign-off figures before the stage stand for after it as well.

Top
---

The routed top missed setup at the slow corner, hold at both corners and the slew limit at ten pins.
The stage repaired the limits (1,633 buffers, 2,426 cells resized), then setup with logic kept in its
form (2,392 cells resized, 331 hold buffers inside the setup repair) and then hold at the fast corner
(11,698 buffers, 182 cells resized)::

    before  slow  setup   -109.1 ps  hold    -11.3 ps
    before  fast  setup     62.3 ps  hold    -18.1 ps
    before  setup ends failing 2201, hold ends failing 598
    before  slew 10, capacitance 0, fanout 0 pins over their limits
    cells inserted 13662, resized 4632, moved 3, removed 0, hold patches 0
    nets rerouted 28306
    router violations 0
    after   slow  setup    -71.4 ps  hold      8.0 ps
    after   fast  setup     51.2 ps  hold     -6.3 ps
    after   setup ends failing 1772, hold ends failing 1
    after   slew 1, capacitance 0, fanout 0 pins over their limits

Only the 1,423 um2 of new and resized cells were legalized, the rest locked. The incremental global
route and the detailed route of the 28,306 touched nets took 60 s and left no violation and no
antenna fault, so the retry for nets without pin access was not needed.

In the stage's own timing the one hold end left is ``fab0_req_ready``, which the ingress drives from ``fab0_req_opcode``
through logic alone. With 250 ps outside on both ports the path misses setup by 43 ps at the slow
corner and hold by 6.3 ps at the fast, so no delay can mend both, and the stage's delay cell for
ends that hold repair gives up on needs 50 ps of setup slack. The slew miss left is at
``load_slew25189/A`` (337.9 ps against 320 ps), a buffer that the limit repair inserted on an
estimated wire whose route came out longer. Sign-off's electrical check passes on both.

Sign-off
--------

Figures of ``signoff run signoff/LEVEL.toml --only slack,electrical``, two jobs. The slice's run
(18 minutes) was made on the routed slice before the stage. The top's figures before the stage come
from the run on the main build (commit 5ae9b2d), whose DEF is, apart from its header, that of the route
stage here. The top's run after the stage took 24 minutes. The slice was not run again, since its
files did not change.

==============================  ==========================  ==========================
figure                          before the stage            after the stage
==============================  ==========================  ==========================
slice setup, every mode         +17.3 ps                    +17.3 ps (same layout)
slice hold, every mode          +7.7 ps                     +7.7 ps (same layout)
slice electrical                19 of 19 pass               19 of 19 pass (same layout)
top setup, func and mbist, SS   -104.1 ps, 2,007 ends,      -39.9 ps, 1,247 ends,
                                62.48 ns in all             15.22 ns in all
top hold, every mode, FF        -16.2 ps, 577 ends          -2.8 ps, 5 ends
top hold, every mode, TT        -2.7 ps, 7 ends             met
top electrical                  19 of 19 pass               19 of 19 pass
==============================  ==========================  ==========================

The top's sign-off run after the stage::

    PASS  electrical   19 of 19 items passed, 1439 s
    OPEN  slack        58 of 63 items passed, 1441 s
            fail setup/func/SS: -0.03991 ns (at least 0), fab1_req_addr[8] to
            u_ingress1.g_entry[3].stored_q[4]$_DFF_P_/D; 1247 of 25301 endpoints miss, by 15.22 ns in all
            fail hold/func/FF: -0.002786 ns (at least 0), dram3_cmd_ready to u_slice3/dram_cmd_ready;
            5 of 25300 endpoints miss, by 0.004938 ns in all

Sign-off reads setup 31.5 ps better than the stage's own timing (-71.4 ps). Hold at the ends from
``dram3_cmd_ready`` to slice 3 reads 5 ps worse: hold repair left ``u_slice3/dram_cmd_ready`` at
+2.3 ps, short of its 5 ps margin, and the stage's delay cell is given only to ends under zero. Giving
it to every end under the margin is the next change to the stage. The setup misses left are the
fabric inputs into the ingress registers, the conflict between their hold delay and their logic that
the RTL freeze record describes. ``fab0_req_ready`` meets both checks at sign-off (setup +49.2 ps, hold
+98.1 ps), because sign-off counts its budgets from another register near the tree's mean arrival
than the flow's session picks.

Run times
---------

With four threads the stage took about 15 s at the slice and 84 s at the top, 59 s of it in detailed
routing. The whole slice flow took 5 minutes and the top's, views included, 11 minutes. In CI the stage
adds under two minutes and the stage check of both ECO'd levels about 10 s.

Checks on the ECO'd netlists
----------------------------

============================================  ===============================================  ======
check                                         result                                           status
============================================  ===============================================  ======
equivalence, slice (``make equiv-msc_slice``)  exit 0 after 16 s                                pass
equivalence, top (``make equiv-phoebe_msc``)   exit 0 after 16 s                                pass
router violations (``scripts/check_route.py``) none at either level                             pass
stage check at ``eco`` (``check-stage-LEVEL``) constraints, placement and supplies              pass
scan shift (``make gate-scan``)                32 chains a slice, 144 at the top, all shift     pass
MBIST on the netlists (``make gate-mbist``)    3,015 cycles                                     pass
SLVT share (``make gate-vt``)                  slice 13.0%, top 12.8% of 143,997 cells          pass
============================================  ===============================================  ======

Flat timing across both levels (``make flat-timing``) after the stage gives -71.4 ps of setup in func
and mbist at the slow corner, against -108.6 ps at RTL freeze, and -8.7 ps of hold at the fast corner
in every mode, against -18.4 ps, at ``fab0_req_ready`` alone. The top's clock report still misses its
limits, with a mean insertion of 638.4 ps (636.7 ps before) and a register 43.9 ps (slow) and 35.4 ps
(fast) from the mean, against 44.2 ps and 35.6 ps. No clock cell changed, so the 1.7 ps come from
the clock wires and their new neighbours after the reroute (the route stage's figures, read the same
way, are 636.7 ps, 44.2 ps and 35.6 ps). The slice's clock report passes unchanged (247.0 ps
mean insertion, 17.1 ps spread).

The stage check of the top failed at first on its constraint report, which held only a note that
the timer printed while it estimated the wires of nets without parasitics. The check now ignores the
timer's notes.

Not run: a whole sign-off run of either level and the hand-off views after the stage. The retry for DRT-1231 and the delay cells for ends that hold repair leaves have not
been exercised, since neither case arose.
