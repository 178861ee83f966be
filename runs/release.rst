Release 1.4
===========

Release 1.4 is the design of commit 62db64b. It mends the top's crossings check, which the Release 1.3
layout failed. Each ingress now forms its push from the fabric ready before the reset synchronizer's
gate, and the gate acts on the port's ready alone (commit 5e7cd21), so the raw reset reaches no
register beyond the synchronizer and the two reset registers. The mended top's route ended with 26
violations at the strip's centre, and the route stage now gives the router's last violations up to
eight rounds of their own (commit 62db64b, run record Top route with the ingress ready mend). Both
levels were built from the committed files in the repository's build folder (``make eco`` and ``make
gds``, fourteen threads), and a clean clone built at eight threads gave the same ``final.def`` at both
levels. The slice's ``final.def`` and ``final.v`` are the same files as Release 1.2's (equal SHA-256),
but its sign-off of Release 1.2 ran the top-level bench, whose sources include the changed ingress, so
the slice's whole sign-off ran again on this build after the top's. The top's whole sign-off ran on
this build (six jobs). A clean clone's build of both levels at eight
threads ran beside it in its first 20 minutes, and the project's checks after its timing, power and
drop checks had ended. The design is not signed off.

Sign-off command
----------------

The top's run::

    PASS  lock, size, structure, placement, design, grid, crossings, equiv, bench, macros, coverage,
          rtl, parasitics, electrical, corners, power, lvs, gatesim, routing, mutants, drc,
          exceptions, clocks, constrained, sdc, goals (26 passed)
    PASS  crossings    6 of 6 items passed      (reset/rst_n: 7 crossings)
    PASS  electrical   19 of 19 items passed    (worst slew 281.1 ps against 320 ps)
    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.092466 ns (at least 0), dram0_rd_data[27] to
            u_slice0/dram_rd_data[27]; 826 of 25376 endpoints miss, by 32.71 ns in all
            (the same in mbist)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.0513 % (at most 2), 28.4 mV at u_slice0 (91.689, 78.064)
            fail drop/VSS: 3.125 % (at most 2), 21.9 mV at u_slice0 (91.689, 77.68)
    FAIL  levels       0 of 1 items passed
            fail msc_slice: build/signoff/msc_slice/report.json says PASS, but changed since:
            rtl/msc_ingress.sv
    PASS  mutants      2 of 2 items passed      (28 of 30, 93.3%, and 100% in control)
    PASS  drc          3 of 3 items passed      (the deck on 411 of the die's 2,052 windows)
    SIGNOFF FAIL phoebe_msc (not signed off): 26 passed; failed: levels; open: ir, slack; not
    applicable: frozen, antenna, rebuilt, faults, record

The run took 214 minutes. Hold is met in every mode, by +0.011 ps at the fast corner
(``dram3_cmd_ready`` into ``u_slice3``), and the worst slew is 281.1 ps. Coverage is 99.5% of lines
and 99.2% of branches by the design's own bench, and the power 967.4 mW (each slice at the 220.7 mW
of its run). The mutants' survivors are those of Releases 1.2 and 1.3: the packer's DROP_HALF compare,
which the packer's unit cases catch, and ``sum[19]`` stuck at 1 in the carry term of an 8-byte base
delta encoder (``rtl/msc_bdi_delta.sv``, line 35), which no test catches yet.

The levels check failed because the slice's sign-off of Release 1.2 ran the top-level bench, whose
sources include ``rtl/msc_ingress.sv``, so that report no longer stands for the RTL of this release.
The slice's whole sign-off then ran on the same build (six jobs, alone, 72 minutes)::

    PASS  slack        54 of 54 items passed    (setup +15.1 ps, hold +3.4 ps)
    PASS  electrical   19 of 19 items passed    (worst slew 293.9 ps against 320 ps)
    PASS  ir           2 of 2 items passed      (drop/VDD 0.338 %, drop/VSS 0.465 %, at most 1)
    PASS  crossings    4 of 4 items passed
    PASS  drc          3 of 3 items passed      (the deck on 57 of the die's 285 windows)
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed      (99.8% of lines, 99.5% of branches)
    PASS  mutants      2 of 2 items passed      (100% of all and of control)
    SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of Release 1.2. After it, the top's levels check alone (``--only levels``, its
own output folder) passed: ``build/signoff/msc_slice/report.json says PASS``. Every check of the top
has therefore passed on this build except slack and the drop, which stay open.

Before the run, ``signoff run --only crossings`` on the same build gave 6 of 7 items, and its one
failure was the judge of ``signoff/pending``: nothing failed under the row for the crossings any
more. The row was taken out before the whole run.

No simulated case tells the mended ingress from the old one at the ports. A request that the logic
takes at the edge where ``rst_n`` has just fallen is cleared by the registered reset at the next edge,
before it reaches any output, and the port's ready is the same signal as before. The bench's runs of
the readies in reset (``reset_phases``, with ``rst_n`` falling at eight phases of the period while
both ports present requests) passed before the mend and pass after it, in the sign-off bench above.
The crossings check is the check of this mend.

