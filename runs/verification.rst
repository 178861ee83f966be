Mutants, coverage and the four-state reset check
================================================

The testbench's mutant and coverage checks were run with the sign-off command at both levels
(``--only lock,design,bench,mutants`` and ``--only coverage``, three threads), and the
four-state reset check with ``make -f tests/fourstate/fourstate.mk test-fourstate``.

Slice mutants
-------------

The slice's sign-off configuration ran only the workload run around the slice, and the
mutant check missed both bars::

    msc_slice:mutants  25 of 30 mutants caught (83%) and 10 of 20 in control logic (50%)

Every other run of the top's testbench also reaches the slices, so ``designs/msc_slice.json``
now lists all of them. With the ten runs the check caught 28 of 30 and 19 of 20 (8830589),
and the row left ``signoff/pending``.

Three mutants survived. Two sit in the March collars of single write buffer banks: a
``down_q`` that loads in every cycle but the start (bank 4) and a ``start_down`` stuck at 1
(bank 5). Both change only the order in which a collar walks its words. The memory models
have stuck-at faults only, and the sequencer sets every done and fail bit at the end of the
whole run, so that order is not visible at the ports. The third inverts the acknowledge
window of one queue entry's VICTIMs, which releases the entry's sets before the fabric takes
its VICTIM. The directed cases of the collide run put their writers in the lowest entries
only.

Top mutants
-----------

The top's check caught 26 of 30 and 14 of 20, exactly the bars. Among the survivors, two
change the VICTIM acknowledge of slice 1 at queue entries 19 and 30, one the VICTIM count of
slice 2, one the write-grant of entry 5 in slice 3 and one a collar's element 5 in slice 2.
The others are a bit of the predictor's held-word address, a constant in the packer, the
test-mode bypass of the reset synchronizer, one bit of a command arbiter's scan and the
sequencer's running flag in its finish state.

After the bench changes below (3420984) the top caught 26 of 30 and 19 of 20. The new
``queue_entries`` run caught the three queue mutants, and the ``mbist`` run caught the
running flag and the collar's element 5. The reset run's test-mode case (cd6a9e4) then
caught the synchronizer's bypass, which gave 27 of 30. Four survivors remain:

* ``in_action != DROP_HALF`` compared with CLEAR in slice 2's packer. A raw slot is cleared
  only to remove an older copy of the line being written, which is not a VICTIM either way, so
  the mutant appears to change nothing that can be reached. The proof did not finish within
  its minute.
* bit 7 of the word address with which predictor bank 0 patches a word read in the two cycles
  after an update's write. It costs second probes only, and no run met that timing.
* one bit of the round-robin mask of slice 0's command arbiter, which changes only the order
  in which ready entries get the command register
* the write grant of queue entry 5 in slice 3 stuck on while that entry packs its second slot

Bench changes
-------------

* ``queue_entries`` (new run): in each slice in turn, a WRITEBACK whose VICTIM waits at a
  stalled port 1 is placed at every queue entry from 0 to 31. The entries below it are held
  by lookups of the same port whose DRAM reads are delayed, and the writer's own reads are
  delayed longer, so those lookups have answered before port 1 stalls. A LOOKUP of the victim
  line on port 0 must not be answered until port 1 takes the VICTIM, and must then miss. A
  copy of the queue with the acknowledge window inverted in every entry fails this run in
  every round, and the unchanged RTL passes it (64,505 cycles). It caught the slice's
  acknowledge mutant.
* ``collide``: the D2 and ``victim_before_miss`` cases run in all four slices.
* ``reset``: a reset with ``test_mode`` high, after which the ports must open two cycles
  sooner than after one with ``test_mode`` low, because the synchronizer's output then
  follows ``rst_n``. A top whose bypass is stuck off fails it (260 cycles both times).
* ``mbist``: a run with word 0 stuck at 1 in every macro, which must set all 76 fail bits; a
  run of the 72 buffer macros alone, in which STATUS must show MBIST running during element 5
  and the done bits must be set 64 cycles plus 30 after element 5 starts, as element 5 reads
  a 64-deep macro once a word; a reset in element 3 of
  a full run, after which the done and fail bits read zero and a new full run passes on the
  half-written macros.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - check
     - bar
     - before
     - after
   * - slice mutants, all modules
     - 26 of 30
     - 25 (workload run only)
     - 28 (ten runs), 29 (eleven runs, 3420984)
   * - slice mutants, control logic
     - 14 of 20
     - 10
     - 19 (ten runs), 19 (eleven runs, 3420984)
   * - top mutants, all modules
     - 26 of 30
     - 26
     - 26 (3420984), 27 (cd6a9e4)
   * - top mutants, control logic
     - 14 of 20
     - 14
     - 19 (3420984), 19 (cd6a9e4)

