Phoebe-MSC integration notes
============================

The processor places 32 instances of Phoebe-MSC. Each instance abuts its mesh stop on the north edge,
which carries the two fabric ports, and faces four DRAM controllers across the PHY row on the south edge.
The block and its DRAM controllers run on one clock and one reset. This document gives what the processor
must provide and what it receives. The port protocol itself is given in the Phoebe-MSC interface
specification.

Clock
-----

``clk`` runs at 1.41 GHz and enters on the west edge. The mesh stop and the DRAM controllers share it, so
there is no asynchronous crossing at the block's ports. Port budgets are counted from the mean clock
arrival at the block's port registers, so the processor must clock the registers outside the block at the
block's mean insertion delay, which is given below as an integration budget.

Inside the block the clock runs from the west pin along the strip's south edge as a spine of strong
buffers on double-width M6 and M7, with a tap at each slice's clock pin at the middle of its north edge.
The top's registers, clock gates and predictor macros have a tree of their own from a root at the west
pin. A slice clocks its own registers about 250 ps behind its pin at the slow corner, so the spine
reaches the pins that much before the top's tree reaches the top's registers. The flow reads the slice's
insertion from the slice's routed database and puts delay cells at the near taps, and at the top's
root as far as the budget below allows, until the slices' registers meet the top's on the mean of the
slow and fast corners.

.. list-table:: Clock arrival after routing in run route_top_spine5 (commit 3a0e9ef), with extracted parasitics, midway between early and late
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - sinks
     - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - count
   * - top registers
     - slow
     - 541.8
     - 572.7
     - 608.0
     - 20,995
   * - slice registers, from the west pin
     - slow
     - 561.1
     - 584.0
     - 626.5
     - 4 x 17,711
   * - slice clock pins
     - slow
     - 323.7
     - 337.0
     - 362.4
     - 4
   * - slice registers, from the slice pin
     - slow
     - 237.4
     - 247.0
     - 264.1
     - 17,711
   * - top registers
     - fast
     - 347.4
     - 371.0
     - 407.2
     - 20,995
   * - slice registers, from the west pin
     - fast
     - 333.0
     - 372.1
     - 424.6
     - 4 x 17,711
   * - slice clock pins
     - fast
     - 195.2
     - 226.0
     - 268.0
     - 4
   * - slice registers, from the slice pin
     - fast
     - 137.8
     - 146.1
     - 156.6
     - 17,711

