Top timing after the RTL changes
================================

The top missed the 709 ps clock after placement at the slow corner by up to 185 ps, on 954
endpoints (Placed timing at the slow corner). Almost every failing path either crossed the
strip twice in one cycle or carried a ready across the die into a wide fan-out. The RTL was
changed at those causes, keeping the lookup at 6 edges and the slice-to-port response at 2.

Causes and changes
------------------

The predictor banks stand at the two ends of the strip, but their read-modify-write state,
update queue, held words and collar registers were pulled to the centre, where the lookup
arbitration and the update inputs are. Each read-modify-write loop therefore ran from the
macro to the centre and back in one cycle. The arbitration and the macro access registers now
stay at the centre, and everything else of a bank sits in ``msc_predictor_bank``, which sees the
arbitration only through registers: a registered request with its address, and a registered
claim of a macro cycle in return. Updates are registered once per end of the strip and then in
a slot per slice inside the bank. The read-modify-write compares its bit in the capture cycle
and decides in the next. The memory test inputs and results are registered at the bank, as a
slice does.

The lookup's read data travelled to the ingress through a bit select whose controls were
themselves placed near the centre. The bank now holds a fully decoded select of the word read,
zero unless it read for that port, and a decoded select of each held word. Its output is the
OR of the two, and the ingress loads the OR of the four banks through one AND-OR. That hop,
up to 410 um, is the lookup's longest cycle and now carries about 150 ps of logic.

The slices' ``xreq_ready`` reached several hundred head registers of both ingress units in
the cycle it changed. The request channel now has the rule stated in the interface
specification (Slice ports): the top registers each slice's ready next to its hub, sends only
in the cycle after it saw ready, and every request is taken. The slice keeps ready high only
while three more requests fit (``msc_crq`` space from 2 to 3 of 32 entries). Below full width
the top leaves the cycle after an install or writeback empty, which the slice's ready used to
enforce. The top also holds requests while a sweep closes the ports.

``fab0_rsp_ready`` popped the far hub's response buffer. The egress now takes a response
whenever its skid register is empty, so the fabric ready drives only the output register and
the skid. An unstalled response still leaves two edges after the slice register.

The second-probe counter added a signed step over 32 bits and is now kept in bytes, each taking
the carry of the byte below a cycle later. The counters' first stage samples without a reset,
and DRAM reads pass two registers from the south edge, so the reset net no longer reaches the
DRAM pins. The memory test's done bits are reduced per slice a cycle before the all-done
register (MBIST run 3010 cycles against 3007). The ingress keeps four copies of its next head
slot for the 582 head multiplexers.

Results
-------

All runs are placed at the slow corner with placement-estimated wires, as in the earlier
record. Runs 1 and 2 used the slice's placed timing view. Run 3 used its routed view, which the
flow adopted between runs 2 and 3, so part of the change from run 2 to run 3 comes from the
slice's port timing and from a different placement.

======================== ========== ============ ========== ============= ========
run                      WNS (ps)   TNS (ps)     failing    top cells     area
======================== ========== ============ ========== ============= ========
before (W = 32)          -185.3     -18,078      954        46,212        121,299
1: predictor, channel,   -169.1     -2,524       32                       122,158
skid, counters
2: select copies,        -118.4     -2,354       88                       122,163
decision cycle, bytes
3: decoded read select   +8.2       0            0          54,101        122,892
======================== ========== ============ ========== ============= ========

Failing groups, worst slack in ps:

=========================================== ========= ======== ======== ========
group                                       before    run 1    run 2    run 3
=========================================== ========= ======== ======== ========
read-modify-write, ``rmw_bit_q`` onward     -185      -169     -62      +42
collar ``check_expect_q`` to ``fail_q``     -148      -81      -118     +138
bank read data to ``pred_q``                -149      -91      -98      +114
``xreq_ready`` to the ingress heads         -100      met      met      met
second-probe counter                        -90       -73      met      +59
``read_slot_q`` to ``head_entry_q``         -69       met      met      met
``fab0_rsp_ready`` to the east hub          -52       no path  no path  no path
``rst_top_q`` to ``u_cfg.read_q``           -40       no path  no path  no path
ingress heads to slice request pins         -36       -16      -57      +22
``slice_bist_done_q`` to ``all_done_q``     -20       met      met      met
DRAM command ready to ``u_cfg.read_q``      met       -50      met      met
ingress head state to the ingress pop       met       -28      -46      +8
=========================================== ========= ======== ======== ========

In run 1 the counters' first stage, freed of its reset, was placed near the centre, 50 ps too
far from the DRAM pins, which the second sample register mended.

The worst paths of run 3 now start at the ingress head state and go through the hub's choice
of port to the slice pins and back into the ingress pop::

    u_ingress1.head_kind[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  655.19  646.95    8.24 (MET)
    u_ingress1.head_kind[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  657.03  639.11   17.92 (MET)
    u_slice0/xreq_data[231] (msc_slice)   531.37  509.65   21.72 (MET)

Open points
-----------

The collar paths depend on where the placer puts the collar registers. In run 2 the collar
of bank 1 sat with the memory test sequencer at the centre and missed by 118 ps, and in run 3
it sat 150 um from its macro and met. The compare is inside the collar, which the top does not
change, so a fix that holds for every placement needs a register stage in the collar's compare
or a placement region per bank. The hub's choice of port (from ``head_present`` through the
port select to the slice pins and to the ingress pop) missed by 57 ps in run 2 and meets by
8 ps in run 3, so it is the next path to shorten.

The top grew from 46,212 to 54,101 cells, 20,993 of them registers. The egress skids, the
decoded read selects and the per-slice update slots account for most of it.

The slice was placed again with the changed request queue and missed by 2.6 ps on five codec
paths (``u_tagchk.out_bits`` to ``u_decomp.d1_offset_q``), which the change does not touch. Hold,
the clock tree and routing of the top were not run for this record, and the full top-level
testbench was not run.