Coverage with all runs of each level, both bars met (the slice's figures are the same with
ten runs and with eleven, the top's are those of cd6a9e4):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - bar
     - lines
     - branches
   * - slice
     - 90%
     - 100% (951 of 951)
     - 99.8% (522 of 523)
   * - top
     - 90%
     - 99.9% (1,630 of 1,632)
     - 99.8% (806 of 808)

The points not reached are a branch of the request queue's pack step in which the first
slot needs no write and the other slot is still to be packed (``msc_crq.sv`` line 841), and
the default arm of the predictor bank's state case. The test-mode arm of the reset
synchronizer was the third until the test-mode case.

Four-state reset check
----------------------

The top is simulated in four states from power-up, with every register and macro word
unknown and ``rst_n`` low for ten cycles. The run then waits through the predictor clear,
starts a sweep of four sets, reads STATUS until the ports open and sends one lookup to each
slice, against a DRAM model that returns invalid bursts. ``scripts/check_fourstate.py``
reads the samples that the testbench prints after each rising edge and fails when a ready or
valid output of the top is X or Z from the fourth edge of reset on, when a response's opcode,
id or address or a command's write bit or set is unknown while its valid is high, or when the
run ends early. Every output was known from the fourth edge, as the interface specification
requires::

    four-state: 401 cycles checked, 12 control outputs, 6 qualified payloads
    four-state: PASS

On a copy of the top whose ``dram3_wr_valid`` passes through a register without reset
(``make -f tests/fourstate/fourstate.mk test-fourstate-bad``) the check fails as it must::

    four-state: dram3_wr_valid unknown in 393 cycles, first at cycle 4 (x)
    four-state: FAIL

A first version held ``rst_n`` unknown for three cycles before the reset. The synchronizer's
``if (!rst_n)`` takes its else branch on an unknown reset, so the synchronized reset rose to 1
while ``rst_n`` was still unknown, the slices left reset with unknown state, and an assertion
of the request queue fired in all four slices. The pin is never unknown in silicon, so the
check now starts with ``rst_n`` low. The outputs were known from the fourth edge in that run
as well.

Unchecked
---------

The eleven runs and the four-state check also pass on the RTL of 5964aa8, which changed the
slice's queue, response unit and command arbiter after these runs. The mutant and coverage
checks were not repeated on it.

The four-state check ran on the RTL only here. Its run on the routed netlists is recorded in
``runs/gate_level.rst`` (Four-state reset check). The collar address order is not tested, for the
reason given above. The four survivors at the top have no test, and the top
meets its all-modules bar by one mutant.

Write rate and coupling faults
==============================

The testbench gained a run, a phase of the workload run, coupling faults in the SRAM models and
directed cases for the mutants that survived at RTL freeze. The runs below were made on the bench
of commit 897a4d4 with the simulator as sign-off builds it (Verilator, from a copy of its command)
and with the four-state simulator on the file list ``tb/bench.f``, and the function checks of the
sign-off command at both levels (``--only lock,design,bench,mutants,coverage``, three threads).
The RTL is unchanged.

Write channel
-------------

The ``write_rate`` run sweeps 256 sets and sends installs and writebacks back to back, each slice
taking one request every two cycles from the two ports in turn. Every line has one set under both
indexes and a set of its own, so each request reads one burst and writes one. The run takes the
cycle of the first beat of every write burst on each ``dramN_wr`` channel and reports the mean
interval over the middle 191 intervals of the 256 bursts. The DRAM model's ready stayed high
throughout. The run fails, as the specification's rate is one burst every two cycles::

    bench: write_rate channel 0, 256 bursts, 8.01 cycles between bursts
    FIGURE write_burst_interval_cycles 8.01
    BENCH ERROR: write_rate: write bursts 8.01 cycles apart, against one every two cycles

All four channels give 8.01 cycles, in both simulators. The pins show the cause's shape, not the
cause. While the queue is full of installs, write commands leave 5 to 6 cycles apart with the
command channel idle between them, and phases of read commands one every two cycles alternate
with them. The run stays in and fails, and ``signoff/pending`` lists it at both levels. While
it fails, the sign-off command measures neither coverage nor mutants, which stand in
``signoff/pending`` too.

DRAM round trip of 50 cycles
----------------------------

The DRAM model measures its own round trip, from the accept of a read command to the last beat of
its burst, in the bench. It is 26 cycles in the workload. The workload run now repeats its
stream after its own tail, with 24 cycles added to every read and a return queue deep enough for a
burst every two cycles. The lines are first written back again with their first data, one writer
at a time per shared set, and the predictor is trained as before. Power keeps the activity of the
run up to ``workload_end_ns``, the point before this phase, which is the whole run as it was.

================================  ==============  ==================
round trip (cycles, measured)     26              50
================================  ==============  ==================
lookups per 1,000 cycles          2,000           1,798
second probes                     0               0
================================  ==============  ==================

The workload run passes on the routed netlists of RTL freeze as well, with the same figures, and
the ``write_rate`` run gives 8.01 cycles there too (the four-state simulator, with the command of
``make gate-mbist``).

The block does not sustain 2,000 lookups per 1,000 cycles at a round trip of 50 cycles, which the
plan's estimate of the queue entry's lifetime (round trip plus about ten cycles, 32 entries) puts
just at its edge.

Coupling faults
---------------

``tb/sram_fault_pkg.sv`` now holds a list of coupling faults beside the stuck bit. A write that
takes bit b of the aggressor word to the trigger value forces bit b of the victim word to the
forced value, in every model instance whose path ends as the fault's site. The ``mbist`` run
injects them in two ways:

* with the stuck bit of write buffer macro 3 of slice 2, a rising aggressor above its victim in
  predictor bank 2 (words 203 and 58) and a rising aggressor below its victim in return buffer macro
  6 of slice 0 (words 9 and 50). BIST_FAIL must show these three macros and no other.
* three full runs, each with one fault in every macro at once, which one March element alone finds:
  a lower aggressor rising (element 1, up), a higher aggressor rising (element 3, down) and a lower
  aggressor falling (the final read of element 5). All 76 fail bits must be set. The clean full run
  after the reset in element 3 must leave them all clear.

A copy of the RTL outside the repository in which every collar walks every element upwards fails
the run, where the unchanged RTL passes it::

    BENCH ERROR: BIST_FAIL with a coupling fault in every macro (coupling_rise_above): register 006 reads 0, expected fffffffffffffffffff
    BENCH ERROR: BIST_FAIL with a coupling fault in every macro (coupling_fall_below): register 006 reads 0, expected fffffffffffffffffff

The run costs 32,740 bench cycles against 23,646. ``make gate-mbist`` runs it on the routed
netlists of RTL freeze (from the build of 5ae9b2d), where the coupling faults land in the
renamed macro instances as well, and ``make gate-mbist-fault`` on a copy of the top netlist with
bit 0 of predictor bank 1's write data tied low (bench of commit 0db43da).

======================================  ============  ============  ======  ======
design                                  MBIST cycles  bench cycles  time    result
======================================  ============  ============  ======  ======
RTL                                     3,015         32,664        2 s     pass
routed netlists                         3,015         32,664        18 s    pass
routed, predictor bank 1 bit stuck      3,015         32,664        31 s    fail
======================================  ============  ============  ======  ======

The broken netlist fails the first case and the clean run after the reset::

    BENCH ERROR: BIST_FAIL with one stuck bit and two coupling faults: register 006 reads 10000000000406, expected 10000000000404

Directed cases
--------------

Each case is written from the specification and was first seen to fail on a copy of the RTL
outside the repository that carries the fault in every instance.

* ``held_word_around_update`` (``collide``). The plan states that a word read for a lookup just
  before an update writes it is replaced by the written word as it is loaded. In each bank a
  WRITEBACK on port 0 moves the page of a line to its BAI index, and port 1 looks up the
  neighbouring page of the same word 64 to 77 cycles after the WRITEBACK is accepted. On the idle
  block that follows, port 1's lookup of the moved line must take no second probe. With the patch
  of the loaded word removed, and again with bit 7 of the written word's address inverted, the case
  fails at offsets 70 and 71 in all four banks.
* ``full_queue_commands`` (``collide``). In each slice 32 lines are written back, then 48 lookups
  fill the queue while the slice's command channel is stalled, and the channel then takes commands
  at random. With an arbiter that grants entry 16 beside a lower entry, the writebacks already
  fail.
* ``b8d2_long_carry`` (``latency``). Sixteen B8D2 lines whose deltas carry or borrow from bit 16
  up to a bit between 17 and 55, in every element after the base, so that the second half of the
  line is measured against the base of the first. The bench's own compressor must choose B8D2 for
  each. With the carry into bit 20 of the 16-bit delta check stuck at 1, the lines are written raw
  and the run fails 22 times.

The collar mutants were also put into every collar of a copy. With ``start_down`` stuck at 1 the
run fails on ``coupling_rise_below`` and on the single-macro case. With ``down_q`` loaded in every
cycle but the start, the final read element reads one word, and ``coupling_fall_below`` fails. In
every collar at once that also ends the run early, which older checks catch, but in one collar it
does not, since the sequencer waits for the whole run.

The workload phase first failed in the four-state simulator and in the sign-off command's mutant
bench, not in Verilator. Its rewrite sent the two lines of a pair from both ports at once, whose
order the scoreboard cannot know, and the simulators took them in the other order. A writer now
waits while the other port has a writer of a shared set, as in the random runs. The slice's
mutant bench then drew a ``b8d2_long_carry`` line whose base was nearly all ones, which FPC took
before B8D2, and the case's own check of the encoding failed::

    BENCH ERROR: b8d2_long_carry: test line 4 takes encoding 8, not B8D2

Each base now keeps a fixed top byte (0x5a), so that no high word fits FPC, and the carries reach
bits 17 to 55.

A mutant that changes nothing
-----------------------------

The survivor in the packer of slice 2 changes the constant of ``in_action != DROP_HALF`` to CLEAR,
so that a raw old slot counts as displaced for DROP_HALF and not for CLEAR. Only ``displaced[0]``
changes, and only in a cycle with ``in_valid`` high, an old burst of format FMT_RAW
(``in_burst[1:0]``) and an action of DROP_HALF or CLEAR. Through it the mutant can reach
``out_victim_valid[0]``, ``out_same_valid`` and ``out_same_dirty``, and no other output. It changes
no output that the slice uses:

* The queue asks for DROP_HALF or CLEAR only for the write of the other slot, and only when the
  request is a WRITEBACK that found its own line there (``other_q``). The old burst given to the
  packer is the burst read from that slot, whose sets the request has held since the read.
* DROP_HALF is asked for only when the line does not fit and was found in its BAI slot, which is
  then a pair. The old slot is not raw, so the changed term is zero in both designs.
* CLEAR is asked for only when the line fits and was found raw in its TSI slot. The raw line is the
  line itself, so in the design it is displaced and equal to the request's line, and
  ``out_victim_valid`` is zero. In the mutant it is not displaced, and ``out_victim_valid`` is zero
  as well. The burst written is zero in both.
* The two outputs that do differ, ``out_same_valid`` and ``out_same_dirty``, are left unconnected
  in the slice.
* For PLACE_RAW and PLACE_HALF the compare is true in both designs.

The premises, stated on the packer's inputs in a cycle with ``in_valid`` high, are these. The
testbench asserts the form that the argument claims, which is stronger than the form the mutant
needs.

=========  =======================================  ==========================================
premise    needed for the mutant                    asserted by the testbench
=========  =======================================  ==========================================
1          DROP_HALF: ``in_burst[1:0]`` is not      DROP_HALF: ``in_burst[1:0]`` is FMT_PAIR
           FMT_RAW
2          CLEAR with ``in_burst[1:0]`` FMT_RAW:    CLEAR: ``in_burst[1:0]`` is FMT_RAW and
           ``{in_burst[12:3], in_set}`` equals      ``{in_burst[12:3], in_set}`` equals
           ``in_lnum``                              ``in_lnum``
3          ``out_same_valid`` and                   read from the slice's RTL and netlists
           ``out_same_dirty`` drive nothing
=========  =======================================  ==========================================

Under premise 1 both designs give ``displaced[0] = old_valid[0] & !half``. Under premise 2 the raw
line is the request's own line (tag ``in_burst[12:3]`` at the TSI set ``in_set``), so the design
sets ``displaced[0]`` and ``same[0]`` and clears ``out_victim_valid[0]``, while the mutant clears all
three. ``out_same_valid`` is then 1 in the design and 0 in the mutant, and ``out_same_dirty`` is the
raw line's dirty bit in the design and 0 in the mutant. A DROP_HALF on a raw slot of another line,
or a CLEAR on a raw slot of another line, would change ``out_victim_valid[0]``, which the queue
takes into its VICTIMs.

The sign-off command's proof of it did not finish within its minute, so it stays a survivor.

Checks of premises 1 and 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make packer-premises`` (``tests/packer/``, part of ``make test``) binds ``msc_packer_premises`` to
every ``msc_packer`` and runs the top-level bench's ``workload``, ``random`` (seeds 1 and 2),
``mbist`` and ``collide``. The checker samples the packer's inputs at each rising edge, as the
packer's own registers take them, from the first reset on. A DROP_HALF or CLEAR that breaks the
asserted form above, or an unknown action, prints ``PREMISE BROKEN`` with the packer, the line, the
set and the old slot's format and tag, and at the end of the run each packer's counts. The target
fails if any run misses ``BENCH PASS``, if any premise is broken, if a packer's counts are missing,
or if the workload does not ask slice 2's packer, where the survivor sits, for both actions. A
request is a cycle with ``in_valid`` high, so a pack that the queue repeats after meeting the
compressor's stash counts each time.

The checker is not part of the sign-off bench. A first version bound it inside ``tb/msc_tb.sv``,
and the sign-off command's design check refused that bench (``--only design,bench`` on the slice,
run so_tb_slice)::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/msc_tb.sv:138 bind msc_packer

