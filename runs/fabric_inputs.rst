Fabric inputs and the top's worst setup paths
=============================================

At RTL freeze the routed top missed setup by 104.1 ps and hold by 16.2 ps in its sign-off run (run
record Sign-off at RTL freeze), with 2,007 endpoints missing setup. Every RTL change below was made
after freeze for that report, as the plan's RTL freeze rule asks. Each is in ``rtl/`` with the commit
named in the table of runs, and each passed the unit tests (``make test``), the sign-off bench runs
and the equivalence check of the routed netlist with the RTL.

Failing paths at freeze
-----------------------

The failing endpoints of the freeze sign-off run (setup, func, slow corner) group by their start as
follows.

==============================  =========  ==========
start                           endpoints  worst (ps)
==============================  =========  ==========
``fab1_req_data``               688        -99.1
``fab0_rsp_ready``              435        -93.0
``fab1_rsp_ready``              253        -64.4
``u_ingress0.head_kind``        134        -80.2
``fab0_req_opcode``             117        -92.1
``fab1_req_valid``              107        -104.1
``fab1_req_addr``               70         -87.5
others                          203
==============================  =========  ==========

The worst path runs from ``fab1_req_valid`` through the accept gate to the select of the head register
of the ingress queue, whose data input also comes straight from the pins. Hold repair put five
buffers between the head multiplexer and the flop, because the data leg needs the input hold delay,
and the valid leg pays for them::

    0.9681 ^ fab1_req_valid (in)
    1.0243 ^ remap35633/Y (AND2x2_ASAP7_75t_SL)
    1.0417 v remap35634/Y (NOR2x2_ASAP7_75t_SL)
    ...
    1.2381 v _067246_/Y (AO332x1_ASAP7_75t_L)
    1.2706 v hold94819/Y (BUFx4_ASAP7_75t_L)
    ...
    1.3850 v hold94823/Y (BUFx2_ASAP7_75t_L)
    1.3851 v u_ingress1.head_entry_q[33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    -0.1041   slack (VIOLATED)

The largest group, though, has no logic at all. A data bit reaches its queue slot through its input
buffer and ten hold cells (434 ps at the slow corner) and misses setup by 99.1 ps, while the same path
meets hold at the fast corner by 112.0 ps::

    0.9395 v fab1_req_data[260] (in)
    0.9768 v input20235/Y (BUFx2_ASAP7_75t_L)
    1.0641 v hold40406/Y (HB4xp67_ASAP7_75t_L)
    1.1789 v hold40407/Y (HB4xp67_ASAP7_75t_L)
    1.2176 v hold95080/Y (BUFx2_ASAP7_75t_L)
    ...
    1.3733 v hold95087/Y (BUFx2_ASAP7_75t_L)
    1.3733 v u_ingress1.g_entry[3].stored_q[279]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -0.0991   slack (VIOLATED)

Diagnosis
---------

Two causes share these paths.

The ingress and egress registers at the pins took their load selects from the fabric's valid and
ready through logic, while their data inputs came from the pins with none. Hold delay that the data
leg needs then lands at the flop's D pin, after the multiplexer, and delays the select leg too. The
same held for the egress output register, whose select combined ``fabN_rsp_ready`` with the hubs'
valids.

The eight BUFx2 cells of the second path came from the route stage, which repaired hold on
parasitics estimated from global routes. On the freeze database those estimates put the gated clock
of an ingress queue slot about 100 ps later than extraction does, at both corners, while at the fast
corner the placement estimates came within 2 ps of it. The fast corner's clock arrival at one
register of the slot (bit 278 on the clock tree database, bit 279 of the same slot after routing) and
the hold slack of its fabric input before the route stage's repair were:

==============================  ===============  =========
parasitics                      clock (ps)       hold (ps)
==============================  ===============  =========
global routes (route stage)     556.7            -26.9
placement estimates             453.6            +29.8
extraction after routing        455.1
==============================  ===============  =========

The route stage's hold repair therefore inserted 17,229 buffers, most of them on input legs that
already met hold, and those legs then missed setup by as much.

Changes
-------

============================================  ==========================================================
item                                          change
============================================  ==========================================================
ingress head register (582 bits)              loads the pins whenever the queue is empty and its write
                                              slot is the next head, pushed or not, so its select comes
                                              from registers alone
ingress issue candidate (opcode and hash)     loads the pins whenever its slot is the write slot and
                                              holds nothing, its valid alone follows the push
ingress count, ready, slot state              the push selects between values formed from registers
ingress head present                          formed without the push, since a slot pushed in this
                                              cycle waits for its prediction
egress output register (600 bits)             follows the pick whenever it is free, taken or not, so
                                              ``fabN_rsp_ready`` passes the accept gate and the load
                                              multiplexer only
response buffer read slot                     four copies, each selecting a quarter of the bits
crossbar request payload                      four copies of each head's valid, kind and slice, each
                                              steering a quarter of the 581 payload bits at each slice
top route stage                               hold repaired on placement estimates (the top's setting
                                              ``hold_parasitics``; the slice keeps global routes), and a
                                              buffer put back on every input whose net meets a gate
============================================  ==========================================================

Every fabric input now reaches its first register through at most the accept gate and a load
multiplexer, with two exceptions. The page hash and the slice number are still one XOR level at the
pins, on D pins of their own. The hash was to move behind the pin register into the bank arbitration
stage, but that stage closes a loop (candidate, arbitration, grant, issue, candidate) that had
+4.9 ps from ``u_ingress1.candidate_q`` and -4.8 ps from ``u_predictor.held_addr`` to the ingress's
head kind in the freeze sign-off run, and +12.4 ps in the flow's report of run route_top_inputs2,
less than an XOR level. The hash therefore stays at the pins, and the plan's pipeline table is
unchanged. The BIST start detection on port 0 still compares the request's address and opcode before
its counter, because both ports must close from the edge that accepts the start.

The response payload of the egress can now change while ``fabN_rsp_valid`` is low, which the
interface specification now states.

Runs
----

=======================  ====================  =============  =========  ==========  =========  ===========
run                      commits               flow setup     flow hold  sign-off    sign-off   setup
                                               WNS / TNS      (ps)       setup (ps)  hold (ps)  endpoints
                                               (ps)                                             missing
=======================  ====================  =============  =========  ==========  =========  ===========
route_top_freeze         1d2f7cd               -109.1 /       -18.1      -104.1      -16.2      2,007
                                               -77,840.6
route_top_inputs1        bb99331, 1dfa4d0      -81.3 /        -5.1       -49.6       -4.7       705
                                               -20,051.8
route_top_inputs2        7e27de9               -72.0 /        -11.8      not run     not run
                                               -21,737.5
route_top_inputs3        e0476fa               -103.2 /       -28.5      not run     not run
                                               -40,002.9
route_top_inputs4        d20a9a8               -63.6 /        -11.4      not run     not run
                                               -12,006.2
=======================  ====================  =============  =========  ==========  =========  ===========

Every run took the top from synthesis to detailed routing with no router violations and no overflow.
Synthesis gave 54,142 cells in run route_top_inputs1 and 54,655 in runs route_top_inputs2 to 4
(55,506 at freeze). The route stage added 2,313 hold buffers in run route_top_inputs1, against 16,765
on global-route estimates with the same RTL. The clock tree stage still adds about 25,000, as at
freeze.

The sign-off figures come from ``signoff run signoff/phoebe_msc.toml --only slack,electrical`` on each
run's GDS. In run route_top_inputs1 the setup misses fell from 62.48 ns in all to 13.55 ns. Of its 705
missing endpoints 687 run from the head registers of the west ingress to the crossbar inputs of slice
3, and one fabric input is left (``fab1_req_addr``, -8.8 ps)::

    fail setup/func/SS: -0.049637 ns (at least 0), u_ingress0.head_entry_q[0]$_DFFE_PP_/QN to
    u_slice3/xreq_addr[31]; 705 of 25313 endpoints miss, by 13.55 ns in all
    fail hold/func/FF: -0.003539 ns (at least 0), dram3_cmd_ready to u_slice3/dram_cmd_ready;
    83 of 25312 endpoints miss, by 0.09087 ns in all
    fail hold/shift/FF: -0.00469 ns (at least 0), u_cfg.normal_addr_q[37]$_DFFE_PP_/QN to
    u_hub_east.g_response[1].u_buffer.g_slot[0].stored_q[546]$_DFF_P_/SI; 91 of 46440 endpoints miss

The hold misses are the DRAM inputs that pass through the top to slice 3, as at freeze, and 91 scan
inputs in the shift mode, which the freeze run did not show. The same run failed its electrical check
on two counts::

    fail slew/func/SS: 3 pins over; worst u_hub_east.g_response[0].u_buffer.g_slot[0].stored_q[2]$_DFF_P_/D
    0.3299 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: fab1_req_valid

The fabric valid of port 1 now meets the accept gate alone, and setup repair at the detailed
placement took out its port buffer. The route stage of the top now puts a buffer back on every input
whose net meets a gate (commit e0476fa), and run route_top_inputs3 is the first with it. A repair of
slew and load on global routes at the route stage was tried for the three slew pins and stopped: it
took 2,567 nets for long wires, inserted 17,347 buffers and left the estimated setup at -94.4 ps
against -62.9 ps without it. The three pins stay open (see Open).

Run route_top_inputs2 was not taken through sign-off, because it lacked the port buffer in the same
way. Run route_top_inputs3 repeated its route stage from the same clock tree database with the port
buffers put back, and ended 31 ps worse in the flow's report. Its worst paths run through chains of
small buffers (BUFx2 stages of 60 to 100 ps) that the route stage's setup repair left, and hold
repair put three buffers on the accept path of port 0 into the queue count, which now misses by
94.0 ps. The port buffers are therefore put back at the start of the clock tree stage (commit
d20a9a8), so that the repairs of the tree and the route stage see them. Run route_top_inputs4 took
the same detailed placement through both stages with that change, and the route stage then found no
input without its buffer. Neither run 3 nor run 4 went through sign-off: their runs were queued
behind the team's other sign-off runs and had not started at the time limit.

The bench (all eleven runs, ``--only lock,design,bench``) passed on commits bb99331 and 7e27de9 (the
RTL is unchanged since) with the lookup at 6 edges and the hit at 11. ``make test`` passed on both.
The routed netlists of all four runs were proved equal to the RTL (``make equiv-phoebe_msc
EQUIV_STAGE=route``, exit 0).

Worst paths after
-----------------

The worst path of each group in the flow's report of run route_top_inputs4 (slow corner, extracted):

===============================================  ==========  ==============================================
endpoints                                        slack (ps)  start of the worst path
===============================================  ==========  ==============================================
ingress queue slots                              -5.4        ``fab1_req_data[252]``
ingress issue candidate                          -7.1        ``fab0_req_addr[37]``
ingress queue count                              +10.7       ``fab0_req_opcode[1]``
ingress head register                            -47.3       the east hub's response buffer, through the pop
ingress head prediction                          +25.8       predictor bank 3
egress output register                           -28.0       ``u_ingress1.head_kind``, through the pick
``fab0_req_ready``                               -40.8       ``fab0_req_opcode[1]``
slice 3 crossbar inputs                          -63.6       ``u_ingress0.route_kind_q``
===============================================  ==========  ==============================================

No fabric input reaches a register on a path that misses by more than 7.1 ps, where they missed by up
to 104.1 ps at freeze. The worst path of the run takes the request payload from a copy of the west
ingress's head to slice 3. The copy's select reaches its 150 multiplexers through four buffers, and
the multiplexer stands 155 ps of wire from the slice's pin::

    0.7945 ^ u_ingress0.route_kind_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.8989 v remap34721/Y (AND2x6_ASAP7_75t_SL)
    ...
    1.0114 ^ rebuffer32248/Y (BUFx6f_ASAP7_75t_SL)
    1.0539 ^ remap33880/Y (AO22x2_ASAP7_75t_SL)
    1.0997 ^ rebuffer10852/Y (BUFx3_ASAP7_75t_SL)
    1.1563 ^ load_slew27162/Y (BUFx3_ASAP7_75t_SL)
    1.2095 ^ rebuffer34622/Y (BUFx3_ASAP7_75t_SL)
    -0.0636   slack (VIOLATED)

In run route_top_inputs1, before the copies, the same group began at the head register itself and
its select tree took nine buffers (212 ps).

Open
----

The route stage still pads some input legs that a session of the same steps finds met. In run
route_top_inputs2, before the route stage's hold repair, ``u_ingress1.g_entry[2].stored_q[536]`` met
hold at the fast corner by 130.5 ps, yet the stage put four buffers at its D pin, and the routed path
meets hold by 110.1 ps and misses setup by 34.1 ps. The cause is not found.

The head register's data leg from the pins and its select leg from the hubs' pop still share the
flop's D pin, and the hold delay of the data leg (five cells in the worst case) delays the pop.

The multiplexers that steer the request payload to slice 3 stand about 155 ps of wire from the
slice's pins, and nothing in the floorplan holds them near the slice.

``fab0_req_ready`` depends on the opcode presented, as the interface allows, so the path from
``fab0_req_opcode`` to it crosses the block in 209 ps less the clock's variation. It missed by 40.8 ps
in the flow's report of run route_top_inputs4.

Three pins of the response buffers of the east hub exceed the slew limit (0.330 ns against 0.320 ns)
in run route_top_inputs1, and 91 scan inputs miss hold by up to 4.7 ps in the shift mode. Neither
was checked on runs route_top_inputs2 to 4, which had no sign-off run.

The run with the RTL changes alone, on the route stage of freeze, was not timed, because the route
stage was rebuilt with the new hold repair before its report was taken. Its route stage added 16,765
hold buffers and ended at -100.8 ps on global routes.
