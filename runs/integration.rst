Closure changes built together
==============================

The closure work after RTL freeze was done in separate lines, each judged on the freeze layout: the
post-route ECO stage (run record Post-route ECO stage), the fabric inputs and the crossbar payload
selects (Fabric inputs and the top's worst setup paths), the top's clock line (Top clock structure and routed timing),
the power grids of both levels (Power grids of both levels) and the slice's write channel (Write
rate). Each of them alone took the top's sign-off setup from -104.1 ps to between -40 and -50 ps. This
record gives what they did built together, from a clean build of both levels on one commit, and what
was changed in answer.

Run integ2 (commit 905d4e6)
---------------------------

Both levels were rebuilt from synthesis and taken through the ECO stage, and each level got the sign-off
command's slack, electrical, power and drop checks. The ECO stage's own report of the top::

    before  slow  setup   -173.5 ps  hold    -14.3 ps
    before  fast  setup     58.1 ps  hold    -31.3 ps
    cells inserted 12415, resized 3650, moved 1, removed 0, hold patches 0
    after   slow  setup   -115.4 ps  hold     17.6 ps
    after   fast  setup     58.0 ps  hold      2.0 ps

The sign-off command then read, at the slice::

    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.007418 ns (at least 0), dram_rd_data[23] to u_dram_rd.wdata_q[23]$_DFF_P_/D; 100 of 20453 endpoints miss, by 0.1876 ns in all
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=218.03 ... setup_slack_ns=-0.007418 hold_slack_ns=0.005907

and at the top::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/SS: 1 pins over; worst load_slew24894/A 0.3221 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fab1_req_valid
    OPEN  slack        56 of 63 items passed
            fail setup/func/SS: -0.10479 ns (at least 0), u_ingress1.head_entry_q[215]$_DFFE_PP_/QN to u_slice0/xreq_data[196]; 804 of 25353 endpoints miss, by 9.615 ns in all
            fail output_setup/func/SS: -0.021822 ns (at least 0), u_egress0.fab_rsp_data[64]$_DFFE_PP_/QN to fab0_rsp_data[64]; 2 of 2386 endpoints miss
            fail hold/func/FF: -0.007759 ns (at least 0), dram3_wr_ready to u_slice3/dram_wr_ready; 137 of 25352 endpoints miss, by 0.2858 ns in all
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row phoebe_msc:ir: remove the row
    figures: power_mw=77.418 ... ir_drop_pct=0.846

The lines do not add up. The worst setup paths of the top are no longer the fabric inputs, whose
endpoints fell from about 1,800 to none, but the crossbar's request payload from the west ingress to
slice 0, the slices' responses into the hubs' buffers, the response select copies into the egress
registers, and the east predictor bank's read-modify-write. Three things set them:

* The data paths are chains of slew repair buffers along long wires. The predictor bank 3 path from
  ``rmw_state_q`` to ``rmw_bit_q`` took five BUFx2 and BUFx3 stages of 70 to 100 ps after its last
  gate, and ``u_egress0.fab_rsp_data[64]`` reaches its port through four such stages (425 ps). The
  registers are placed by their fan-in, away from the ends they drive.
* The clock line brings the slices' registers to the top's mean, so paths from the strip into a slice
  and back get no help from a late capture any more, where the freeze tree had given the slices about
  28 ps of it.
* The top's ECO repairs setup on extracted wires, but the chains are already made of buffers, and it
  gained 58 ps from -173.5 ps.

The total of negative slack fell from 62.48 ns at freeze to 9.62 ns, and the worst end did not move.

The slice had met its sign-off setup with the same RTL and grid before its DRAM read beats were held
60 ps early. Their hold delay (seven BUFx4 and BUFx2 stages, about 200 ps at the slow corner) now sits
inside the 349 ps that the DRAM input leaves, and the slice's ECO brought the flow's figure only to
+0.1 ps, 7.5 ps over what sign-off reads. The same read beats still miss hold at the top by 4.0 ps
(``dram3_rd_data[151]``), so the far slice needs more than 60 ps, and the two misses can only be
traded against each other until the far slice is clocked with the others.

