Long wires of the top's crossbar
================================

After run integ3 (commit 9914976, record Closure changes built together) the top missed sign-off
setup by 96.1 ps at 803 endpoints, 9.74 ns in all. The failing paths are the crossbar's long wires
along the strip: the ingress heads into the slices' request pins, the slices' responses into the
hubs' buffers, the egress registers into ``fab0_rsp_data`` and the update hash into the predictor.
This record gives what sets their delay, the floor that the wires allow, and one change of the
top's placement scripts.

Paths before
------------

Sign-off's worst path (func, SS) runs 0.56 ns from the clock pin of the east ingress's head to
slice 0::

    0.6289 ^ u_ingress1.head_entry_q[215]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.6956 ^ u_ingress1.head_entry_q[215]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.7351 v load_slew22681/Y (BUFx6f_ASAP7_75t_SL)
    0.7988 v rebuffer15040/Y (BUFx2_ASAP7_75t_SL)
    0.8579 v load_slew73787/Y (BUFx2_ASAP7_75t_L)
    0.9172 v load_slew73788/Y (BUFx2_ASAP7_75t_L)
    0.9605 v load_slew73403/Y (BUFx2_ASAP7_75t_SL)
    1.0231 v remap60206/Y (AO22x2_ASAP7_75t_SL)
    1.1789 v load_slew27005/Y (BUFx3_ASAP7_75t_SL)
    1.1896 v u_slice0/xreq_data[196] (msc_slice)
   -0.0961   slack (VIOLATED)

The cells of the same path in the routed layout (x, y in um)::

    u_ingress1.head_entry_q[215]   453.4, 220.2
    rebuffer15040                  392.7, 205.9
    load_slew73787                 377.2, 205.9
    load_slew73788                 351.6, 206.1
    load_slew73403                 339.4, 197.8
    remap60206 (select)            338.8, 156.5
    load_slew27005                 155.6, 156.5
    u_slice0/xreq_data[196]         94.6, 150.9

The worst path of the flow's own timing on extracted wires is a slice's response into the west hub,
seven BUFx2 stages over 318 um::

    u_slice0/xrsp_data[70]                                        pin at 135.6, 150.9
    rebuffer1157 .. load_slew73385 (7 x BUFx2)                    151.5 .. 417.3, 189
    u_hub_west.g_response[0].u_buffer.g_slot[1].stored_q[71]/D    453.1, 189.1, arrival 476 ps after the pin

Diagnosis
---------

Neither path takes a detour: each runs its Manhattan distance (422 um and 356 um). Their long legs are
already on the upper layers. The nets of the request path hold 560 um of routed wire, with their
branches to other loads: 272 um on M6, 77 um on M7, 98 um on M4 and 76 um on M5. Two things make them slow:

* The registers stand far from the pins they serve. The west hub's buffer for slice 0 is fed from
  slice 0's north edge at x = 136 um, but its bit 71 stands east of the centre line at x = 453 um,
  beside the egress of port 0, which itself stands 120 um east of its own pins. After global
  placement in integ3, a tenth of that buffer's bits lie 140 um or more east of the bus's median
  (x = 292 um), and a tenth of the east hub's buffer for slice 2 lie 187 um or more west of its
  median. The timing-driven placer leaves a register where the pull of its logic cones happens to
  balance, and for a few hundred bits of each bus that is at the far end of a 300 um wire.
* The repeaters are weak. The slew repairs chose among a pruned buffer list and built the wires from
  BUFx2 stages every 15 to 95 um at 45 to 80 ps each, about 1.3 ps/um on both paths.

Floor. With BUFx12f repeaters on M6 (11.9 ohm/um and 0.176 fF/um in the kit's RC values) and a
repeater stage of about 22 ps plus 0.15 ps/fF at SS, a segment of L um costs
22.4 + 0.056 L + 0.00105 L\ :sup:`2` ps, which is least per um at L = 146 um, 0.36 ps/um. M7 gives
about the same. The request path's 428 um would take about 155 ps of wire, and with the register's
clock-to-Q and the select about 0.27 ns in all, against 0.56 ns now. This is an estimate from the
Elmore model, not from a layout.

Fix
---

The top gets its own global and detailed placement scripts, which the Makefile picks for the top
as it picks the top's clock tree script. The slice's stages and keys are unchanged.

``flow/scripts/global_place_phoebe_msc.tcl`` places the design as before. It then finds every data
register of the ingress, the hubs, the egress and the predictor's update queue by query (15,498
registers), and walks the timing graph from each to the registers, slice pins and ports that feed
it and that it feeds. A slice launches at its clock pin, so its output pins on the way stand for it.
A register's middle place lies halfway along the strip between the mean place of its sources and that
of its loads. A register fed by at most eight sources whose x is more than 40 um from its middle place
is moved there, keeping its y. Those registers are locked while an incremental timing-driven
placement places the logic around them, and then released for legalization. In the run below 4,167
registers moved, 77.2 um on average.

``flow/scripts/detail_place_phoebe_msc.tcl`` sets ``set_opt_config -disable_buffer_pruning 1``, so
that design and timing repair choose among all buffers. The run below (commit 57458bb) also gave long
late nets a spacing rule from the setup repair on global routes on. That setting is not one of
OpenROAD's and the router did not apply it on M6 and M7, so commit 4185219 drops it. The placed and
globally routed top of that commit is the same as that of the run (-61.7 ps, 3.8 ns, overflow 1),
and the routed figures below are those of commit 57458bb.

Trials judged at global route
-----------------------------