Setup is -92.5 ps in func and mbist (826 ends, 32.71 ns in all), against -55.6 ps in Release 1.3.
The new synthesis of the top gave the route stage's setup repair, which keeps hold on global routes,
5,513 hold buffers to put in where the flow of Release 1.3's files put 3,048. The worst ends are the
DRAM inputs of slices 0 and 1. Sign-off's hold at the fast corner, taken from its own database,
parasitics and constraints for these pins::

    u_slice3/dram_cmd_ready     +0.0 ps      u_slice0/dram_rd_valid      +41.2 ps
    u_slice2/dram_cmd_ready     +1.0 ps      u_slice1/dram_rd_data[45]   +57.0 ps
    u_slice1/dram_cmd_ready     +8.1 ps      u_slice0/dram_rd_data[27]   +58.2 ps
    u_slice0/dram_wr_ready     +12.4 ps      u_slice3/dram_rd_data[5]    +11.1 ps

The readies have no hold to give, so their setup stays with the slice's RTL, as before. The read
beats into slices 0 and 1 carry about 45 ps more padding than they need, but taking it out would
leave the readies at about -90 ps. The row in ``signoff/pending`` gives the new figures.

Project's own checks
--------------------

=====================================  ==============================================================  ======
check                                  result                                                          status
=====================================  ==============================================================  ======
scan shift (make gate)                 slice 32 chains of 584 to 585 flops, 785 cycles; top with four  pass
                                       slices 144 chains of 584 to 1,317 flops, 1,517 cycles
four-state reset check, netlists       401 cycles, 12 control outputs and 6 qualified payloads known   pass
                                       (make gate)
flat timing (make flat-timing)         setup -87.2 ps in func and mbist at the slow corner             fail
                                       (u_ingress0.route_present_q[3] to u_slice1's address
                                       register), 54.65 ns in all; hold met in every mode (worst
                                       +5.5 ps, shift at the fast corner)
memory paths (make memory-paths)       met at every macro, class, mode and corner                      pass
clock report, slice                    257.6 ps mean (slow), spread 23.1 ps; 153.0 ps (fast)            pass
clock report, top                      top's registers 574.7 ps mean (budget 600 ps), spread 21.8 ps;  pass
                                       slices' registers +18.1 ps (slow) and +27.9 ps (fast) after
                                       them, against 30 ps