The readies (``dram_cmd_ready``, ``dram_wr_ready``) keep a minimum of 0, because a first trial held
every DRAM input 60 ps early (run integ1, commit 932e98a, flow figures only). The slice then missed
setup by 46.9 ps from ``dram_wr_ready`` into the write interface's beat register, whose 288 enables
the ready drives. At the top the readies miss hold by 7.8 ps.

Run integ3 (commit 9914976)
---------------------------

Two faults of integ2 were mended in the flow. The top's ECO took out the port buffer of
``fab1_req_valid``, which meets one gate, as setup repair before the tree had done. One procedure of
the flow now puts back a buffer on each input whose net meets a gate, after the top's placement and
after the ECO's repairs at both levels (``eco: buffer for fab1_req_valid`` in the top's log). The
ECO's design repair keeps 5% of each slew limit in hand, since one pin had been left at 0.3221 ns
against 0.32 ns. The slice's ECO report is the same as in integ2 line for line.

The ECO stage's report of the top::

    before  slow  setup   -173.5 ps  hold    -14.3 ps
    cells inserted 12411, resized 3645, moved 1, removed 0, hold patches 0
    after   slow  setup   -119.6 ps  hold     17.6 ps
    after   fast  setup     58.0 ps  hold      1.5 ps
    after   slew 1, capacitance 0, fanout 0 pins over their limits

Sign-off (``--only slack,electrical``) read at the slice the same as in integ2 (setup -7.4 ps, hold
+5.9 ps, electrical 19 of 19), and at the top::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/SS: 1 pins over; worst load_slew25245/A 0.3586 ns (at most 0.32)
    OPEN  slack        56 of 63 items passed
            fail setup/func/SS: -0.096062 ns (at least 0), u_ingress1.head_entry_q[215]$_DFFE_PP_/QN to u_slice0/xreq_data[196]; 803 of 25353 endpoints miss, by 9.738 ns in all
            fail output_setup/func/SS: -0.025689 ns (at least 0), u_egress0.fab_rsp_data[64]$_DFFE_PP_/QN to fab0_rsp_data[64]; 2 of 2386 endpoints miss
            fail hold/func/FF: -0.006415 ns (at least 0), dram3_wr_ready to u_slice3/dram_wr_ready; 98 of 25352 endpoints miss, by 0.1203 ns in all

Every port now has its buffer. The slew miss moved to another repair buffer of a long net in the
strip and grew, so the margin did not cure it, and it stays listed.

The project's own checks on the same layout:

==============================  ==========================================================
check                           result
==============================  ==========================================================
make clock-report-phoebe_msc    slow: top's registers 568.5 ps mean, spread 22.1 ps, slices'
                                registers +28.9 ps; fast: slices' registers +31.5 ps
                                against 30 ps (fails)
make clock-report-msc_slice     slow 252.7 ps mean, spread 16.6 ps; fast 153.8 ps, 10.7 ps
make flat-timing                setup -109.5 ps (u_slice0 response register into the west
                                hub's buffer), hold -31.7 ps (egress registers to
                                fab0_rsp_data), in func and mbist; shift misses hold only
make memory-paths               met at every macro, class, mode and corner; worst setup
                                +77.8 ps, worst hold +11.9 ps
CI script (``make ci``)         18 passed, 0 failed, in 19.5 minutes from a clean clone
==============================  ==========================================================

=========  ============  ============  ============  ============  ============  ===========
run        top setup     top hold      slice setup   slice hold    flat setup    flat hold
           (ps)          (ps)          (ps)          (ps)          / hold (ps)   top hold
                                                                                 cells
=========  ============  ============  ============  ============  ============  ===========
freeze     -104.1        -16.2         +17.3         +7.7          -108.6/-18.4  50,356
integ2     -104.8        -7.8          -7.4          +5.9          not run       36,789
integ3     -96.1         -6.4          -7.4          +5.9          -109.5/-31.7  36,785
integ4     -65.6         +5.5          +10.2         +6.3          -94.0/+4.1    29,250
=========  ============  ============  ============  ============  ============  ===========

Hold cells are the top's delay cells and the buffers that hold repair named, counted in the final
DEF.

Run integ4
----------