Every bench run of the top, the twelve of the design file and ``write_backpressure``, passed with
that first version in, in the simulator and in a Verilator build with ``--binary --timing``, on commit
c718a7d of that version, and no premise was broken. The counts of DROP_HALF and CLEAR requests, the
runs' random traffic being drawn differently in the two simulators:

======================  ==================  ==================  ==================
run                     simulator           Verilator           slice 2, simulator
                        DROP_HALF, CLEAR    DROP_HALF, CLEAR    and Verilator
======================  ==================  ==================  ==================
workload                11, 10              10, 10              2, 3 and 3, 2
random, seed 1          8, 5                13, 3               3, 3 and 3, 0
random, seed 2          7, 4                12, 6               2, 1 and 2, 0
mbist                   3, 3                1, 5                1, 2 and 0, 3
collide                 0, 14               1, 14               0, 3 and 0, 3
reset                   1, 0                0, 0                0, 0 and 0, 0
the seven others        0, 0                0, 0                0, 0 and 0, 0
======================  ==================  ==================  ==================

The seven others are ``write_rate``, ``latency``, ``config``, ``mbist_traffic``,
``random_pages``, ``queue_entries`` and ``write_backpressure``, in which neither case is asked
for. ``make packer-premises`` runs the five that reach a case in the simulator and gives the
simulator's counts of the table again (workload: slice 2 DROP_HALF 2, CLEAR 3).