The block's insertion-delay budget is 600 ps at the slow corner and 400 ps at the fast corner, from the
west pin to the mean of the top's registers. Run route_top_spine5 meets it with 572.7 ps and 371.0 ps
(``make clock-report-phoebe_msc``), and the aim of about 300 ps is out of reach. The far slice's pin is
reached 362 ps after the west pin at the slow corner, most of it on the 660 um of wire along the strip,
and a slice adds its own 247 ps, so the slices' registers cannot come much before 600 ps. The top's tree
takes about 500 ps below its root, most of it below the clock gates. The slices' registers come 11.3 ps
after the top's at the slow corner and 1.1 ps after at the fast corner, the far slice's about 40 ps after
at both. The top's registers lie up to 35.3 ps from their mean at the slow corner and 36.2 ps at the
fast corner, just over the limit of 35 ps. ``make clock-report-LEVEL`` gives these figures for each
routed level and fails when a register lies more than 5% of the period from the mean, when the top's
mean at the slow corner exceeds the budget, or when the slices' registers lie more than 30 ps from the
top's. Its spread counts every register of the level. Sign-off's window at the port registers counts
only the registers on port paths, so its figure is smaller (24.7 ps at RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - outside delay, in and out
     - outside driver and load
   * - fabric ports (``fab0_*``, ``fab1_*``)
     - 250 ps
     - BUFx4, 4 fF
   * - DRAM controller ports (``dram0_*`` to ``dram3_*``)
     - 320 ps
     - BUFx4, 10 fF

Reset
-----

``rst_n`` is asserted asynchronously and is active low. It must also be the reset of the instance's four
DRAM controllers, because a command that survives a reset of the block would pair later beats with the
wrong requests. A reset discards the cache, dirty lines included, so a reset of the block is only correct
as part of a reset of the memory system behind it. Every request without a final response at the reset
is lost.

Obligations of the processor
----------------------------

The processor must select the instance of a line as ``A[7:3] ^ A[19:15]`` and send the line only to that
instance. The block does not check these bits. It must write each instance's number to its INSTANCE
register before the sweep and leave it unchanged in service.

Every VICTIM is a dirty line that the processor must write to DDR5. A later DDR5 read of that line must be
ordered behind the write. The block holds the sets of a line until the fabric accepts its VICTIM, so a
MISS for the line is never answered before that accept, but the order in DDR5 is the processor's.

The processor must also send all requests for one line on one port, drop an INSTALL of a line when it sent
a WRITEBACK of that line after the LOOKUP that missed, and keep accepting responses. The full list is in
the Phoebe-MSC interface specification, Requester obligations.

Configuration after reset
-------------------------

Every packet below goes to port 0.

=====  ==========================================================================================
step   action
=====  ==========================================================================================
1      Wait for ``fab0_req_ready`` high, which marks the end of the predictor clear.
2      CFG_WR INSTANCE with the instance number.
3      CFG_WR SWEEP with N = 2^23 (0x800000), the whole channel.
4      CFG_RD STATUS until bit 2 (ports open) is set, about 11.9 ms after step 3.
=====  ==========================================================================================

Until step 4 completes the block answers every line request without using the DRAM (lookups miss and
writebacks come back as VICTIMs), so traffic may start at any time. MBIST can be run by a BIST_START once
the ports accept configuration, and its results are read from BIST_DONE and BIST_FAIL.

DRAM controllers
----------------

Each DRAM controller must meet the rules of the Phoebe-MSC interface specification, DRAM controller
ports. In short, it executes commands in the order accepted, pairs write beats with write commands in
order, returns two read beats per read in command order with no ready, and is reset by ``rst_n``. A
slice can issue one burst every two cycles, more than a pseudo-channel's one burst per 2.5 ns, so the
controller sets the rate.

Physical integration
--------------------

The outline is 752.76 x 262.17 um, fixed at RTL freeze (Phoebe-MSC design plan, RTL freeze). The fabric pins are on the north edge with port 0 in the west half next to the centre line, the
DRAM controller pins on the south edge in slice order west to east, and clock, reset and scan on the
west edge. Signals use M1 to M7, and the block's grid uses M8 and M9.

Feed points are assumed on M9 at a 50 um pitch. This is an assumption about the processor's grid that
integration must confirm, because the static drop of 3% per rail inside the block (2% in the top and 1%
in a slice) is computed from it. The drop in the processor's grid above the feed points is outside that
figure.

Test
----

Scan uses 144 chains through ``scan_in`` and ``scan_out``, shifted at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` and ``scan_en`` must stay 0 in function and in MBIST, and ``scan_out``
carries chain data only while the chains shift, so the tester reads it only then. MBIST is run entirely through configuration
packets on port 0 and covers all 76 macros within 20,000 cycles.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - view
     - ``phoebe_msc``
     - ``msc_slice``
     - corners, modes and status
   * - GDS
     - merged, slices included
     - one
     - produced by make handoff
   * - LEF
     - abstract
     - abstract
     - produced by make handoff
   * - Liberty
     - per corner
     - per corner
     - slow (SS, 0.63 V, 100 C), typical and fast (FF), each written in a session of its own, produced by
       make handoff
   * - netlist
     - routed
     - routed
     - produced by make handoff
   * - SPEF
     - one
     - one
     - the kit's extraction rules hold a single corner, produced by make handoff
   * - SDC
     - per mode
     - per mode
     - ``func``, ``mbist`` and ``shift``, produced by make handoff