netlist MBIST run (make gate)          3,015 cycles on the routed netlists                             pass
SLVT share, utilization (make gate)    slice 9.6%, top 16.9%, block 11.2%; slice 75.8% routed          pass
top's drop with the slices' current    1.055% (VDD, a clock buffer at the strip's north-west corner)   pass
spread (make ir-spread)                and 1.584% (VSS, a clock buffer in the south band) against 2%
the same with the shapes whole         the command's figures (4.051% and 3.125%), and fails as it      pass
(make test-ir-spread-bad)              must
=====================================  ==============================================================  ======

These ran during the top's sign-off, after its timing, power and drop checks had ended.

Not run
-------

The top's whole sign-off was not run again after the slice's run; only its levels check was. The
top's layout with
straight spine lines, which routed clean without rounds, was not taken further than its ECO stage
(run record Top route with the ingress ready mend).

Hand-off
--------

``make handoff THREADS=4`` built every view of both levels from this build in 63 seconds: GDS, LEF,
Liberty at three corners, netlist, SPEF, and SDC for func, mbist and shift.

CI's run of a clean clone of commit 70ea8cc, with an empty HOME, gave 19 passed and 0 failed in 27.0
minutes, after the top's sign-off and before the slice's. The commits after it change only documents
and run records.

Release 1.3
===========

Release 1.3 is the design of commit 5f1186b. It keeps the RTL and the slice of Release 1.2 and
mends the top's hold and slew, which the Release 1.2 layout missed. The ECO stage now patches the hold
of ends timed from input ports below a port margin (25 ps at the top) and repairs the nets over their
limits alone (run record Top hold and slew). Both levels were built from the committed files in the
repository's build folder (``make eco`` and ``make gds``, fourteen threads). The slice's ``final.def``,
``final.v``, GDS and timing views are the same files as Release 1.2's (equal SHA-256), so its sign-off
of Release 1.2 (SIGNOFF PASS, 28 passed) is the sign-off of this slice, and it was not run again. The
top's whole sign-off ran on this build (six jobs, alone on the machine), and then the project's
checks. The design is not signed off.

Sign-off command
----------------

The top's run::

    PASS  lock, size, structure, placement, design, grid, equiv, bench, coverage, rtl, power, lvs,
          parasitics, macros, corners, gatesim, routing, mutants, drc, exceptions, clocks,
          constrained, sdc, levels, goals (25 passed)
    FAIL  crossings    5 of 6 items passed
            fail reset/rst_n: rst_n to u_ingress0.candidate_valid_q: stage 1 of 2
            (u_ingress0.candidate_valid_q) must feed one flip-flop of its own clock and nothing else,
            and feeds u_ingress0.candidate_q[0], ... and 319 more
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row phoebe_msc:electrical: remove the row
    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.055612 ns (at least 0), dram2_cmd_ready to u_slice2/dram_cmd_ready;
            176 of 25376 endpoints miss, by 1.831 ns in all (the same in mbist)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.0507 % (at most 2), 28.4 mV at u_slice0 (91.689, 78.064)
            fail drop/VSS: 3.124 % (at most 2), 21.9 mV at u_slice0 (91.689, 77.68)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      (28 of 30, 93.3%, and 100% in control)
    PASS  drc          3 of 3 items passed      (the deck on 411 of the die's 2,052 windows)
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL phoebe_msc (not signed off): 25 passed; failed: crossings, electrical; open: ir,
    slack; not applicable: frozen, antenna, rebuilt, faults, record

The run took 181 minutes. Coverage is 99.5% of lines and 99.2% of branches, and the power 967.8 mW
(each slice at the 220.7 mW of its run). The mutants' survivors are those of Release 1.2: the
packer's DROP_HALF compare, which the packer's unit cases catch, and ``sum[19]`` stuck at 1 in the
carry term of an 8-byte base delta encoder (``rtl/msc_bdi_delta.sv``, line 35), which no test
catches yet. The exceptions check notes, as before, that the false paths to the scan flops' SI pins
in func and mbist rest on the project's argument (equivalence with ``scan_en`` at 0), and ``rst_n``
is timed by its maximum delay alone.

Hold and slew now pass at the top. Sign-off's worst hold is +1.5 ps in every mode, at
``u_slice3/dram_wr_ready`` from ``dram3_wr_ready``, and the worst end from a fabric input is +8.8 ps
(``fab1_req_data[487]`` into ingress 1's head register). The three ends that failed in Release 1.2
read +10.3 ps to +19.3 ps. The worst slew is 277.6 ps against 320 ps. The electrical check's one failure
is its judge of ``signoff/pending``: the row for the slew had no miss left under it. The row has been
taken out since, and the check was not run again.

Setup is -55.6 ps in func and mbist (176 ends, 1.83 ns in all), against -57.3 ps in Release 1.2, at
the DRAM readies as before (``dram2_cmd_ready`` into ``u_slice2``). It stays in ``signoff/pending``.

The crossings check failed on the RTL of Release 1.2, which no earlier run of the whole top had
seen. The ready of each fabric port is gated by the reset synchronizer's output, which falls with
``rst_n`` through the synchronizer's asynchronous clear, and the ingress's push is formed from that
ready. The raw reset therefore reaches 61 registers of the two ingress units (candidate, count, entry
valid, issue, prediction, write slot and ready registers). A change that gates the port alone and
forms the push from the ready before the gate (commit 572a152) passes the bench's reset, config,
random and mbist_traffic runs, the top's unit test and the four-state check, but its synthesis gave a
top whose detailed route left 26 violations at the strip's centre (9 shorts, x 322 to 431 um) and
stopped on extraction (RCX-0577). It was taken back (commit 239cbe0), and the miss is listed in
``signoff/pending``.

Project's own checks
--------------------

====================================  ==============================================================  ======
check                                 result                                                          status
====================================  ==============================================================  ======
scan shift (make gate)                slice 32 chains of 584 to 585 flops, 785 cycles; top with four  pass
                                      slices 144 chains of 584 to 1,317 flops, 1,517 cycles
four-state reset check, netlists      401 cycles, 12 control outputs and 6 qualified payloads known   pass
                                      (make gate)
flat timing (make flat-timing)        setup -54.6 ps in func and mbist at the slow corner             fail
                                      (fab0_req_opcode[1] to fab0_req_ready); hold met in every mode
                                      (worst +6.9 ps, shift at the fast corner)
memory paths (make memory-paths)      met at every macro, class, mode and corner                      pass
clock report, slice                   257.6 ps mean (slow), spread 23.1 ps; 153.0 ps (fast)            pass
clock report, top                     top's registers 574.0 ps mean (budget 600 ps), spread 29.2 ps;  pass
                                      slices' registers +12.1 ps (slow) and +12.0 ps (fast) after
                                      them, against 30 ps
netlist MBIST run (make gate)         3,015 cycles on the routed netlists                             pass
SLVT share, utilization (make gate)   slice 9.6%, top 19.2%, block 11.6%; slice 75.8% routed          pass
top's drop with the slices' current   1.029% (VDD, at predictor bank 0) and 1.633% (VSS, a filler     pass
spread (make ir-spread)               in the south band) against 2%
the same with the shapes whole        the command's figures, and fails as it must                     pass
(make test-ir-spread-bad)
====================================  ==============================================================  ======

These ran after the top's sign-off had passed its timing, power and drop checks and while its last
audits ran. The figures are those of Release 1.2 except the clock balance (12.1 and 12.0 ps against
12.2 and 12.1 ps), the SLVT share of the top (19.2% against 19.5%, from the 1,500 LVT patches) and
flat timing's total (8.23 ns against 8.16 ns).

CI's checks on the same build: ``scripts/check_route.py`` at both levels (the top's setup of -74.55 ps
covered by its row's -74.6 ps, hold met, no router violations) and ``make test-check-route-bad`` pass.

Not run
-------

The slice's sign-off was not run again, since its layout did not change. The electrical check was
not run again after the pending row for the slew left. The first start of the top's run was stopped
by the kernel for lack of memory 32 minutes in, while a CI run of a clean clone ran beside it; that
CI run (commit a78b4d0, the same layout files) gave 19 passed, 0 failed in 53 minutes. The run above
was then started alone. A CI run of a clean clone of commit 4964fdf, which holds this record, with an
empty HOME gave 19 passed and 0 failed in 21.1 minutes.

Hand-off
--------

``make handoff THREADS=4`` built every view of both levels from this build: GDS, LEF, Liberty at three
corners, netlist, SPEF, and SDC for func, mbist and shift.

Release 1.2
===========

Release 1.2 is the design of commit d5b6452. It mends five faults of Release 1.1: the fabric readies
in the first edges of a reset, a port held for a whole sweep by a request that raced the SWEEP, the
write rate at W = 64, CI's judge of the routed slack, and the slice's hold budget at its DRAM read
inputs. Both levels were built from the committed files of that commit in the repository's own build
folder (``make eco`` and ``make gds``, fourteen threads), and the sign-off command and the project's
checks were started by hand on that build, one run at a time, in the order below. The design is not
signed off. The slice gives SIGNOFF PASS. The top's whole sign-off was not run on these layouts:
its slack and electrical checks were (``--only slack,electrical``, 26 minutes), and after the slice's run its power, drop and levels checks (``--only power,ir,levels``,
20 minutes).

The first build of these mends (commit ddeffac) was taken through the slice's sign-off, which failed
its electrical check on four pins (slew 335 ps against 320 ps at SS, one net driven by an
INVx2). The ECO's repair had resized that net's driver before the ECO's route, and the new route left
the net over its limit. The ECO stage now repairs such nets a second time on their extracted wires
and routes them again (commits f2f930e and d5b6452), which leaves none at the slice. That run was
stopped before its audits ended and is not a release run.

Sign-off command
----------------

The slice's run (six jobs, 78 minutes, beside the top's slack and electrical checks for its first
26 minutes)::

    PASS  slack        54 of 54 items passed    (setup +15.1 ps, dram_rd_valid into the read
                                                 interface; hold +3.4 ps at the fast corner)
    PASS  electrical   19 of 19 items passed    (worst slew 294 ps against 320 ps)
    PASS  ir           2 of 2 items passed      (drop/VDD 0.338 %, drop/VSS 0.465 %, at most 1)
    PASS  drc          3 of 3 items passed      (the deck on 57 of the die's 285 windows)
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed      (99.8% of lines, 99.5% of branches)
    PASS  mutants      2 of 2 items passed      (30 of 30 and 20 of 20 in control)
    PASS  sdc          29 of 29 items passed    (input delays against the port entries, the read
                                                 beats' -50 ps among them)
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power is 220.7 mW on the workload. The lines that coverage does not reach are the request
queue's branch for a pack that loses the write buffer's port (``rtl/msc_crq.sv``), which the new
assertion ``(s3_op == OP_PACK) |-> !stash_valid`` holds unreachable at both widths.

The top's slack and electrical checks (two jobs, beside the slice's run)::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer3300/A 0.3551 ns (at most 0.32),
            rebuffer39018/Y 0.3402 ns (at most 0.32)
            (the same in mbist and shift)
    OPEN  slack        58 of 63 items passed
            fail setup/func/SS: -0.057307 ns (at least 0), dram2_cmd_ready to u_slice2/dram_cmd_ready;
            175 of 25376 endpoints miss, by 1.839 ns in all
            fail hold/func/FF: -0.002054 ns (at least 0), fab1_req_data[130] to
            u_ingress1.g_entry[1].stored_q[149]$_DFF_P_/D; 3 of 25375 endpoints miss, by 0.003206 ns
            (the same in mbist, and in shift)

Against Release 1.1 the top's setup improved from -65.6 ps to -57.3 ps, but it now misses hold by
2.1 ps at three fabric data inputs, which the flow's extraction reads as met (+3.5 ps), and its slew
at two pins of long crossbar nets, which the top's ECO leaves because it makes no design repair. Both
are in ``signoff/pending``.

The top's power, drop and levels checks (six jobs, after the slice's run)::

    PASS  power        3 of 3 items passed      (967.8 mW, each slice at the 220.7 mW of its run)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.0507 % (at most 2), 28.4 mV at u_slice0 (91.689, 78.064)
            fail drop/VSS: 3.124 % (at most 2), 21.9 mV at u_slice0 (91.689, 77.68)
    PASS  levels       1 of 1 items passed

The drop is the 'tool:' row of ``signoff/pending``, tried again here with signoff 1.6d: the command
still takes each slice as one node (one row ``u_slice0`` in ``ir/VDD.voltage.csv``), and the project's
check with the slices' current spread along their pin shapes stands in (below). The levels check
passes on the slice's SIGNOFF PASS above.

Project's own checks
--------------------

====================================  ==============================================================  ======
check                                 result                                                          status
====================================  ==============================================================  ======
scan shift (make gate)                slice 32 chains of 584 to 585 flops, 785 cycles; top with four  pass
                                      slices 144 chains of 584 to 1,317 flops, 1,517 cycles
four-state reset check, netlists      401 cycles, 12 control outputs and 6 qualified payloads known   pass
                                      (make gate)
flat timing (make flat-timing)        setup -54.6 ps in func and mbist at the slow corner             fail
                                      (fab0_req_opcode[1] to fab0_req_ready); hold met in every mode
                                      (worst +6.9 ps, shift at the fast corner)
memory paths (make memory-paths)      met at every macro, class, mode and corner                      pass
clock report, slice                   257.6 ps mean (slow), spread 23.1 ps; 153.0 ps (fast)            pass
clock report, top                     top's registers 574.0 ps mean (budget 600 ps), spread 29.1 ps;  pass
                                      slices' registers +12.2 ps (slow) and +12.1 ps (fast) after
                                      them, against 30 ps
netlist MBIST run (make gate)         3,015 cycles on the routed netlists                             pass
SLVT share, utilization (make gate)   slice 9.6%, top 19.5%, block 11.6%; slice 75.8% routed          pass
top's drop with the slices' current   1.029% (VDD, at predictor bank 0) and 1.633% (VSS, a filler     pass
spread (make ir-spread)               in the south band) against 2%
the same with the shapes whole        4.051% and 3.124%, the command's figures, and fails as it must  pass
(make test-ir-spread-bad)
====================================  ==============================================================  ======

The slices' registers now come 12 ps after the top's, within the 30 ps of the clock report and the
50 ps of the slice's read-beat budget, so the clock report's row leaves ``signoff/pending``. The top's
clock scripts did not change: the new slice gives the top's tree another placement.

CI's checks on the same build: ``scripts/check_route.py`` at both levels (the top's setup of -74.4 ps
covered by its row, hold met), the stage and floorplan checks, the equivalence of both levels' routed
netlists with the RTL (exit 0), ``make test`` and ``make test-check-route-bad`` pass. The early sign-off
of both placed levels (``make early-msc_slice early-phoebe_msc``) passes its five checks at each level
(SIGNOFF PARTIAL, 18 minutes).