A copy of the RTL outside the repository with the survivor put into ``msc_packer.sv`` (in all four
slices) passed all thirteen runs with the first version, with logs identical to the unmutated ones.
The checks watch the packer's inputs only, so they do not catch the survivor, and they are not
meant to.

Bad input
~~~~~~~~~

``make test-packer-premises-bad`` builds a queue that asks for DROP_HALF whenever it writes the other
slot (``msc_crq.sv``, the action of ``s1_action``), so that a raw slot that held the line gets
DROP_HALF where it should get CLEAR, and runs ``random`` with seed 1 on it. It must print a broken
premise, and does::

    PREMISE BROKEN: msc_tb.dut.u_slice1.u_packer: DROP_HALF of line 07b00000d at set 00000c on an old slot of format 01, not a pair

A copy outside the repository in which the other slot always gets CLEAR, so that a pair gets CLEAR,
failed the first version's check in the same run as well::

    BENCH ERROR: msc_tb.dut.u_slice3.u_packer: CLEAR of line 09c000011 at set 000011 on an old slot of format 10 with tag 000, not the raw line itself

Premise 3
~~~~~~~~~

In ``msc_slice.sv`` the packer ``u_packer`` has ``.out_same_valid ()`` and ``.out_same_dirty ()``,
and no other file of ``rtl/`` names either output. The slice's synthesized and routed netlists of
the main build (``synth.v`` and ``final.v``) keep 647 cells of ``u_packer``, all of them registers
of ``out_burst`` (576), ``out_victim_lnum`` (66), ``out_victim_valid`` (2), ``out_victim_dirty`` (2)
and ``out_victim_raw`` (1). No register of ``out_same_valid`` or ``out_same_dirty`` is left, because
synthesis removes a register whose output has no load.

