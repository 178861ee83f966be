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

Inside the block the slices are clocked by a buffered tree of BUFx24 cells on 0.16 um wires on M6 and M7
along the strip's south edge. Its trunk runs from the west pin to the midpoint of the four slices' clock
pins and splits there, and each half splits again at the midpoint of its pair, so that every pin is
reached over the same 659 um of wire and the same seven cells and the pins meet at both corners. The
top's registers, clock gates and predictor macros have a tree of their own from a root at the west pin.
A slice clocks its own registers about 255 ps behind its pin at the slow corner, so the slices' tree
reaches the pins that much before the top's tree reaches the top's registers. The flow reads the slice's
insertion from the slice's routed database and puts delay cells at the top's root as far as the budget
below allows.

.. list-table:: Clock arrival after routing in Release 1.4 (commit 62db64b), with extracted parasitics, midway between early and late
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
     - 554.1
     - 574.7
     - 596.4
     - 21,070
   * - slice registers, from the west pin
     - slow
     - 580.5
     - 592.8
     - 616.5
     - 4 x 18,691
   * - slice clock pins
     - slow
     - 334.8
     - 335.2
     - 335.8
     - 4
   * - slice registers, from the slice pin
     - slow
     - 245.7
     - 257.6
     - 280.7
     - 18,691
   * - top registers
     - fast
     - 334.6
     - 349.9
     - 364.9
     - 21,070
   * - slice registers, from the west pin
     - fast
     - 367.2
     - 377.8
     - 398.5
     - 4 x 18,691
   * - slice clock pins
     - fast
     - 224.4
     - 224.8
     - 225.3
     - 4
   * - slice registers, from the slice pin
     - fast
     - 142.8
     - 153.0
     - 173.2
     - 18,691

The block's insertion-delay budget is 600 ps at the slow corner and 400 ps at the fast corner, from the
west pin to the mean of the top's registers. Release 1.4 meets it with 574.7 ps and 349.9 ps, and the
aim of about 300 ps is out of reach. Every slice's pin is reached about 335 ps after the west pin at the
slow corner, over the 659 um from the west pin to the far slice, and a slice adds its own 258 ps, so the
slices' registers cannot come much before 580 ps. The top's tree takes about 500 ps below its root, most
of it below the clock gates. The slices' registers come 18.1 ps after the top's at the slow corner and
27.9 ps after at the fast corner, within the limit of 30 ps and the slice's read-beat budget of 50 ps.
The top's registers lie up to 21.8 ps from their mean at the slow corner and 15.3 ps at the fast corner.
``make clock-report-LEVEL`` gives these figures for each
routed level and fails when a register lies more than 5% of the period from the mean, when the top's
mean at the slow corner exceeds the budget, or when the slices' registers lie more than 30 ps from the
top's. Its spread counts every register of the level. Sign-off's window at the port registers counts
only the registers on port paths, so its figure is smaller (24.7 ps at RTL freeze).

.. list-table:: Port budgets of the block in function and MBIST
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

In the shift mode every port takes 40% of the 10 ns period outside. The minimum delay is 0 at every
port, so hold is checked against an outside register clocked at the block's mean insertion.

Mesh stop
---------

