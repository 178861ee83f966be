Gate-level runs on the routed netlists
======================================

The routed netlists and layouts of commit a7682ed (``make route``) were simulated and counted
with the targets of ``tests/gate/gate.mk``. The RTL has changed since then only in its
assertions. Each target reads ``final.v`` and ``final.def`` of both levels from the build
folder ``BUILD`` and writes its logs under ``GATE`` (by default ``$(BUILD)/gate``).

=========================  ============================================================
target                     what it runs
=========================  ============================================================
``gate-scan``              shift simulation through every chain of the slice and the top
``gate-mbist``             the top-level bench's MBIST run, on the RTL and on the netlists
``test-fourstate-gate``    the four-state reset check of the top on both levels' netlists
``gate-vt``                SLVT share and utilization of both routed layouts
``gate-faults``            each of the four on a broken input, which must fail
=========================  ============================================================

The netlists run from unknown values, four-state, with the kit's cell models and their
specify blocks off, so every gate has zero delay. The kit's Verilog models cover the RVT cells
only. The LVT and SLVT cells share their function and are simulated with the same models under
their own names. Flop outputs change 20 ps after the clock, to avoid a race through the
zero-delay clock tree. Runs with that delay removed gave the same results on the slice's shift
and on the MBIST run. The SRAMs are the bench's behavioural models.

Scan shift
----------