Left to the argument
~~~~~~~~~~~~~~~~~~~~

The checks cover only the requests that the runs make, at most 13 DROP_HALF and 14 CLEAR in one
run. That the queue keeps to the premises for every input sequence still rests on reading
``msc_crq.sv`` (the action from ``other_q`` and ``fits_q``, and the pack reading the return buffer
entry of the slot that was found). Premise 3 was read from the RTL and the netlists, not tested.
The checks do not run on netlists, nor in the sign-off command's bench, whose mutant check therefore
does not see them. The survivor stays a survivor.

The packer's own cases
~~~~~~~~~~~~~~~~~~~~~~

The packer's unit cases in the codec test (``tests/codec/``) drive its inputs directly, so they are
not bound by the queue's premises. Two of them catch the survivor. ``make test-packer-mutant`` (part
of ``make test``) builds the codec harness at W = 32 with the survivor put into a copy of
``msc_packer.sv`` and requires the run to fail on both::

    ERROR packer: drop on a raw slot: 1 victims
    ERROR packer: clear its own raw copy: same line flag
    FAIL codec W=32: 447 errors

The first case asks for DROP_HALF on a dirty raw slot of another line and expects no victim, and the
second asks for CLEAR on the line's own raw copy and expects the same-line flag. The run counts 447
errors and prints the first twenty, the rest of them from the random packer cases on the displaced
flags. The same harness with the packer unchanged passes. The target also fails if the copy
equals the packer, which a run with the substitution's pattern changed showed. The sign-off command's
mutant check runs the top-level bench only, so it still counts the mutant as a survivor.