The mesh stop abuts the north edge. The block expects of it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - expectation
   * - clock
     - its port registers clocked at the block's mean insertion delay (600 ps budget at the slow corner)
   * - timing
     - at most 250 ps of its own at each fabric input and output, and at least 0 ps for hold
   * - electrical
     - inputs driven as by a BUFx4, outputs loaded with at most 4 fF
   * - protocol
     - valid and ready as in the Phoebe-MSC interface specification, Transfers, with valid never
       waiting for ready, and ``fabN_rsp_ready`` kept high often enough to drain responses
   * - configuration
     - packets on port 0 only, the sequence of Configuration after reset below
   * - reset
     - requests held until ``fabN_req_ready`` rises, which is low during reset and the predictor clear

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
ports. The obligations that set the block's rate and correctness are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - obligation
   * - round trip
     - A read returns its last beat at most about 50 cycles (35 ns) after the command is accepted. Each
       of a slice's 32 request queue entries owns its return buffer entries from the slice input to the
       tag check of its last read, about ten cycles more than the round trip, so 32 entries carry one
       lookup every two cycles only up to that round trip. A longer round trip lowers a slice to 32
       lookups per entry lifetime (Phoebe-MSC design plan, Main sizes and margins).
   * - rate
     - A slice issues at most one read burst and one write burst every two cycles (1.42 ns). The
       pseudo-channel's one burst per 2.5 ns is slower, so the controller sets the rate through
       ``dramN_cmd_ready`` and ``dramN_wr_ready``. Under installs and writebacks a slice offers a command
       in every cycle. A controller whose reads return L cycles after their commands needs room for L/2
       reads in flight to keep that pace. With fewer, reads wait in its command queue and hold the
       commands behind them. The testbench's model returns reads 24 cycles after their commands and
       has room for 12 reads in flight, more by half of any latency added in a run, and takes a read
       and a write every two cycles (``make dram-bound``, commit 1307c2b).
   * - read data
     - Two beats a read, in command order, with no ready. A beat with no read outstanding is dropped and
       counted.
   * - order
     - Commands take effect in the order accepted, and the nth write command takes the nth pair of beats.
   * - reset
     - ``rst_n`` is also the controller's reset. It drops every command and beat not yet completed and
       returns no beat for a command accepted before the reset.
   * - clock
     - ``clk`` itself, with the controller's port registers clocked at the block's mean insertion delay.
   * - timing
     - at most 320 ps of its own at each ``dramN_*`` pin, and at least 0 ps for hold, inputs driven as by
       a BUFx4 and outputs loaded with at most 10 fF

Physical integration
--------------------

The outline is 752.76 x 262.17 um, fixed at RTL freeze (Phoebe-MSC design plan, RTL freeze). The fabric pins are on the north edge with port 0 in the west half next to the centre line, the
DRAM controller pins on the south edge in slice order west to east, and clock, reset and scan on the
west edge. Signals use M1 to M7, and the block's grid uses M8 and M9.

Feed points are assumed on M9 at a 50 um pitch. This is an assumption about the processor's grid that
integration must confirm, because the static drop of 3% per rail inside the block (2% in the top and 1%
in a slice) is computed from it. The drop in the processor's grid above the feed points is outside that
figure. Each rail has 75 bumps, each a 16 um pad over one of the rail's 1.8 um M9 straps, at the places
given in the Phoebe-MSC design plan, Power grid and IR drop. With each slice drawing 220.8 mW, the
top's share is 1.02% (``VDD``) and 1.61% (``VSS``) with each slice's current drawn along its pin
shapes (``make ir-spread``). The sign-off command, which draws a slice's current at the middles of its
pin shapes, reads 4.05% and 3.13% at the middle of ``u_slice0``.


Test
----

Scan uses 144 chains through ``scan_in`` and ``scan_out`` (bits 32n to 32n+31 for slice n, 128 to 143 for
the top), shifted at 100 MHz. MBIST is run entirely through configuration packets on port 0 and covers
all 76 macros within 20,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - function
     - MBIST
     - scan shift
   * - ``scan_en``
     - held at 0
     - held at 0
     - held at 1
   * - ``test_mode``
     - held at 0
     - held at 0
     - held at 1
   * - ``scan_in``
     - ignored, not timed
     - ignored, not timed
     - chain data, 4 ns outside
   * - ``scan_out``
     - not valid, not timed
     - not valid, not timed
     - chain data, 4 ns outside
   * - fabric port 0
     - requests and configuration
     - configuration only, from BIST_START until every started collar is done
     - not used

Partition msc_slice
-------------------

The four slices are one hardened partition, ``msc_slice``, placed four times in R0 along the south edge.
Every slice port is registered at the pin inside the slice. The budgets below are the slice's own
constraints, written per mode by ``make handoff``. Delays count from the mean clock arrival at the
slice's registers, and the outside is the top's register, clocked at the same mean.