Not run
-------

The top's gatesim, DRC, LVS, clocks and exceptions checks, and its faults, were not run on these
layouts, for lack of time in the session (the top's whole run took 186 minutes in Release 1.1). A
run of the top's other checks beside the slice's was stopped when free memory fell to 3 GB, and was
not repeated. The checks that CI runs were first run one at a time on the build above. A CI run of a clean clone
of commit 1242d30 with an empty HOME then gave 19 passed and 0 failed in 25.6 minutes. Its function
run of the top (bench, coverage, mutants on the Release 1.2 RTL) gives 99.5% of lines and 99.2% of
branches, and mutants 28 of 30 (93.3%) and 20 of 20 in control. The survivors are the packer's
DROP_HALF compare, which the packer's unit cases catch, and ``sum[19]`` stuck at 1 in the carry term
of an 8-byte base delta encoder (``rtl/msc_bdi_delta.sv``, line 35, in slice 1's compressor), which
no bench case or unit test catches yet and which stays listed as a weakness.

Hand-off
--------

``make handoff THREADS=4`` built every view of both levels from this build in 64 seconds: GDS, LEF,
Liberty at three corners, netlist, SPEF, and SDC for func, mbist and shift.

Release 1.1
===========

Release 1.1 is the design of commit c02b3b2, built from a clean clone of that commit with an empty
build folder by one ``make signoff THREADS=14 SIGNOFF_JOBS=6``: both levels from synthesis to GDS (25
minutes), the sign-off command on the slice and then on the top, and then the project's own checks.
The design files are those of commit c5bf329. The final DEF files of both levels are byte for byte
those of the flow at eight threads in a separate clone of commit 6965fe4, and every figure below that
was also taken on the layouts of commit c5bf329 (runs so_slack and so_ir, the project's checks of
the last record) came out the same. The design is not signed off: the slice gives SIGNOFF PASS, and
the top is open on setup and on its static drop.

The top's first sign-off process was stopped by the kernel's out-of-memory killer about eight
minutes in (``Killed`` in the log), because a second full-size flow had been
started beside it on the same machine. The project's checks then ran as ``make signoff`` goes on.
The top's sign-off was run again alone on the same build with the command line of the Makefile
(``signoff run signoff/phoebe_msc.toml -D build=build --out build/signoff/phoebe_msc -j 6
--record``), and the top's drop stand-in (``make ir-spread`` and its bad input), which reads that
run's power report, was run after it.

Sign-off command
----------------

The slice's run (69 minutes, six jobs)::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed      (drop 0.465 % at most, limit 1)
    PASS  drc          3 of 3 items passed      (the deck on 57 of the die's 285 windows)
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed      (99.4% of lines, 98.9% of branches)
    PASS  mutants      2 of 2 items passed      (100% of all and of control)
    PASS  exceptions   3 of 3 items passed
    SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +10.2 ps and hold slack +6.3 ps (shift mode, fast corner), the power 220.8 mW, and the
22 figures it wrote to ``runs/signoff.csv`` equal those already recorded from run slice-so1.

The top's second run (six jobs, 186 minutes)::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.065551 ns (at least 0), dram3_cmd_ready to u_slice3/dram_cmd_ready;
            163 of 25353 endpoints miss, by 2.187 ns in all
            fail setup/mbist/SS: the same
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.0526 % (at most 2), 28.4 mV at u_slice0 (91.689, 78.064)
            fail drop/VSS: 3.1267 % (at most 2), 21.9 mV at u_slice0 (91.689, 77.68)
    PASS  drc          3 of 3 items passed      (the deck on 411 of the die's 2052 windows)
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed      (99.5% of lines, 99.2% of branches)
    PASS  mutants      2 of 2 items passed      (96.7% of all, 100% of control)
    PASS  exceptions   3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN phoebe_msc (not signed off): 27 passed; open: ir, slack; not applicable: frozen,
    antenna, rebuilt, faults, record

Lock, size, structure, placement, design, grid, equiv, crossings, macros, power, rtl, parasitics,
corners, routing, clocks, constrained and sdc passed as well, and the levels check passed on the
slice's SIGNOFF PASS. The top's hold slack is +5.5 ps, and its power 967.3 mW with each slice at the 220.8 mW of its own run. The one mutant that survived is the
packer's DROP_HALF compare made a CLEAR compare, which changes no output of the slice and which the
packer's unit cases catch (``runs/verification.rst``, A mutant that changes nothing). Mutant 91 of the
control draw (the predictor bank 0 enable stuck at 1) was set aside by the command's rule for a
RAM's idle pins and redrawn.

Both open items are in ``signoff/pending``. The setup miss has the cause and the four attempts of
``runs/top_clock.rst``, and the drop is a 'tool:' row: the command still takes each slice as one node
(one row a slice in ``ir/VDD.voltage.csv``), and the project's check with each slice's current spread
along its pin shapes stands in (below).

Both runs used ``--record``, so each wrote its figures to ``runs/signoff.csv``. The slice's equal those
recorded before. The top's differ from the last recorded in its workload's end time (3,573 ns for
3,575 ns), its power (967.3 mW for 966.4 mW) and a new figure for the write channel's burst interval
(2 cycles).

Project's own checks
--------------------

The project's checks of commit c02b3b2 (its list in ``flow/handoff.mk``) ran on the release build
after the sign-off runs, the drop stand-in after the top's second run:

====================================  ==============================================================  ======
check                                 result                                                          status
====================================  ==============================================================  ======
scan shift (make gate-scan)           slice 32 chains of 584 to 585 flops, 785 cycles; top with four  pass
                                      slices 144 chains of 584 to 1,316 flops, 1,516 cycles
four-state reset check, RTL           401 cycles, 12 control outputs and 6 qualified payloads known;  pass
                                      the bad top fails as it must
four-state reset check, netlists      the same outputs known on both levels' final netlists; the      pass
                                      bad netlist fails as it must
flat timing (make flat-timing)        setup -94.0 ps in func and mbist at the slow corner             fail
                                      (dram0_wr_ready into u_slice0); hold met in every mode
                                      (worst +4.1 ps, shift at the fast corner)
memory paths (make memory-paths)      met at every macro, class, mode and corner                      pass
clock report, slice                   239.4 ps mean (slow), spread 20.8 ps; 145.4 ps (fast)            pass
clock report, top                     top's registers 528.4 ps mean (budget 600 ps); slices'          fail
                                      registers +37.8 ps (slow) and +31.2 ps (fast) after them,
                                      against 30 ps
netlist MBIST run (make gate-mbist)   3,015 cycles on the routed netlists, with the bench's planted   pass
                                      stuck and coupling faults reported
SLVT share, utilization (gate-vt)     slice 10.6%, top 14.6%, block 11.4%; slice 75.4% routed         pass
top's drop with the slices' current   1.020% (VDD, at predictor bank 0) and 1.605% (VSS, a filler     pass
spread (make ir-spread)               in the south band) against 2%
the same with the shapes whole        4.053% and 3.127%, the command's figures, and fails as it must  pass
(make test-ir-spread-bad)
====================================  ==============================================================  ======

The figures are those of the same checks on the layouts of commit c5bf329 in the last records, and of
Release 1.0. ``make signoff`` ended with::

    failed: phoebe_msc flat-timing clock-report-phoebe_msc ir-spread test-ir-spread-bad

The top's entry there is the killed process, and the two drop checks failed because they read the
top's power report, which the killed run had not written (``FileNotFoundError:
build/signoff/phoebe_msc/power/instances.tsv``). Both passed in the table above once the second run
had written it.

Hand-off
--------

``make handoff THREADS=4`` built every view of both levels from the release build in 45 seconds: GDS,
LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, and SDC for func, mbist and shift.
The integration notes (``doc/integration.rst``) list them.

Not run
-------

DRC runs on the windows the command draws (its default seed), not on the whole die. The sign-off
command's checks of the top ran in its second run only, and the first run's partial results were
not used.

Release 1.0
===========

Release 1.0 is the design of commit d73bc12, built from a clean clone of that commit with an empty
build folder by one ``make signoff THREADS=14 SIGNOFF_JOBS=6``: both levels from synthesis to GDS, the
sign-off command on the slice and then on the top, and then the project's own checks. The layouts
came out byte for byte as those of run integ4 (``runs/integration.rst``), whose final DEF files of
both levels compare equal to the release build's. The design is not signed off. The commits after
d73bc12 change the records, the pending list, the sign-off record and the list of project checks,
and no design file.

Sign-off command
----------------

The slice's run (71 minutes, six jobs)::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed      (drop/VDD 0.338 %, drop/VSS 0.46486 %, at most 1)
    PASS  drc          3 of 3 items passed      (the deck on 57 of the die's 285 windows)
    PASS  lvs          7 of 7 items passed
    OPEN  bench        14 of 15 items passed    (write_rate: write bursts 2.46 cycles apart)
    OPEN  gatesim      22 of 24 items passed    (write_rate on the synthesized and final netlists)
    OPEN  coverage     1 of 2 items passed      (not measured while write_rate fails)
    OPEN  mutants      0 of 1 items passed      (not drawn while write_rate fails)
    FAIL  record       14 of 20 items passed
    SIGNOFF FAIL msc_slice (not signed off): 24 passed; failed: record; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack is +10.2 ps and hold slack +6.3 ps in every mode, and the other 19 checks not shown
pass. The record check compares the run's figures with ``runs/signoff.csv``, which held those of RTL
freeze, because ``make signoff`` at commit d73bc12 ran the command without ``--record``::

    fail synth_cells: 83514, recorded as 80607 (within 1.61e+03)
    fail wire_length_um: 8.241e+05, recorded as 7.5676e+05 (within 1.51e+04)


The top's run (six jobs)::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.065551 ns (at least 0), dram3_cmd_ready to u_slice3/dram_cmd_ready;
            163 of 25353 endpoints miss, by 2.187 ns in all
            fail setup/mbist/SS: the same
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.0483 % (at most 2), 28.3 mV at u_slice0 (91.689, 78.064)
            fail drop/VSS: 3.1233 % (at most 2), 21.9 mV at u_slice0 (91.689, 77.68)
    PASS  drc          3 of 3 items passed      (the deck on 411 of the die's 2052 windows)
    PASS  lvs          7 of 7 items passed
    OPEN  bench        14 of 15 items passed    (write_rate)
    OPEN  gatesim      22 of 24 items passed    (write_rate on both netlists)
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed

Lock, size, structure, placement, design, grid, crossings, equiv, parasitics, corners, rtl, power,
macros and routing passed as well. The run ended after 245 minutes in all (the top's audits of func and
mbist took 76 minutes each, and that of shift ran after them)::

    PASS  exceptions   3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       15 of 22 items passed
    SIGNOFF FAIL phoebe_msc (not signed off): 22 passed; failed: ir, record; open: bench, coverage,
    mutants, gatesim, slack, levels; not applicable: frozen, antenna, rebuilt, faults

The drop failure was not in the pending file of commit d73bc12 and is listed now. ``make signoff``
ended with::

    failed: msc_slice phoebe_msc flat-timing clock-report-phoebe_msc

The project's checks that it ran after the top gave the results of the table below.

Hold is met in every mode and corner (+5.5 ps). The drop check failed because each slice now draws
its own run's 220.5 mW. Every earlier drop figure of the top (0.85% in integ2, 0.98% in integ4) came
from the drop check run alone, which found no slice run under the build's sign-off folder and took
each slice at 0 W (``"u_slice0" "0.0"`` in its ``ir/VDD.tcl``), so those figures left the slices out.
The command gave no note of it. The drop at the slices is broken down by layer in the run record
Power grids of both levels, with a trial grid that reached 2.62% and 2.73% and is not in the flow.
The new grid's DRC passes at both levels on the windows the deck draws.


Project's own checks
--------------------

The project's checks of commit d73bc12 (its list in ``flow/handoff.mk``) ran on the release build,
and the netlist four-state check of commit 00f3a5d on the same build from the main checkout:

====================================  ==============================================================  ======
check                                 result                                                          status
====================================  ==============================================================  ======
scan shift (make gate-scan)           slice 32 chains of 584 to 585 flops, 785 cycles; top with four  pass
                                      slices 144 chains of 584 to 1,316 flops, 1,516 cycles
four-state reset check, RTL           401 cycles, 12 control outputs and 6 qualified payloads known;  pass
                                      the bad top fails as it must
four-state reset check, netlists      the same outputs known on both levels' final netlists           pass
flat timing (make flat-timing)        setup -94.0 ps in func and mbist at the slow corner             fail
                                      (dram0_wr_ready into u_slice0); hold met in every mode
                                      (worst +4.1 ps)
memory paths (make memory-paths)      met at every macro, class, mode and corner                      pass
clock report, slice                   239.4 ps mean (slow), spread 20.8 ps; 145.4 ps (fast)            pass
clock report, top                     top's registers 528.4 ps mean (budget 600 ps), spread 26.0 ps;  fail
                                      slices' registers +37.8 ps (slow) and +31.2 ps (fast) after
                                      them, against 30 ps
netlist MBIST run (make gate-mbist)   3,015 cycles on the routed netlists, as on the RTL, with the    pass
                                      bench's planted stuck and coupling faults reported
SLVT share, utilization (gate-vt)     slice 10.6%, top 14.6%, block 11.4%; slice 75.4% routed         pass
====================================  ==============================================================  ======


Attempts on what remains
------------------------

The table gives the attempts on each miss that remains, each with its record, and the best figure.
The clock report met its limit in run farclock1 (+9.2 and +19.2 ps) on the slice and placement of
that run, and missed it once both changed. The top's drop has had one attempt judged with the slices'
power in.

=======================  ============================================================  ================
miss                     attempts (record)                                             best figure
=======================  ============================================================  ================
top setup and flat       fabric inputs through the accept gate and load mux only       -65.6 ps at
timing                   (fabric_inputs); the clock spine with a tap for each slice    sign-off, -94.0
                         (top_clock); the post-route ECO (eco); the port buffer band   ps flat (this
                         (top_m7_crossings); the crossbar registers placed between     run)
                         their sources and loads (top_long_wires); the slices clocked
                         by a tree from the taps' midpoint (top_clock)
clock report of the top  the spine with delay cells at the near slices; the tree from  +37.8 / +31.2
                         the taps' midpoint on wide wires; the top's root delay set    ps (this run)
                         from corrected estimates (top_clock)
write channel            read-ahead of the next burst in the write interface; DONEs    2.46 cycles
                         on their own path and packs that wait out the stash write;
                         write data fetched ahead of its command (write_rate)
top static drop          the grid of the closure work, judged with the slices at 0 W   2.62% / 2.73%
                         (power_grid); a trial with more VDD straps over the slices    (trial, not in
                         and wider M8, judged with them at 220 mW (power_grid)         the flow)
=======================  ============================================================  ================

The top's setup misses are mostly hold delay on the DRAM readies' stubs. The slices' registers come
31 to 38 ps after the top's, and the tree can add delay at the top's root only within the 600 ps
budget of its insertion, which its estimate of the slices' branch (83 ps too late at the slow corner
on wide wires) uses up. The write channel's limit is the write buffer's single read port, which each
install or writeback reads twice. Coverage and mutants are not measured by the sign-off command while
the write_rate run fails, and the top's levels check follows the slice's open verdict.

Hand-off
--------

``make handoff`` built every view of both levels from the same layouts (commit 6c5b3d4, five minutes
at four threads): GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, and SDC for
func, mbist and shift. The integration notes (``doc/integration.rst``) list them.

Not run
-------

The sign-off command's mutants and coverage, which the failing write_rate run stops. DRC runs on the
windows the command draws (its default seed), not on the whole die.

The slice signed off after the release
--------------------------------------

The bench's DRAM controller model was corrected to keep room for half its read latency in reads in
flight, as the integration notes ask of a controller (run record Write rate, section Room for reads in
the controller model). With the release's RTL and layouts, ``write_rate`` then gives 2.00 cycles between
write bursts. One whole run of the sign-off command at the slice (run slice-so1, ``signoff run
signoff/msc_slice.toml -D build=build -j 6 --record`` on the release layouts rebuilt from the tree of
commit e057332, 69 minutes) ended::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed      (VDD 0.34%, VSS 0.46%)
    PASS  drc          3 of 3 items passed      (the deck on 57 of the die's 285 windows)
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed      (99.4% of lines, 98.9% of branches)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      30 of 30 and 20 of 20 caught
    SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replaced the slice's rows of ``runs/signoff.csv`` (power 220.8 mW, setup +10.2 ps, hold
+6.3 ps, as in the release). The run was not a ``make signoff`` of a clean clone, and the top was not
signed off on it. The top's function checks of commit 0113ae4 passed (run record Verification, section
Function checks with the corrected controller model). The bench run ``write_backpressure`` was added
after this run, as an extra bench that counts for coverage and mutants.