Mutants and coverage
--------------------

The function checks of the sign-off command measure neither coverage nor mutants while a run
fails, so the figures before the change come from its runs without ``write_rate``: the slice on
5ae9b2d and the top on 27edea0, whose bench already had the coupling faults and the long round
trip.

==========================  ==========  ====================  ====================
check                       bar         slice                 top
==========================  ==========  ====================  ====================
mutants, all modules        26 of 30    29 (5ae9b2d)          26 (27edea0)
mutants, control logic      14 of 20    19 (5ae9b2d)          20 (27edea0)
lines                       90%         100% (994 of 994)     99.9% (1,676 of 1,678)
branches                    90%         99.8% (550 of 551)    99.9% (839 of 840)
==========================  ==========  ====================  ====================

The survivors were, in the slice, ``down_q`` of write buffer macro 4's collar loaded in every
cycle but the start and ``start_down`` of macro 5's collar stuck at 1, and at the top bit 16 of
the lower grant of slice 3's command arbiter stuck at 1, the carry into bit 20 of the B8D2 delta
check of element 0 in slice 1's compressor stuck at 1, bit 7 of the address that predictor bank 0
patches inverted, and the packer's DROP_HALF compare of slice 2 made a CLEAR compare. The
VICTIM acknowledge window of the earlier draws did not survive in these draws, because the
``queue_entries`` run catches it. Each survivor but the packer's now has a case above.


A copy of commit 0db43da outside the repository, with ``write_rate`` left out of the runs and of
``signoff/pending``, gave at the slice every bench run passing and 100% of lines (994 of 994) and
99.8% of branches (550 of 551), the figures before the change. Its mutant check did not draw, on
the ``b8d2_long_carry`` line that FPC took. The same check of the slice at 897a4d4 and both checks
of the top waited for the sign-off command's shared lock past the end of this work.

Unchecked
---------

The mutant check was not repeated at either level on the new cases, with ``write_rate`` left out,
so the survivors above are answered by the copies of the RTL only, and the coverage of the top was
not repeated. The
sign-off command's netlist runs (gatesim) were not made. In a whole run they will also fail
``write_rate``, and ``signoff/pending`` will then need its rows for them. Only the ``workload``,
``write_rate`` and ``mbist`` runs were made on the routed netlists by hand. The memory unit test
has no coupling fault.

Function checks with the corrected controller model
---------------------------------------------------

The bench's DRAM controller model now keeps room for half its read latency in reads in flight (run
record Write rate, section Room for reads in the controller model), and the slice's RTL is that of the
release. The sign-off command's function checks of the top (``--only lock,design,bench,coverage,
mutants,gatesim``, run fn-top, commit 0113ae4, 27 minutes at three jobs) then measured everything that
``write_rate`` had stopped::

    FAIL  coverage     3 of 4 items passed, 686 s
            fail pending/run: nothing fails under the pending row phoebe_msc:coverage:run: remove the row
    FAIL  bench        15 of 16 items passed, 707 s
            fail pending/run/test=write_rate: nothing fails under the pending row ...: remove the row
    FAIL  gatesim      24 of 25 items passed, 1004 s
    FAIL  mutants      2 of 3 items passed, 1631 s
            note: survivor 21 (all): rtl/msc_packer.sv:100: bit 0 of a constant inverted in
                  'in_action != DROP_HALF', in the logic of u_slice2.u_packer.displaced

Each failure is only the pending row of the miss that the run no longer has, and those rows are gone.
Every bench run passes in Verilator, and on the synthesized and routed netlists from three random start
states and from all ones.

