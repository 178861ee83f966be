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

The four-state check runs on the RTL only, not on a netlist. The collar address order is not
tested, for the reason given above. The four survivors at the top have no test, and the top
meets its all-modules bar by one mutant.
