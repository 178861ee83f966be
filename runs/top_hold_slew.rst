Top hold and slew
=================

Sign-off's slack and electrical checks on the Release 1.2 top (commit d5b6452) found two misses of
targets that Release 1.1 had met. Hold failed by 2.1 ps at the fast corner in all three modes, at
three ends fed from input ports, while the flow's ECO-stage timing read the same ends as met. Two pins
of a long crossbar net were over the 320 ps slew limit, which the top's ECO left because it made no
design repair. The ECO stage now patches ends timed from input ports below a port margin and repairs
the nets over their limits alone (commit 5f1186b). The slice's settings leave its ECO as it was, and
its rebuilt layout is the same as Release 1.2's (equal DEF, netlist and GDS).

Hold at the input ports
-----------------------

Sign-off's worst hold ends on the Release 1.2 top (func, FF)::

    -2.1 ps  fab1_req_data[130] -> u_ingress1.g_entry[1].stored_q[149]   flow +10.2 ps
    -0.9 ps  dram3_cmd_ready    -> u_cfg.read_pin_q[3]                   flow +11.7 ps
    -0.3 ps  fab1_req_data[101] -> u_ingress1.g_entry[1].stored_q[120]   flow +11.7 ps

The flow's worst hold at the fast corner was +3.5 ps, on the combinational path from
``fab0_req_opcode`` to ``fab0_req_ready``, which sign-off reads at +55.9 ps. The ECO patched only
ends below 0 ps, so nothing was done at these three. Sign-off's report of the worst end put the
capture register's clock at 409.3 ps against the flow's 395.0 ps, and the register that sets the
ports' reference arrival at 345.3 ps against 341.5 ps. The ends are timed from an input delay taken at
that reference register, so the capture's later clock comes straight off the hold slack.

Each end's worst hold slack in sign-off's tables was matched with the flow's on the same layout
(17,626 ends in both). Against the flow, sign-off reads ends that start at an input port 11.6 ps worse
on average and up to 17.7 ps worse (ingress 1's entries and head register), and ends that start at a
register 14.3 ps better on average. Only the port ends lose, so the margin is taken there:

========================================  ============  ===============
ends from input ports, by capture         ends matched  largest loss
========================================  ============  ===============
``u_ingress1`` entries                    3,478         17.7 ps
``u_ingress1`` head register              506           17.4 ps
``u_ingress0`` head register              414           15.8 ps
``u_ingress0`` entries                    3,431         8.7 ps
``u_egress0`` and ``u_egress1`` data      172           12.5 ps
``u_cfg`` ready pins                      4             12.5 ps
========================================  ============  ===============

The ECO stage now gives an end from an input port a delay cell (HB1xp67) in front of its pin while its
hold slack in the flow is under the level's port margin, where setup has at least 50 ps, and a BUFx2
where setup has 20 to 50 ps. It does so before the ECO's route and once more on the routed wires.
The top's margin is 25 ps, about 7 ps over the largest loss. A trial at 20 ps left two entry ends at
+17.7 and +17.9 ps in the flow, which is no margin at all against the same loss.

Slew on the crossbar
--------------------

The flow's extraction of the same top read 27 pins over the slew limit, the worst 409.8 ps at
``rebuffer3300/A``, a wire of the crossbar driven by the hold delay cell ``rebuffer39018``
(HB1xp67). Sign-off read 355.1 ps and 340.2 ps at the two ends of that wire and none elsewhere. A
design repair of every net had cost the top about 80 ps of setup before, because on the extracted
wires it buffers about 1,800 nets over the slices. The top's ECO now runs repair_design with every net
held untouched but the 12 nets that have a pin over a limit. It resized 8 cells and put 4 buffers on
4 nets.

Results
-------

Both levels were built from commit 5f1186b in the repository's build folder (``make eco``, fourteen
threads). The slice's ``final.def`` and ``final.v`` and its views are the same files as Release 1.2's
(equal SHA-256), and so is its GDS. The top's ECO, from its report::

    before  fast  setup     40.6 ps  hold      3.5 ps
    before  slew 27, capacitance 0, fanout 0 pins over their limits
    nets over their limits 12
    repairs: hold patches 1202
    repairs: cells inserted 1207, resized 8, moved 0, removed 0
    after the route: 0 pins over their limits
    after the route: 311 hold ends below their margin
    after the route: hold patches 298
    router violations 0
    after   slow  setup    -74.6 ps  hold     16.3 ps
    after   slew 0, capacitance 0, fanout 0 pins over their limits

=====================================  =================  =================
flow, ECO stage                        Release 1.2        commit 5f1186b
=====================================  =================  =================
setup, slow corner                     -74.4 ps           -74.6 ps
setup ends failing, total              1,133, -8.08 ns    1,151, -8.22 ns
hold, fast corner                      +3.5 ps            +3.5 ps
worst hold from an input port          +10.2 ps           +19.4 ps
  to a register
pins over the slew limit               27                 0
worst slew                             409.8 ps           314.0 ps
hold patches                           0                  1,500 (1,388 HB1xp67, 112 BUFx2)
=====================================  =================  =================

Sign-off on these layouts, against Release 1.2 (the top's run, ``runs/release.rst``, Release 1.3)::

    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -0.055612 ns (at least 0), dram2_cmd_ready to u_slice2/dram_cmd_ready;
            176 of 25376 endpoints miss, by 1.831 ns in all
            (the same in mbist; hold passes in every mode)
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row phoebe_msc:electrical: remove the row

=========================================  =================  =================
sign-off, top                              Release 1.2        Release 1.3
=========================================  =================  =================
hold, FF, worst in func, mbist and shift   -2.1 ps, 3 ends    +1.5 ps
worst hold from a fabric input             -2.1 ps            +8.8 ps
``fab1_req_data[130]`` into                -2.1 ps            +19.3 ps (func),
``u_ingress1.g_entry[1].stored_q[149]``                       +10.3 ps (shift)
pins over the slew limit                   2 (355.1 ps)       none (worst 277.6 ps)
setup, SS                                  -57.3 ps, 175      -55.6 ps, 176
                                           ends               ends
=========================================  =================  =================

The worst hold is now at the DRAM readies into slice 3 (``dram3_wr_ready``, +1.5 ps, +1.0 ps in
Release 1.2). They end at slice pins, which the patches leave alone, and the flow reads them at
+38 ps, so sign-off reads hold at the slices' DRAM pins about 37 ps worse than the flow, at the read
beats too (33 to 37 ps in Release 1.2). The readies have no margin left at sign-off. The pending row
for the slew was taken out after this run, and the electrical check was not run again without it.