======================================  ==========  ==============================================
figure                                  bar         fn-top (commit 0113ae4)
======================================  ==========  ==============================================
write bursts, cycles apart              2           2.00
lookups per 1,000 cycles                2,000       2,000 (1,798 at a round trip of 50 cycles)
lookups per 1,000 cycles, random pages  stated      1,734
lookup and hit latency (edges)          6 and 11    6 and 11
MBIST cycles                            20,000      3,017
mutants, all modules                    85%         29 of 30 (96.7%), 2 more proved equivalent
mutants, control logic                  70%         20 of 20, 1 set aside by the command's rule
lines                                   90%         99.5% (1,729 of 1,737)
branches                                90%         99.2% (873 of 880)
======================================  ==========  ==============================================

The one survivor is the packer's DROP_HALF compare made a CLEAR compare, which changes no output that
the slice uses (section A mutant that changes nothing). The command's own proof did not finish for it.

Lines no run reaches
~~~~~~~~~~~~~~~~~~~~

With the corrected model no run fills the write interface, so two paths of the write channel are no
longer reached: the request queue's wait for write room (``msc_crq.sv`` lines 923 and 924, a pack
that finds no room) and a burst fetch that loses the write buffer's read port to a pack
(``msc_dram_wr.sv`` lines 177 to 186). Before the correction the ``write_rate`` run reached both. They
need a run in which the controller model holds its write ready low for long stretches under
installs, which the bench does not have yet.

The ``workload`` run's predictor training can leave a page's prediction wrong (a trial of the write
path, not kept, failed it with four second probes): the predictor drops updates while its update
queue is full during the write phase, and the training pass looks up only the first line of each
pair, whose set is the same under both indexes for this run's tags, so no second probe corrects it.
A change of the write phase's timing can move which page this hits.

Write back pressure
~~~~~~~~~~~~~~~~~~~

The run ``write_backpressure`` sends installs and writebacks back to back on both ports, 128 a slice in
each of two phases, each line at a set of its own that is the same under both indexes, as ``write_rate``
does. In the first phase the DRAM model holds every channel's write ready low for 32 to 144 cycles at a
time, with 1 to 12 cycles high between, and in the second phase it holds the command ready low in the
same way. Every line is then looked up. Besides the scoreboard's own checks (every version of a set
written once and in order, the final DRAM contents and every response against the reference model), the
run checks that each channel carries exactly one write burst a request and two beats a write command,
that no burst is written twice, that no write command is accepted before beat 0 of its burst was
presented in an earlier cycle, and that every lookup hits with its line. It fails unless, in each phase,
every channel was held at least 8 times for 64 cycles or more with a beat or a command waiting, and each
fabric port at least once for 32 cycles with a request waiting, so it cannot pass without the back
pressure. The request queue of slice 0 finds no write room in 2,998 cycles of the run against 257 in
``write_rate`` (counted by a monitor in a scratch build, which is not part of the testbench).

The sign-off command takes at most twelve runs from the design file, which already lists twelve, so the
run stands as an extra bench of the same top in both sign-off configurations. There it counts for
coverage and mutants, but not in the bench and netlist checks, and not at a release.

=========================================  ==============  =================================
figure                                     the simulator   Verilator (sign-off, run cov-bp)
=========================================  ==============  =================================
cycles                                     10,825          11,309
write phase, holds of 64 cycles, ch. 0-3   25, 30, 24, 29  28, 31, 29, 36
command phase, holds of 64 cycles          29, 25, 25, 24  26, 29, 29, 32
longest hold with a beat or command        144             144
request ports held 32 cycles, write phase  25 and 29       28 and 31
request ports held, command phase          29 and 29       23 and 25
=========================================  ==============  =================================

The two simulators draw different random streams, so their holds differ. The sign-off command's
function checks of the top (``--only lock,design,bench,coverage``, three jobs, run cov-bp, commit
0524ffb, 4 minutes 8 seconds) passed every item::

    PASS  bench        15 of 15 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 245 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release

=========  ======================================  ======================================
coverage   fn-top (commit 0113ae4)                 cov-bp (commit 0524ffb)
=========  ======================================  ======================================
lines      99.5% (1,729 of 1,737)                  99.8% (1,733 of 1,737)
branches   99.2% (873 of 880)                      99.5% (876 of 880)
=========  ======================================  ======================================

