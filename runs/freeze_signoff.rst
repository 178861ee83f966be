Sign-off at RTL freeze
======================

Both levels were built from the frozen RTL at commit 1d2f7cd from synthesis to GDS with the flow's own
scripts (slice in 6 minutes, top in 7, at 6 and 10 threads), and each went through one whole run of the
sign-off command, the slice first (``signoff run signoff/msc_slice.toml --record``, four jobs), then the
top. The project's own checks then ran on the same databases: the scan shift of every chain, the netlist
MBIST run and the SLVT share (``make gate``), the clock reports of both levels, flat timing in the three
modes and the four-state reset check.

Slice
-----

The slice's whole run (71 minutes) ended open on its static drop alone::

    OPEN  ir           0 of 2 items passed, 1736 s
            fail drop/VDD: 2.1916 % (at most 1), 15.3 mV at u_wbuf.u_bank5.u_macro (109.122, 25.824)
            fail drop/VSS: 2.1056 % (at most 1), 14.7 mV at u_rbuf.u_bank7.u_macro (146.696, 62.016)
    SIGNOFF OPEN msc_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

============================================  ==========================================================
check                                         figure
============================================  ==========================================================
setup and hold, every mode and corner         +17.3 ps and +7.7 ps (54 of 54 items)
clocks                                        port registers within 11.8 ps of the mean (limit 35.5 ps)
mutants                                       29 of 30, 19 of 20 in control logic
coverage                                      lines 100% (994), branches 99.8% (550 of 551)
gate-level runs                               22 of 22, from three random starts and all ones
DRC, LVS                                      pass (the deck on 57 of 285 windows)
power, sustained workload                     217.1 mW
static drop                                   2.19% (VDD), 2.11% (VSS), open
============================================  ==========================================================

The one branch that no run reaches is in the queue (``rtl/msc_crq.sv``, line 871). The two surviving
mutants change only the order in which one collar walks its words, which the ports cannot show.

The first whole run of the slice failed its gate-level check on one case of the MBIST run, with a single
stuck bit planted in one write buffer macro::

    fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 error(s) in mbist,
    after: BENCH ERROR: BIST_FAIL with one stuck bit: register 006 reads 0, expected 10000000000000

The sign-off command flattens the netlist before it simulates it and renames the macros' instances
(``u_wbuf.u_bank3.u_macro`` becomes ``u_u_wbuf.u_bank3.u_macro``), so the SRAM model no longer found
itself at the fault site that the bench names, and no fault was planted. The models now compare the
fault site level by level, each level by its end. The run above is the second, with that change.

Top
---

The top's clock tree stage stopped at the first build with the changed slice, because hold repair
reached its cap of buffers::

    [INFO RSZ-0046] Found 23647 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 51837 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Every fabric input needs hold delay of about 10% of the tree's insertion, since its budget counts from
one register's early arrival against each capture's late arrival. Hold repair at the tree may now use
the kit's delay cells, which give that delay in one cell where buffers took three: the same stage then
inserted 26,462 cells and ended at -12.4 ps of hold before routing.

The top's whole run (eight jobs, three times the tools' time-outs) took 108 minutes, most of it in the
exception audits of the three modes, and ended open::

    OPEN  slack        55 of 63 items passed, 1013 s
            fail setup/func/SS: -0.10407 ns (at least 0), fab1_req_valid to
            u_ingress1.head_entry_q[33]$_DFFE_PP_/D; 2007 of 25301 endpoints miss, by 62.48 ns in all
            fail hold/func/FF: -0.016189 ns (at least 0), dram3_rd_data[19] to u_slice3/dram_rd_data[19];
            577 of 25300 endpoints miss, by 4.719 ns in all
    OPEN  ir           0 of 2 items passed, 1700 s
            fail drop/VDD: 8.5547 % (at most 2), 59.9 mV at u_slice3 (661.113, 78.064)
            fail drop/VSS: 9.9016 % (at most 2), 69.3 mV at u_slice0 (91.689, 77.68)
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN phoebe_msc (not signed off): 26 passed; open: ir, slack, levels; not applicable: frozen,
    antenna, rebuilt, faults, record

============================================  ==========================================================
check                                         figure
============================================  ==========================================================
setup and hold                                -104.1 ps and -16.2 ps, open
clocks                                        port registers within 24.7 ps of the mean (limit 35.5 ps),
                                              mean insertion 641.8 ps
mutants                                       26 of 30, 19 of 20 in control logic
coverage                                      lines 99.9% (1,676 of 1,678), branches 99.8% (838 of 840)
gate-level runs                               22 of 22, from three random starts and all ones
DRC, LVS                                      pass (the deck on 411 of 2,052 windows)
goals                                         4 of 4 (lookups, lookup and hit latency, MBIST cycles)
power, sustained workload                     946.2 mW for the block, slices included
static drop                                   8.55% (VDD), 9.90% (VSS), open
levels                                        open, since the slice's run is open
============================================  ==========================================================

The analysis draws each slice's whole power at one point of the slice, which the worst places show.
Without the slices' power the top's own drop was 2.22% (VDD) on the layout before RTL freeze (run record
Layout checks, GDS and static drop).

The failing setup paths run from the fabric inputs into the ingress's head registers, with five hold
buffers (120 ps) after the ingress logic::

    0.2500    0.9372 ^ input external delay
    0.9681 ^ fab1_req_valid (in)
    ...
    1.3850 v hold94823/Y (BUFx2_ASAP7_75t_L)
    1.3851 v u_ingress1.head_entry_q[33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    -0.1041   slack (VIOLATED)

The hold delay that the input budgets ask for and the ingress logic before its first registers share
these paths, so neither repair can win. A registered pin stage on the fabric inputs would separate them
but costs a lookup cycle, which the 6-edge lookup budget does not have, and a shorter tree would cut the
hold delay, but the slices' own 247 ps and the 650 um of wire to the far slices set its length. Both are
open.

Project's own checks
--------------------

============================================  =================================================  ======
check                                         result                                             status
============================================  =================================================  ======
scan shift, slice (make gate-scan)            32 chains of 553 to 554 flops, 754 cycles          pass
scan shift, top with four slices              144 chains of 553 to 1,313 flops, 1,513 cycles     pass
MBIST on the routed netlists (gate-mbist)     3,015 cycles, injected faults found                pass
SLVT share (gate-vt)                          slice 13.0%, top 13.8%, block 13.2%                pass
slice utilization (gate-vt)                   72.3% routed, 66% at the floorplan                 shown
four-state reset check (make test)            401 cycles, 12 control outputs known               pass
clock report, slice                           247.0 ps mean insertion, 17.1 ps spread (slow)     pass
clock report, top                             636.7 ps mean, 44.2 ps spread (slow)               open
flat timing, func and mbist, slow             setup -108.6 ps                                    open
flat timing, every mode, fast                 hold -18.4 ps                                      open
============================================  =================================================  ======

Unchecked: flat timing reads each slice as its own routed netlist and parasitics, but the sign-off
command times the top with the slice's Liberty views. Antenna checks pass but judge nothing, because
the kit's LEF holds no antenna rules. Power and drop figures rest on the macros' typical-only models and
are estimates.