.. list-table:: Port budgets of the slice
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - func, mbist max (ps)
     - shift max (ps)
     - min (ps)
     - outside the slice
   * - crossbar, predictor update, configuration, BIST and reset (``xreq_*``, ``xrsp_*``, ``pupd_*``,
       ``cfg_*``, ``sweep_*``, ``slice_id``, ``slice_idle``, ``stray_beat``, ``bist_*``, ``rst_n``)
     - 425.4 in and out
     - 6,000
     - 0
     - the top's 60% of the period, from its register or to its register in the strip
   * - DRAM controller (``dram_cmd_*``, ``dram_rd_*``, ``dram_wr_*``)
     - 360 in and out
     - 4,000
     - 0, and -50 on ``dram_rd_*``
     - the chip's 320 ps and 40 ps of the top's stub (port buffer about 25 ps, outside edge about
       10 ps, under 10 um of M5)
   * - test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - 283.6, case analysis or not timed
     - 4,000
     - 0
     - 40% of the period. In func and mbist ``scan_en`` and ``test_mode`` are held at 0, and the scan
       data is not timed because no chain shifts.

The slice holds its read beats 50 ps early, so the top may clock the slices' registers up to 50 ps
after its own at either corner. The delivered figures are in Clock. The readies keep 0, since the command and write logic they drive has no setup to spare for a hold pad.
Inputs are driven as by a BUFx4 and outputs loaded with 4 fF in the slice's own runs. The timing views
are written without the drivers, which would count in every arc.

.. list-table:: Clock pin of the slice, from the pin to the mean of the slice's registers
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - corner
     - insertion budget (ps)
     - insertion (ps)
     - spread budget (ps)
     - spread (ps)
   * - slow
     - 300
     - 257.6
     - 35
     - 23.1
   * - fast
     - none of its own
     - 153.0
     - 35
     - 20.2

The spread is the largest distance of a register from the mean. The top's tree for the slices delivers
the clock to each slice pin early by the slice's insertion, so that the slices' registers meet the top's
within 30 ps at each corner. The figures are from ``make clock-report-msc_slice`` on the routed slice of
Release 1.2 (commit d5b6452).

.. list-table:: Physical data of the slice
   :header-rows: 1
   :widths: 28 72

   * - item
     - value
   * - outline
     - 181.17 x 145.53 um, R0 in every copy, 8.64 um channels between copies
   * - layers
     - M1 to M6. The top routes over the slices on M7 only and has its grid on M8 and M9.
   * - signal pins
     - 1,937 on M5. North edge: 1,332 (crossbar, predictor update, configuration, BIST, test and
       ``clk`` at the middle). South edge: 605 (DRAM controller, in bus order over the whole edge).
   * - supply pins
     - ``VDD`` and ``VSS``, each 27 straps on M6 (0.288 um wide, 5.4 um apart, across the whole width),
       which the LEF lists as 81 shapes: each strap and a 0.032 um piece of it at each edge. The top's
       M7 straps cross every strap, and pairs of them stand on the slice's edges and its middle.
   * - static drop share
     - 1% per rail inside the slice, of the block's 3% (2% in the top), measured from the M6 pins.
       The sign-off run of the slice's new grid measured 0.34% (``VDD``) and 0.46% (``VSS``) at 217 mW
       (``runs/power_grid.rst``).
   * - macros
     - 18 two-port 64x64 register files, typical view only, so timing through them is an estimate

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` from each level's final
database, named by ``FINAL_STAGE`` in the Makefile. Every view of a level is written from the same
database, and the rule fails when one is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - view
     - file
     - corner or mode
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - none
     - the final DEF merged with the cells' layouts, the slices' GDS placed in the top's. The SRAM
       macros have no layout in the kit and stay empty cells.
   * - LEF
     - ``LEVEL.lef``
     - none
     - abstract of the final database, written in the slow session of the timing views
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - slow (SS, 0.63 V, 100 C), typical (TT), fast (FF)
     - timing model of the final database with its SPEF, one session a corner with only that corner's
       libraries loaded, from the func constraints without port drivers
   * - netlist
     - ``LEVEL.v``
     - none
     - the final database's netlist, without tap and fill cells
   * - SPEF
     - ``LEVEL.spef``
     - every corner
     - extraction of the routed database. The kit's extraction rules hold one corner, so the one SPEF
       serves the slow, typical and fast views, as it does in sign-off.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - func, mbist, shift
     - the level's constraints read in one session a mode on the final database and written out, so
       that each port budget names the register at the tree's mean arrival as its reference

The list of files written by one run is in ``runs/handoff.rst``.