The run reaches the burst fetch that loses the write buffer's read port (``msc_dram_wr.sv`` lines 177,
184 and 186). The scratch monitor counted 277, 382, 314 and 331 such fetches in slices 0 to 3, and none
in ``write_rate``. At a release the design file's runs alone bind, and they still leave these lines out.

Lines 923 and 924 of ``msc_crq.sv`` are still not reached. They are not the wait for write room, as the
note above has it, but the replay of a pack whose write buffer write the compressor's stash took in the
same cycle. At W = 32 no pack is taken while the input register holds a line for its second chunk
(Phoebe-MSC design plan, section Units and pipeline), so the pack and the stash never meet, and the
monitor counted none in this run or in ``write_rate``. The lines serve W = 64 only. The predictor
bank's default case (``msc_predictor_bank.sv`` line 230) is unchanged.

The run fails on a broken write path. Each change below was made in a scratch copy outside the
repository and run in the simulator, the first two with every run of the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - change
     - ``write_backpressure``
     - the other 12 runs
   * - the queue issues writes without write room (``cmd_req`` ignores ``write_room_q``, the sweep
       unchanged)
     - FAIL, 24 errors: bursts of other requests written to a set (slice 2 set 000014 first), and the
       write interface's overflow assertion
     - all pass
   * - a lost fetch is never detected (``lost`` tied to 0)
     - FAIL, 450 errors: wrong bursts written (slice 0 set 000003 first)
     - all pass
   * - the queue and the sweep both ignore write room
     - FAIL in the sweep
     - ``write_rate`` fails in the sweep as well, the others were not run
   * - the testbench's holds removed (a scratch copy of the testbench)
     - FAIL on the hold checks
     - not run

The DRAM model's holds leave its random draws as they were, so the other runs are unchanged. All
thirteen runs pass in the simulator at commit 0524ffb, with 2,000 lookups per 1,000 cycles in the
workload, write bursts 2.00 cycles apart, random pages at 1,703 and MBIST in 3,015 cycles, and ``make
test`` and ``make dram-bound`` (2.00 and 2.00 cycles) pass.

The sign-off command's mutant check of the top (``--only lock,design,mutants``, three jobs, run mut-bp,
commit 52f7f94, 19 minutes) gives the figures of run fn-top: 29 of 30 caught, 2 more proved equivalent,
and 20 of 20 in control logic. The one survivor is again the packer's DROP_HALF compare.

Not run: the new run on the netlists (the netlist check takes only the design file's runs), and the
slice's sign-off configuration.

Ready in reset and a request racing a sweep
-------------------------------------------

Two cases were added to the top-level testbench from the interface specification, each in a run that
the sign-off command takes, so that they count for coverage and mutants.

The ``reset`` run adds eight resets in which ``rst_n`` falls at 1/16, 3/16 and so on to 15/16 of the
period after an edge, while both ports present a new LOOKUP in every cycle, and stays low for nine
edges. Any request taken at an edge where ``rst_n`` is low fails, where the bench had checked only from
the fifth edge on. The ``config`` run adds a SWEEP of 600 sets taken with a LOOKUP of line X already in
slice 1 and two lookups presented behind it, then a STATUS read, a LOOKUP X, an INSTALL X and 14
lookups of uncached lines behind its DONE. Racing requests must be answered within 200 cycles of their
accept, later ones within 100, no request may wait more than 100 cycles at its port, and a closed-state
answer must not pass an older request of its line from its port. Once the sweep is done a LOOKUP X must
hit with X's line.

=====================================  =============================  ==========================
run                                    RTL of commit cbe5003          RTL of commit c41e8b0
=====================================  =============================  ==========================
reset                                  FAIL, 24 errors: port 0 takes  PASS, 8,065 cycles
                                       a LOOKUP at edges 1 and 2 of
                                       every reset, port 1 at edge 1
config                                 FAIL: answers 1,205 to 1,252   PASS, racing lookups in at
                                       cycles after accept, the       most 45 cycles, later ones
                                       closed INSTALL X before the    in 35, 28 cycles at most at
                                       older LOOKUP X                 a port
=====================================  =============================  ==========================

The figures come from Verilator builds of the bench beside the tree (the config run with the sweep of
600 sets on the old RTL, with 2,000 sets otherwise, which gave answers after about 4,050 cycles). The
simulator gives the same verdicts. The sign-off command's bench check (``--only lock,design,bench``)
passes its 15 items on the new RTL, and notes that the runs took 44 s in all against the 40 s after
which its netlist and mutant checks slow down. The collide and random runs pass unchanged. Built
with a copy of the package at W = 64, the reset and config runs pass as well (racing lookups answered
in at most 44 cycles).