The chains are first traced in the netlist from each ``scan_in`` pin, through buffers and
inverters, to the next scan input and finally to ``scan_out``. At the top a chain that enters a
slice continues with that slice's traced chain. The trace fails on a path that ends anywhere but
its own ``scan_out`` bit, on a scan flop that is on no chain, on a flop without a scan input
outside the reset synchronizer, and on chains that are not the balanced split of the level's scan
flops. Then each chain shifts a seeded random pattern for its length plus 200 cycles at 10 ns,
with ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` held high. The shift constraints leave
``rst_n`` free, and every flop on a chain has a synchronous reset or none. The length and
inversion of each chain are measured from the simulated ``scan_out`` alone, as the delay at which
it repeats its ``scan_in`` for every remaining cycle, and must equal the traced ones.

========================  =======  =====================  =========  ======  =======
level                     chains   flops a chain          inverting  cycles  result
========================  =======  =====================  =========  ======  =======
``msc_slice``             32       553 (24), 552 (8)      24         753     pass
``phoebe_msc``, slices    128      553 (96), 552 (32)     96         1,512   pass
``phoebe_msc``, own       16       1,312 (15), 1,311 (1)  1          1,512   pass
========================  =======  =====================  =========  ======  =======

The slice has 17,688 scan flops and the top 20,991, with the two flops of the reset
synchronizer off the chains. A chain inverts exactly when its flop count is odd, so no scan path
holds an inverter. A run of the top with ``rst_n`` held low, outside the targets, gave the same
result. The slice ran in about 3 s and the top with the four slices in about 7 s::

    scan trace phoebe_msc: 20991 own scan flops and 2 off the chains, 144 chains of 552 to 1312 flops, 97 inverting, 1512 shift cycles
    scan shift phoebe_msc: 144 chains of 552 to 1312 flops, 1512 cycles compared
    SCAN PASS

Two broken inputs fail as they must. In a copy of the slice netlist the 5,000th scan input
(chain 1, after its 138th flop) was left open, and the check of the good slice's shift was given
a trace in which chain 0 is one flop longer::

    scan trace msc_slice: chain 1: after 138 flops the scan path reaches nothing
    scan shift msc_slice: chain 1: scan_out never repeats scan_in
    scan shift msc_slice: chain 0: shifts through 553 flops inverting, traced 554

MBIST run
---------

The bench's MBIST run (``+test=mbist``) starts March C- on all 76 macros with one stuck bit
injected in write buffer macro 3 of slice 2, then checks BIST_DONE and BIST_FAIL. It ran on the
routed top netlist with the four routed slices and on the RTL, with the same simulator command
and seed.

===============================  ============  ============  ========  ======  =======
design                           MBIST cycles  bench cycles  requests  time    result
===============================  ============  ============  ========  ======  =======
RTL                              3,015         10,144        812       2 s     pass
routed netlists                  3,015         10,144        812       8 s     pass
routed, predictor bit stuck      3,015         10,144        812       10 s    fail
===============================  ============  ============  ========  ======  =======

The netlist run matches the RTL run cycle for cycle. The figure of 3,018 cycles in the README
comes from the sign-off command's bench run, whose simulator draws the bench's random delays
differently. In the broken input, bit 0 of the write data of predictor bank 1 is tied low in a
copy of the top netlist. Function only loses predictions, but March C- fails that macro::

    BENCH ERROR: BIST_FAIL with one stuck bit: register 006 reads 10000000000002, expected 10000000000000

The other nine bench runs of ``design.json`` were also run once on the same netlists, outside
any target, and all passed, with 2,000 lookups per 1,000 cycles in the workload, lookup and hit
latencies of 6 and 11 edges and 1,730 lookups per 1,000 cycles on random pages.

SLVT share and utilization
--------------------------

Cells are counted as instances in the DEF's components, by the Vt flavour in the master's name
(``_SL``, ``_L``, ``_R``). Fill cells (``FILLER``), tap cells (``TAPCELL``) and decaps (``DECAP``)
are counted apart and left out of the share and of the cell area, as are the SRAM macros and the
slices. The share of the whole block counts four slices and the top. Utilization is the area of
the counted cells and the macros over the core, which is the box of the placement rows.

=======================  =======  ======  =======  ===  ======  ======  =====  =======  ===========
level                    cells    SLVT    LVT      RVT  SLVT    fill    tap    decap    utilization
=======================  =======  ======  =======  ===  ======  ======  =====  =======  ===========
``msc_slice``            98,439   10,374  88,055   10   10.5%   37,361  3,920  34,011   72.7%
``phoebe_msc``           113,723  13,283  100,404  36   11.7%   47,492  7,467  207,800  66.1%
block, four slices       507,479  54,779  452,624  76   10.8%
=======================  =======  ======  =======  ===  ======  ======  =====  =======  ===========

Every level is well under the limit of 35%. The slice's floorplan starts at 66%, and the routed
slice holds 14,170 um2 of cells and 4,213 um2 of macros in a core of 25,295 um2 (72.7%). The top's
figure counts each slice as a macro. With every second LVT cell of the slice turned SLVT in a copy of its DEF, the
check fails::

    vt share: msc_slice: SLVT share 55.3% is over 35%
    vt share: block: SLVT share 45.5% is over 35%

The three targets and their broken inputs take under a minute together, in about 1.3 GB.

Four-state reset check
----------------------

The four-state reset check of the RTL (``runs/verification.rst``, Four-state reset check) also runs
on the routed netlists, with the same testbench and the same script, so the same twelve control
outputs and six qualified payloads must be known from the fourth edge of reset on. The top's and the
slice's ``final.v`` of run integ4 (commit f4003a2, after the ECO stage) run with the cell and SRAM
models above, from unknown values in every flop, latch and macro word. ``rst_n`` is low for ten
cycles, and ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, as in the MBIST run. The targets
are those of commit 00f3a5d (``make test-fourstate-gate`` and ``make test-fourstate-gate-bad``), and
both also run in ``make gate`` and ``make gate-faults``.

==================================  ==============  ==================  ==========  ======  ======
design                              cycles checked  all outputs known   run ends    time    result
==================================  ==============  ==================  ==========  ======  ======
RTL (``make test-fourstate``)       401             cycle 4             cycle 405   0.4 s   pass
routed netlists                     401             cycle 3             cycle 405   3 s     pass
routed, ``fab1_req_ready`` held     2,996           never               watchdog    75 s    fail
==================================  ==============  ==================  ==========  ======  ======

No control output and no qualified payload was unknown on the netlists, so there was no unknown to
trace back and the cell models were left as they are::

    four-state: 401 cycles checked, 12 control outputs, 6 qualified payloads
    four-state: PASS

The cell models can turn a known value unknown but cannot hide an unknown. Each gate is exact for its
own inputs, and a flop keeps its state through a clock edge from or to an unknown level only where D
equals Q. Their pessimism lies in reconvergent logic, where an unknown reaches a gate on two paths
that cancel in the circuit, as in a synchronous reset that synthesis merged into a flop's input
logic, and in a clock gate with an unknown enable, which gives an unknown clock. The scan input mux
of each flop passes D with SE at 0 while SI is still unknown. None of this left an output unknown.

The netlist's outputs are known one edge before the RTL's, and from cycle 5 on both runs print the
same samples in every cycle up to the end at cycle 405. The difference lies in the reset synchronizer.
``rst_n`` starts low with no falling edge, so the RTL's synchronizer flops take their asynchronous
reset only at the first clock edge, while the cell model of the netlist's reset flop responds to the
reset level and clears at time 0.

In the broken input, a copy of the top netlist feeds the D input of ``u_ingress1.ready_q``, the
register behind ``fab1_req_ready``, from its own output through an added inverter, so that neither the
reset nor a write reaches it and it keeps its power-up value. The bench's lookup on port 1 then sees
an unknown ready, the unknown accept spreads through the crossbar into every slice, and the run ends
at the watchdog::

    four-state: bench: watchdog after 3000 cycles
    four-state: the run did not reach its end
    four-state: dram0_cmd_valid unknown in 2706 cycles, first at cycle 294 (x)
    four-state: fab1_req_ready unknown in 2996 cycles, first at cycle 4 (x)
    four-state: FAIL

The target fails unless the check names ``fab1_req_ready``. Each run takes about 1.3 GB.

Unchecked
---------

The simulations have zero delay, so they show function only. Shift timing is left to the shift
mode's timing analysis, and no SDF-annotated run was made. Only the shift was simulated, not a
capture cycle or test patterns. The four slices are one netlist, so a fault in a single slice
instance cannot be made this way. The SLVT share counts instances, not area or leakage.

The four-state check drives known data into the ports (zero fabric data and all-zero DRAM bursts),
as on the RTL, and judges the control outputs only. How many data registers stay unknown after
reset was not counted. It ran on the netlists of integ4 alone.