Run integ4 builds three lines of closure work together from synthesis: the slice's DONE path and write
data ahead of its command (runs/write_rate.rst), the top's crossbar registers placed between their
sources and loads (runs/top_long_wires.rst), and the slices clocked by a tree from the taps' midpoint
with their read beats held 20 ps early in place of 60 ps (runs/top_clock.rst, Slices clocked together).
The macro supply vias and the top's M9 straps were redrawn for the DRC rules that the old grids broke
(runs/layout_checks.rst, DRC on the closure grids).

The top's ECO made the merged top worse. Its report on the first build::

    before  slow  setup    -68.0 ps  hold     12.1 ps
    before  fast  setup     61.6 ps  hold      4.1 ps
    cells inserted 12061, resized 1151, moved 0, removed 0, hold patches 0
    after   slow  setup   -160.7 ps  hold      7.5 ps
    after   slew 9, capacitance 0, fanout 0 pins over their limits

Two trials on copies of the routed top, outside the flow, separated the steps. The design repair alone
(1,807 buffers on 1,796 nets, most of them over the slices, for 4 slew pins) and its reroute left setup
at -240.3 ps and hold at -13.0 ps. The design and setup repairs without hold repair left -193.3 ps and
-12.7 ps. Hold repair with a 5 ps margin found 55 ends between 0 and 5 ps and added 10,257 cells. The
routed database before the ECO was the best of all, so the top's ECO now makes no repairs (a setting
of each level, ``eco_repairs``) and keeps only the port buffers and the patches of failing hold ends.
The slice keeps its repairs.

Sign-off (``--only slack,electrical,ir``) on commit f4003a2::

    msc_slice   PASS  electrical   19 of 19 items passed
    msc_slice   slack 54 of 55 items passed: nothing fails under the pending row msc_slice:slack
    msc_slice   PASS  ir   drop/VDD 0.338 %, drop/VSS 0.46486 % (at most 1)
    phoebe_msc  PASS  electrical   19 of 19 items passed
    phoebe_msc  OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.065551 ns (at least 0), dram3_cmd_ready to u_slice3/dram_cmd_ready;
            163 of 25353 endpoints miss, by 2.187 ns in all
    phoebe_msc  PASS  ir   drop/VDD 0.98343 %, drop/VSS 0.79186 % (at most 2)
    figures: period_ns=0.709 setup_slack_ns=-0.065551 hold_slack_ns=0.005493

The top's drop check above ran alone and found no slice run under the build's sign-off folder, so it
took every slice at 0 W (``"u_slice0" "0.0"`` in its ``ir/VDD.tcl``), as the runs of integ2 had. With
each slice at the 220 mW of its own run, the release run gives 4.05% (``runs/release.rst``).

The slice passes setup (+10.2 ps) and hold (+6.3 ps), so its pending row goes. The top meets hold
and every electrical limit, and misses setup in three classes:

=================================================  ===========  ====================================
class                                              worst (ps)   cause
=================================================  ===========  ====================================
DRAM readies into the slices                       -65.6        four hold buffers on each stub
crossbar request payload to slice 3                -56.6        long wires from the ingress heads
egress registers (fab0_rsp_data)                   -36.1        long wires to the port pins
DRAM read valid into the slices                    -15.9        hold buffers on the stub
=================================================  ===========  ====================================

The readies' stubs need their hold delay because the slices' registers come after the top's: the clock
report gives +37.8 ps at the slow corner and +31.2 ps at the fast one. The tree's estimate read the
slices' registers 649 ps late at the slow corner, against 566 ps once routed, while it read the top's
right (529.5 ps against 528.4 ps), and the 600 ps budget of the top's insertion allowed one delay cell
at the root. Flat timing misses setup by 94.0 ps on the same paths (``dram0_wr_ready`` into
``u_slice0``'s write interface) and meets hold in every mode. The memory paths meet at every macro,
class, mode and corner.

Not run
-------

The whole sign-off run (``make signoff``), the top's DRC and LVS with the new grid, the slice's DRC,
gate-level simulation of the final netlists, and the sign-off mutants and coverage, which the failing
``write_rate`` run stops (run record Mutants, coverage and the four-state reset check).