Every trial was built from the same floorplan and judged by the global route stage of the flow
(``make phoebe_msc-global_route``, slow corner, wires estimated from the global routes). The trials
are variants of the script of commit 57458bb and were not committed. All but the first row have the
full buffer list.

=====================================================  =========  ========  ========  =========
placement                                              registers  WNS       TNS       overflow
                                                       moved      (ps)      (ns)      (tracks)
=====================================================  =========  ========  ========  =========
integ3 (main, commit f2d3eb6)                          0          -90.4     -30.6     1
every register to its middle place in x and y, locked  15,301     -318.3    -364.4    125,122
only stragglers over 40 um, in x, locked               8,998      -139.1    -21.5     25
the same without placing the logic again               8,682      -446.0    -780.7    187,131
buffer list alone, no register moved                   0          -105.8    -29.9     8
stragglers with at most eight sources (taken)          4,167      -61.7     -3.8      1
=====================================================  =========  ========  ========  =========

Moving every register stacked each bus on one row, since the middle places of a bus's bits lie
within a few um of each other, and the route overflowed. Moving registers without placing their
logic again left the logic at the old places, with long wires on both sides. Moving the FIFO heads
and the egress registers, whose many control inputs set their mean source, made a control path the
worst (from a hub's response buffer through the pop logic into ``u_ingress1.head_entry_q``,
-139.1 ps). That trial also let the incremental placement push slice 1's hub buffer into the band
under the slices. The buffer list alone did not help on global routes. Only the last two changes
together were taken through the ECO stage, so the share of each in the result is not known.

Results
-------

The ECO stage's report of the top::

    before  slow  setup   -149.5 ps  hold     -2.6 ps
    before  fast  setup     60.2 ps  hold    -18.1 ps
    cells inserted 11156, resized 4134, moved 3, removed 0, hold patches 0
    router violations 0
    after   slow  setup    -37.6 ps  hold     16.0 ps
    after   fast  setup     62.5 ps  hold    -17.2 ps
    after   setup ends failing 958, hold ends failing 2
    after   slew 0, capacitance 0, fanout 0 pins over their limits

Sign-off (``signoff run signoff/phoebe_msc.toml --only slack,electrical``, 22 minutes)::

    FAIL  electrical   19 of 20 items passed, 1294 s
            fail pending/*: nothing fails under the pending row phoebe_msc:electrical: remove the row
    OPEN  slack        58 of 63 items passed, 1297 s
            fail setup/func/SS: -0.053383 ns (at least 0), u_slice3/xrsp_valid to
            u_hub_east.g_response[1].u_buffer.count_q[1]$_DFF_P_/D; 352 of 25353 endpoints miss, by 4.299 ns in all
            fail hold/func/FF: -0.021225 ns (at least 0), dram3_cmd_ready to u_slice3/dram_cmd_ready;
            5 of 25352 endpoints miss, by 0.03986 ns in all

The slow corner's worst paths are now control and predictor paths: slice 3's response valid into
the count of its hub buffer (-53.4 ps), the predictor banks' read words into the ingress heads'
prediction bits (-38.3 ps and -37.7 ps) and a hub buffer's valid bit into the egress of port 0 (-33.2 ps). The
request payload into slice 0 and the hubs' data buffers are no longer among them, and the egress
registers meet their output budget at ``fab0_rsp_data``. The slew limit is met (worst pin 0.192 ns
against 0.32 ns), so electrical fails only because its pending row is stale. Hold at the fast corner
misses at fewer ends but by more, at the DRAM command ready into slice 3, whose clock arrives late
(record Closure changes built together). The clock tree was built anew on the new placement and its
figures were not examined.

The buffer list did not make the repairs prefer strong buffers. The final DEF holds 10,594 BUFx2 and
1,143 BUFx12f repair buffers, against 6,153 and 1,114 in integ3. On global routes the list alone did
not help (table of trials), so the gain is taken to come from the register placement. The list was
not built without the register placement through the later stages.

===================================  ===========================  ===========================
figure                               integ3 (9914976)             longwire (57458bb)
===================================  ===========================  ===========================
global route, setup, slow (flow)     -90.4 ps, 30.6 ns            -61.7 ps, 3.8 ns
ECO stage, setup after, slow         -119.6 ps                    -37.6 ps
ECO stage, hold after, fast          +1.5 ps                      -17.2 ps (2 ends)
sign-off setup, func and mbist, SS   -96.1 ps, 803 ends, 9.74 ns  -53.4 ps, 352 ends, 4.30 ns
sign-off output setup                -25.7 ps, 2 ends             met
sign-off hold, FF                    -6.4 ps, 98 ends, 0.120 ns   -21.2 ps, 5 ends, 0.040 ns
sign-off slew, SS (limit 0.32 ns)    0.3586 ns at one pin         met, worst 0.192 ns
hold cells in the final DEF          36,785                       37,365
SLVT share of the top's cells        14.2%                        16.0%
router violations                    0                            0
equivalence (make equiv-phoebe_msc)  exit 0                       exit 0
nets with M7 wires over a slice      69                           77
===================================  ===========================  ===========================

The M7 figure is that of ``make top-m7-crossings`` on each routed top.

Not run
-------

Flat timing across both levels, the memory path report, the clock report, the early check and the
whole sign-off (``make signoff``) were not run on this layout. The slice was not changed. The hold
misses at the DRAM readies and the eight more nets with M7 wires over a slice were not examined
further. The routed layout of commit 4185219 was not built, since its placement and global route
are those of the run.
