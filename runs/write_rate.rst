Write rate
==========

The plan listed a known deviation: write bursts of installs and writebacks left the slice at one every
three cycles, against the channel's rate of one every two. This RTL change after the freeze removes it.
Its reason is the specification's DRAM interface, a burst every two cycles, and a slice unit test that
failed on the frozen RTL.

Cause
-----

The slice bench (``tests/slice``) now sends a group of 16 installs and writebacks of lines with one
candidate set each, which need one read apiece, as fast as the request channel allows, and then eight
writebacks that move raw lines to their BAI sets and clear the TSI sets, two write bursts each. It
reports the widest gap between the first beats of consecutive write bursts of each group and fails
above two cycles. On the RTL of commit 5ae9b2d::

    FIGURE slice_write_interval 6
    FAIL at cycle 1565: slice_write_interval: write bursts 6 cycles apart, expected at most 2
    FIGURE slice_move_interval 41
    FAIL at cycle 1942: slice_move_interval: write bursts 41 cycles apart, expected at most 2

Two limits stood behind this. The write interface issued a write buffer read only when the read
register was empty and no read was in flight, so a burst arrived three cycles after the one before had
left the register. The request queue let one pack run at a time, from its pick until its result, so
packs left every five or six cycles. In the move group the DONEs of early entries also took the
operation stages between the two packs of a later entry.

Fix
---

The write interface passes each fetched burst from the read register to a second burst register when
that is free, and starts a read while at most one burst is in flight or held, or two with one leaving
in that cycle if its last beat is taken. The ready is kept out of that decision because it arrives too
late for the pack pick. A read that lands on a burst with nowhere to go, which only a low ready can
cause, drops that burst and the reads behind it and fetches them again from the write buffer. The
unit's assertions check one read a cycle, no pack and fetch landing together, and that a burst is
dropped only two cycles after a low ready on a waiting beat.

Packs now overlap. The victim queue grew from four to eight places, and a pack is taken only with two
places for it and two for every pack still in the stages. Packs are picked before DONEs, a pack that
becomes ready replaces a DONE in the pick register, and no DONE is picked while a slot read or a pack
is in the stages or an entry is ready to pack. The ordering rules are unchanged, since two requests
active together never share a set. The pipeline model (``make model``) states no stall of one pack at a
time, so neither the model nor its chapter changed.

The first routed slice with these changes missed setup by 0.7 ps, on one path::

    dram_cmd_ready (in) ... 4 hold buffers ... u_dram_rd.entry_q[61][5]/D    -0.7  slack (VIOLATED)

The read interface wrote the return buffer entry of an accepted read into its FIFO with an enable
decoded from the ready. It now writes the entry at the write pointer while a read waits in the command
output register, whether or not it is taken, and the ready moves only the pointer. That place is free,
because each read holds its own return buffer entry and all 64 are in flight only when no read waits.

Results
-------

Runs at commit 8aa2331, the slice rebuilt from synthesis to GDS with the flow's scripts at four
threads. Timing is the flow's report on the routed slice with its extracted parasitics, at the slow
corner for setup and the fast one for hold. The frozen slice (commit 5ae9b2d) was timed by the same
script on its routed database for the comparison.

==================================  =================  =================  =================
figure                              5ae9b2d            6b14594            8aa2331
==================================  =================  =================  =================
widest write gap, installs          6 cycles           2 cycles           2 cycles
widest write gap, moves             41 cycles          2 cycles           2 cycles
cells at synthesis                  80,625             82,995             82,857
registers at synthesis              17,711             18,463             18,463
cell area at synthesis              15,535 um2         15,924 um2         15,910 um2
cell area routed, utilization       18,675 um2, 73%    19,121 um2, 75%    19,245 um2, 75%
router violations                   0                  0                  0
setup slack after routing           +12.4 ps           -0.7 ps            +15.8 ps
hold slack after routing            +7.7 ps            +4.8 ps            +6.5 ps
equivalence, synthesized netlist    not run here       pass               pass
equivalence, routed netlist         not run here       pass               pass
==================================  =================  =================  =================

The slice grows by 2,232 cells (2.8%), of which 752 are registers: 576 for the second burst register,
160 for the four new victim places and the rest for pointers. The outline is fixed, so the utilization
rises from 73% to 75% of the core.

Both equivalence proofs ended with exit 0 in 15 s each, the synthesized netlist as read at the
floorplan and the routed netlist with its scan outputs removed.

The slice bench passes all its runs at W = 32 and W = 64 and in four states, and each run fails as it
must with a wrong expectation. A third group drops ``dram_wr_ready`` at random in half the cycles and
checks the data of every burst by lookups. Deleting the refetch makes it fail with three bursts
missing and wrong data, and with the refetch in place it drops and refetches bursts twice. The
codec, memory, top smoke, four-state and model tests pass (``make test``).

All eleven runs of the top-level bench pass on the RTL in the simulator, and, built as sign-off builds
them, in Verilator:

==========================  ==========  ==========
figure                      simulator   Verilator
==========================  ==========  ==========
lookups_per_kcycle          2,000       2,000
lookup_latency_cycles       6           6
hit_latency_cycles          11          11
mbist_cycles                3,015       3,018
random page lookups         1,719       1,703
==========================  ==========  ==========

The sign-off command's slack and electrical checks on the routed slice of commit 8aa2331
(``signoff run signoff/msc_slice.toml --only slack,electrical``) passed 54 of 54 and 19 of 19
items::

    PASS  electrical   19 of 19 items passed, 705 s
    PASS  slack        54 of 54 items passed, 707 s
    figures: period_ns=0.709 setup_slack_ns=0.014434 hold_slack_ns=0.00652

======  ============================  ============================
mode    setup, slow corner            hold, fast corner
======  ============================  ============================
func    +14.4 ps                      +8.9 ps
mbist   +14.4 ps                      +8.9 ps
shift   +3,731 ps                     +6.5 ps
======  ============================  ============================

At the freeze the same checks gave +17.3 ps and +7.7 ps. The worst setup path now runs from
``xrsp_ready`` into the response output register and the worst hold path is a scan path in the
decompressor, both outside the changed units.

Not run
-------

The top was not rebuilt with the changed slice, so flat timing across both levels and the top's own
checks were not repeated. The slice's static drop, DRC, LVS and gate-level runs were not repeated.
The sign-off command's function checks (bench, mutants, coverage) were queued behind other runs and had
not started when this record was written, so the slice's mutant and coverage figures are not yet known
for this RTL.

Sustained rate at the top level
-------------------------------

With the slice of commit 8aa2331 the top-level bench's ``write_rate`` run measures 4.54 cycles between
write bursts on every channel, against 8.01 before the change, and still fails above 2. The figures
below come from the simulator at commit 932e98a, whose slice RTL is that of 8aa2331. The sign-off
command's Verilator build of the same run gives 4.54 as well. The slice bench's 2 cycles is the widest
gap inside a group of 16 writes, during which every DONE of the group waits for the packs. The top's
run takes the mean over the middle 191 bursts of a stream of 256, in which every install and writeback
also sends its response, so it measures the sustained rate.

The bench gives each slice the traffic its comment states. A slice receives a line request every two
cycles whenever the bench's window allows, each request reads one burst and writes one (1,024 reads and
1,024 write bursts in all), and no victim arises. Both ports stay at the bench's window of 64 requests
in flight (122.9 of 128 on average). Slice 0 at the pins, during the run, with its request queue
entries by state (no entry is in another state)::

    cycle  wr valid/ready  xreq valid/ready  xrsp valid/ready  entries  READ0  DRAIN  DONE  LEAVE
    1955   1 1             0 0               0 1               31       0      2      26    3
    1957   0 1             0 0               0 1               30       0      1      26    3
    1959   0 1             1 1               0 1               29       0      0      26    3
    1962   0 1             0 1               1 1               28       1      0      25    2

The queue fills with entries that have written their burst and wait to send their DONE. The slice's
ready stays low, new requests arrive only as DONEs leave one every two cycles, and the write channel
idles for the next group's read round trip.

Cause
~~~~~

Every install or writeback takes four issue cycles of the request queue's operation stage at W = 32:
the slot read for the tag check, the pack, and the DONE, which is issued twice because below W = 64 the
decompressor takes a line over two cycles, though a DONE carries no line. The stage issues one
operation a cycle, so a slice completes at most one install or writeback every four cycles, and its
write channel carries at most one burst every four cycles. Over the middle 868 cycles of the run the
stage was busy in 760 (191 slot reads, 191 packs and 378 DONE cycles). Most of the other 108 were lost
because no DONE is picked while a slot read or a pack is in the stages, so DONEs wait with the pick
register empty.

An entry's time in each state, from the mean number of slice 0's entries in it over the run (Little's
law, 256 requests):

=================================  ================  =================
state                              W = 32, cycles    W = 64, cycles
=================================  ================  =================
first read to its command          1.1               1.1
read round trip to the slot read   33.1              33.1
waiting for the pack               2.1               2.2
pack in the stages                 4.0               4.0
write command                      1.2               1.2
write burst leaving                9.4               10.5
waiting for the DONE               74.0              67.1
DONE to free                       5.0               4.0
total                              129.9             123.1
=================================  ================  =================

Two trials on a copy of the queue outside the repository show how much each part holds. They were not
committed.

=======================================  ===============  ======================
trial                                    cycles a burst   operation stage busy
=======================================  ===============  ======================
RTL, W = 32                              4.54             87.6%
DONE picked whenever no pack waits       4.14             98.5%
RTL at W = 64                            4.17             68.7%
W = 64, DONE picked whenever no pack     3.72             81.6%
=======================================  ===============  ======================

At W = 64 a DONE takes one cycle, but the crossbar held slice 0's response output in 205 cycles of the
run. That was not followed further, because the design is built at W = 32.

What a burst every two cycles needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No small change reaches two cycles, for three reasons.

* The slot read and the pack both read the return buffer, whose macros have one read port, so two
  cycles of the stage per install or writeback are fixed. A burst every two cycles leaves no cycle for
  the DONE, whose response must then reach the response unit by a path of its own, outside the stage
  and the decompressor. The stage would then run with no slack, and any cycle without a pick puts
  the mean above 2.
* At one request every two cycles the 32 entries allow an entry 64 cycles. Without the wait for the
  DONE an entry is held 55.9 cycles at the bench's DRAM latency of 24 cycles, plus the DONE, which
  leaves about six cycles.
* The bench's window of 64 requests a port is 32 a slice, and it must also cover the top's request and
  response paths. The bench holds each request about 17 cycles longer than the slice does (30.7
  requests a slice in flight against 27.1 entries held), so with an entry held 58 cycles the window
  alone would allow about 75 / 32 = 2.3 cycles a burst.

This is a change of the slice's operation pipeline and of the bench's window, and it is left open.
The plan's throughput section states that write bursts leave at the channel's rate once their data is
ready, which holds within a group but not for a sustained stream.

Own path for the DONE
---------------------

A DONE carries no line, so it no longer passes through the request queue's operation stages and the
decompressor. An arbiter of its own picks an entry whose writes are done and whose VICTIMs are
acknowledged. The entry waits in a DONE register and goes straight to the response unit in a cycle in
which the decompressor delivers no line, no probe result is in the last operation stage and the response
path has room for it and one more response. It frees the entry and sends the predictor update in that
cycle. The response unit keeps one queue in arrival order. A DONE can overtake line responses that
are still in the stages or the decompressor, but only of other lines. An older request of the same line
freed its entry as its response entered the decompressor, before this request issued its DRAM read. A
later one waits until the DONE has freed this entry. Every VICTIM of the request is acknowledged before
its DONE is picked. The pipeline model already pushes a DONE only
in a cycle without a probe result, into one in-order response path, so neither model changed.

With the DONE gone from the stages, the top bench's ``write_rate`` run gave 3.17 cycles between write
bursts (commit 0745a14), and the operation stage of slice 0 was busy in 649 of the run's 854 cycles. Of
its 393 packs, 137 ran again: the compressor writes each installed line into the write buffer four
cycles after the line's first chunk reaches the slice input register, which is the cycle in which a
pack taken together with that chunk writes its burst. The compressor's write wins, and the pack is
taken again. Below W = 64 no pack is now taken while the input register holds a line for its second
chunk. In every other cycle a pack goes ahead of the slot read of an install or writeback, because
otherwise the read bursts, which come every two cycles, can take every cycle left to the packs. The
probes of lookups keep their place ahead of packs, so the hit latency is unchanged.

Unit check
~~~~~~~~~~

The slice bench gained a case that sends 128 installs and writebacks of lines with one candidate set
each, one read and one write burst apiece, whenever the slice is ready, and checks that the mean gap
between write bursts over the middle 64 is at most two cycles. Its DRAM model takes a write command
whatever its data. At W = 64 the figure is only printed, because a line can arrive in the cycle after a
pack is taken there, and the pack then runs again.

==============================  ==================  ==================
RTL                             W = 32              W = 64
==============================  ==================  ==================
f2d3eb6 (before)                4.42, fails         not run
0745a14 (DONE path)             2.35, fails         not run
0ec94f1 (pack and stash)        2.00                2.65
==============================  ==================  ==================

::

    FIGURE slice_sustained_write_interval 4.42
    FAIL at cycle 2790: sustained writes: write bursts 4.42 cycles apart, expected at most 2

``make test`` passes at commit 0ec94f1, with all slice runs at both widths, the four-state runs and each
run failing with a wrong expectation.

Top-level bench
~~~~~~~~~~~~~~~

Slice 0 during the ``write_rate`` run in the simulator, counted over the whole stream (the bench's
figure is the mean over the middle 191 bursts):

=============================================  ===========  ===========  ===========
figure                                         f2d3eb6      0745a14      0ec94f1
=============================================  ===========  ===========  ===========
cycles between write bursts                    4.54         3.17         3.26
operation stage busy, cycles of the run        1,024/1,225  649/854      512/864
packs (run again)                              256 (0)      393 (137)    256 (0)
DRAM command ready low, cycles                 7            272          283
write command accepted to its first beat       5.4          9.4          9.0
=============================================  ===========  ===========  ===========

The sign-off command's Verilator build of the bench gives 3.26 as well at 0ec94f1. The other runs pass
in both simulators, with the lookup latency at 6 cycles, the hit latency at 11, 2,000 lookups per 1,000
cycles in the workload and MBIST in 3,015 cycles (3,018 in Verilator). Random pages give 1,703 lookups
per 1,000 cycles in the simulator and 1,686 in Verilator, against 1,719 and 1,703 before.

What still limits the top-level run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice itself now keeps one burst every two cycles, but the top-level run does not reach it. The
bench's DRAM controller model takes commands in order, one a cycle, and a write command at the head of
its queue holds every command behind it until both of its beats have arrived. The slice pushes a write
into its write interface only when the controller accepts the command, and the interface needs at least
three edges to fetch the burst from the write buffer, so a write command waits 9.0 cycles on average for
its beats. The controller's queue of eight commands is then full and ``dram_cmd_ready`` is low in 283
of the run's 864 cycles. Each request needs one read and one write command, so a burst every two cycles
needs a command every cycle, the model's full rate, and every cycle that a write command waits for its
data is lost for good.

Two trials on copies outside the repository, not committed, bound the rest. Moving the push to the
write interface to the cycle after the request queue issues the write, which is the earliest point at
which the order of writes is known, left the run at 3.26 and the wait at 9.0 cycles. A copy of the
bench's controller model that lets a read pass a write still waiting for its beats gave 2.74. In that
trial the slice was ready in 649 of 751 cycles and held an entry 75 cycles on average, so the bench's
window of 64 requests a port (32 a slice) sets the pace. At 2 cycles a request the window allows a
round trip of 64 cycles, and the bench adds about 13 to the slice's time, which leaves about 51 cycles
for an entry, against about 45 for an unloaded one (24 cycles of DRAM latency, about 5 on the read path
and in the slot read, 4 in the pack, about 7 for the write to leave and 5 for its command, the DONE and
the pick). The command channel would then have to run with no idle cycle and no more than about six
cycles of queueing for any request.

Reaching two cycles therefore needs the write data ahead of the write command, so that the controller
never waits on a write at the head of its queue: the write interface would take each burst when its
pack is done, and write commands would be issued in the order of the bursts. That is a change of the
command and write interfaces and of the queue's write ordering, and it is left open.

Synthesis and layout
~~~~~~~~~~~~~~~~~~~~

The slice was rebuilt from synthesis through the flow's ECO stage at four threads for both commits.
Timing is the flow's ECO report on the routed slice with its extracted parasitics.

==================================  =================  =================  =================
figure                              f2d3eb6            0745a14            0ec94f1
==================================  =================  =================  =================
cells at synthesis                  82,857             84,171             84,389
registers at synthesis              18,463             18,499             18,499
cell area at synthesis              15,910 um2         16,132 um2         16,133 um2
router violations                   0                  0                  0
setup slack after the ECO, slow     +0.1 ps            +3.0 ps            -12.0 ps (58 ends)
hold slack after the ECO, fast      +6.4 ps            +5.8 ps            +3.1 ps
pins over the slew limit            0                  6                  0
==================================  =================  =================  =================

The slice grows by 1,532 cells, among them the 512 gates that clear the line of a DONE in the response
unit, the DONE register and its arbiter. The failing ends at 0ec94f1 are outside the changed logic: 50
are the DRAM read beats into the read interface's first registers, through the hold pad of the far
slice, the same ends that sign-off lists for the slice at the freeze, and the rest are ``xreq_valid``
into the input clock gate, ``dram_cmd_ready`` into the write interface's queue, a command select in the
request queue and the return buffer data into the decompressor::

    -12.0  dram_rd_data[259]  ->  u_dram_rd.wdata_q[259]$_DFF_P_/D
     -7.5  dram_rd_valid  ->  u_dram_rd.beat_q$_DFFE_PP_/D
     -7.0  xreq_valid  ->  u_in_gate.u_icg/ENA
     -4.3  dram_cmd_ready  ->  u_dram_wr.zero_q[0]$_DFFE_PP_/D
     -3.5  u_crq.state_q[1][3]$_DFFE_PP_/QN  ->  u_dram_cmd.out_set_q[5]$_DFFE_PP_/D
     -2.5  u_tagchk.out_bits[114]$_DFFE_PP_/QN  ->  u_decomp.d1_line_q[88]$_DFFE_PP_/D

The worst path is the input port, its buffer and eight hold buffers (293 ps in all) into a register
whose clock arrives 246 ps after the edge, against 276 ps at which the input delay counts. None of these
ends can be pipelined further, because each starts at a pin or feeds the first register behind one.

Not run
-------

Equivalence was not run. The slice's sign-off layout checks, static drop, DRC, LVS and gate-level runs
were not run, and the top was not rebuilt with the changed slice. The sign-off command's coverage and
mutant checks were not run at either level, because ``write_rate`` still fails and neither is measured
while a run fails.

Write data ahead of the command
-------------------------------

The interface specification lets a write's beats come before, with or after its command, and the
bench's controller model holds every command behind a write whose beats have not arrived. The slice
now sends the data first.

Fix
~~~

The write interface takes each write in the cycle the request queue issues it, together with its set,
and starts to fetch the burst from the write buffer at once. Writes keep the order of their issue for
the fetch, the beats and the commands. A write command is offered to the command unit only after its
burst has been loaded into the beat register, so beat 0 is on the write channel at least one cycle
before the command, and the command unit then loads it ahead of a waiting read. Reads no longer queue
behind writes in the command unit. A write is done only when its command has been accepted and its last
beat taken, so an install or writeback still holds its sets until its writes have taken effect, and no
read of the same set can be issued before them. The queue's free place at the write pointer is written
in every cycle and a push moves only the pointer, which keeps the request queue's late grant off the
queue's enables.

The slice test's DRAM model now pairs beats and write commands in order, in whichever order they come,
and counts a write command whose beat 0 was not presented by the command's first cycle as a protocol
error. On the RTL of commit 0ec94f1 every slice run fails with it::

    slice_dram: write command 0 to set 0 ahead of its data
    FAIL at cycle 3174: 274 DRAM protocol errors
    W = 64, directed: SLICE FAIL (1)

``make test`` passes at commit 3d62ca6, with no such error in any slice run, the sustained case of
commit 8c557c9 at 2.00 cycles at W = 32 (2.92 at W = 64, where the figure is only printed, against 2.65
before) and each run failing with a wrong expectation.

Top-level bench
~~~~~~~~~~~~~~~

All eleven runs of the top-level bench were run in the simulator at commit 3d62ca6 with seed 1, and
``random``, ``collide``, ``reset``, ``mbist_traffic``, ``queue_entries`` and ``workload`` also with seeds
2 to 4. All pass except ``write_rate``, which now gives 2.46 cycles between write bursts on every
channel::

    FIGURE write_burst_interval_cycles 2.46
    BENCH ERROR: write_rate: write bursts 2.46 cycles apart, against one every two cycles

The lookup latency stays at 6 cycles and the hit latency at 11, the workload at 2,000 lookups per 1,000
cycles (1,798 at a round trip of 50 cycles), random pages at 1,703 and MBIST at 3,015 cycles.

Slice 0 during the run, counted over the whole stream of 256 requests:

=============================================  ===========  ===========
figure                                         0ec94f1      3d62ca6
=============================================  ===========  ===========
cycles between write bursts (bench figure)     3.26         2.46
cycles of the stream                           864          705
DRAM command ready low, cycles                 283          19
write buffer reads (packs and bursts)          not counted  512
bench window full on each port, cycles         not counted  171
slice not ready, cycles                        not counted  63
=============================================  ===========  ===========

What limits the run now
~~~~~~~~~~~~~~~~~~~~~~~

The controller model no longer waits for data. The bench keeps at most 64 requests of a port in flight,
32 a slice, and its window was full in 171 of the 705 cycles. An entry's time in each state, from the
mean number of slice 0's entries in it (Little's law, 2.80 cycles a request over the stream):

=================================  ======
state                              cycles
=================================  ======
first read to its command          4.3
read round trip to the slot read   35.8
waiting for the pack               4.3
pack in the stages                 4.1
waiting for room to issue a write  4.5
write issued to write done         15.5
DONE to free                       2.0
total                              70.5
=================================  ======

A burst every two cycles needs an entry to leave after about 51 cycles (section What still limits the
top-level run), so about 20 cycles must go.
Most of the excess is queueing at the write buffer's single read port and in the write interface. Each
request reads the write buffer twice, once for its pack and once for its write burst, so at one request
every two cycles the port has no idle cycle. In this run a burst fetch lost the port to a pack in 215
cycles and waited for room in the burst registers in 88 more, and the write interface held 4.8 writes
on average, with the request queue stopped for room in 167 cycles. Reads wait 4.3 cycles to reach the
controller, mostly because a write whose burst is on the channel takes the command register first. Two
trials on copies outside the repository, not committed, moved nothing: giving burst fetches the port
ahead of packs starved the packs (3.06 cycles), and letting each take it in turn after the other gave
2.46 again. A write queue of 16 places gave 2.38, reads ahead of writes at the command register 2.58,
and reporting a write done one cycle earlier 2.53, so no single step of the write path holds the rate. Reaching two cycles needs a second read path for write bursts, for example taking the
packed burst from the write buffer's write data into the write interface when its write is issued next,
or a shorter read round trip in the slice.

Synthesis and layout
~~~~~~~~~~~~~~~~~~~~

The slice was rebuilt from synthesis through the flow's ECO stage at four threads. Timing is the flow's
ECO report on the routed slice with its extracted parasitics.

==================================  ==================  ==================
figure                              0ec94f1             3d62ca6
==================================  ==================  ==================
cells at synthesis                  84,389              83,532
registers at synthesis              18,499              18,691
cell area at synthesis              16,133 um2          16,123 um2
router violations                   0                   0
setup slack after the ECO, slow     -12.0 ps (58 ends)  -0.8 ps (2 ends)
hold slack after the ECO, fast      +3.1 ps             +7.9 ps
pins over the slew limit            0                   0
==================================  ==================  ==================

The registers grow by 192, mostly the sets of the eight queued writes (184). Both failing ends are
DRAM read inputs into the read interface's read pointer, through the input buffer and six hold buffers, the class already listed at 0ec94f1. No path through the changed logic fails, and the
write queue's enable and the command select that missed at 0ec94f1 now pass::

    -0.8  dram_rd_valid  ->  u_dram_rd.read_ptr_q[4]$_DFFE_PP_/D
    -0.5  dram_rd_valid  ->  u_dram_rd.read_ptr_q[6]$_DFFE_PP_/D

Not run
~~~~~~~

Equivalence, the slice's sign-off layout checks and the top's rebuild were not run. The sign-off
command's function checks (bench in Verilator, coverage, mutants) were not run at either level, because
``write_rate`` still fails.

Queue room and the controller's bound
-------------------------------------

The record's own suggestion for the last 0.46 cycles was a second path for write bursts, which takes
the packed burst from the write buffer's write data so that each request reads the buffer once. Three
such paths were built and measured, and none is kept. What is kept is a deeper write interface. The
bench's DRAM controller model, as it stood then, allowed no slice less than 2.16 cycles between write
bursts at this load, so the run could not reach two cycles whatever the slice did. The model was
corrected afterwards, and the run then gives 2.00 (section Room for reads in the controller model).

The controller model's bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model returns a read 24 cycles after it accepts the command, one burst every two cycles, and keeps
at most eight reads between the head of its command queue and their return. At one read every two
cycles twelve reads would be between, so each read waits at the head of the command queue until the
read eight places ahead of it has returned, about eight cycles. The write commands accepted during that
wait queue behind it. At one read and one write every two cycles the queue holds about eight commands,
which is its depth, and its ready, registered from the queue's fill, falls. The beats of the writes
stuck behind then fill the model's eight beat places, and the write ready falls as well. ``make
dram-bound`` drives the model with a command offered in every cycle, reads and writes in turn, and
every write's beats ahead of its command::

    FIGURE dram_model_write_interval_cycles 2.16
    BENCH PASS

A scratch model of the same rules, not committed, gave 2.17 for reads and writes in turn, 2.21 in pairs
and 2.33 in threes, and no better order when the driver could see the model's queue. The requirement of
a burst every two cycles holds for a controller that accepts a command in every cycle. The bench's
model did not, and it was not changed at this step.

Change
~~~~~~

The write interface holds 16 writes instead of eight, and the request queue's room for writes grows to
match. With eight places the request queue held finished packs in their write state, waiting for room,
4.4 cycles a request on average. The eight new places add 298 registers, for the sets, entries and done
tags of the writes, and their read multiplexers.

Slice 0 during the ``write_rate`` run, counted by monitors in a copy of the RTL outside the repository,
over the stream from its first request at the slice to its last write command. Entry times are the
cycles that slice 0's entries spent in each state of the request queue, divided by its 256 requests.

============================================  =========  =========
figure                                        d6302e8    7cc9bab
============================================  =========  =========
cycles between write bursts (bench figure)    2.46       2.38
cycles of the stream                          685        674
command ready low with a command waiting      19         10
write ready low with a beat waiting           39         30
slice not ready (``xreq_ready`` low)          63         22
write buffer reads (packs and bursts)         512        512
entry, read command waiting                   4.2        2.2
entry, read round trip to its slot read       35.2       34.9
entry, waiting for and in the pack            8.2        9.3
entry, waiting to issue the write             4.4        1.4
entry, write issued to write done             15.2       18.1
entry, allocation, DONE and release           3.0        3.0
entry, total                                  70.3       69.0
============================================  =========  =========

The writes now wait in the write interface instead of the request queue, so an entry lives about as long
as before, but the slice's ready falls a third as often and the bench's window admits requests sooner.
The controller model's ready still falls in 40 cycles of the stream, which no change of the slice
removes.

Trials of a second path
~~~~~~~~~~~~~~~~~~~~~~~

Each trial was run with the whole bench in the simulator and with the slice bench, at W = 32 unless
stated.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - trial
     - write_rate
     - other runs
   * - copy of the last packed burst (a 576-bit register), taken when the fetch reaches it with nothing
       else in flight, 8 write places
     - 2.38
     - workload fails, 4 second probes
   * - the same, 16 write places
     - 2.32
     - workload fails, 4 second probes; slice move group 3 cycles apart
   * - the same, copy held until taken, 16 places
     - 2.37
     - slice move group 4 cycles apart
   * - write handed over at its pack with the burst taken straight from the write data, 8 places
     - 2.59
     - slice bench not run
   * - the same, 16 places (commit 6137541, backed out in d5d7248)
     - 2.34
     - slice move group 4 cycles apart at W = 32 and 64
   * - copy timed as a buffer read, 16 places
     - 2.42
     - slice write group 3 cycles apart
   * - 16 places alone (kept, commit 7cc9bab)
     - 2.38
     - all pass

A forwarded burst reaches the beat register two or three cycles sooner than one read from the buffer,
so the next burst, read from the buffer, follows it a cycle late, and the slice bench's groups of 16
writes and of 8 moves see gaps of three or four cycles against at most two. When the write is handed
over at its pack, the first write of a move leaves as soon as its own pack is done and the second only
five or more cycles later, after its own pack. Only a few bursts were forwarded in the sustained run
(9 of 256 when handed over at the pack, 33 of 256 with the copy), because the write interface holds a
backlog of two to five writes behind the controller's stalls, and a burst can be forwarded only with
none ahead of it.

The failing ``workload`` runs are a property of that run rather than of the trials. During its write
phase the predictor bank of all its pages drops updates, since each slice's slot is replaced while the
bank's queue of four is full. Its training pass then looks up only half 0 of each pair. For the
even tags of the run these are the lines with one set (``L[0] = L[23]``), which never take a second
probe and so never correct a prediction. In the trial, all eight updates of the page with hash
0x15238 (lines 0xa900000e18 to 0xa900000e1f) were dropped, and four lookups of its half-1 lines took
second probes in the trained stream. Any change of the write phase's timing can move which pages lose
all their updates.

Runs
~~~~

All twelve runs of the top-level bench in the simulator at commit 7cc9bab, seed 1, and ``random``,
``collide``, ``reset``, ``mbist_traffic``, ``queue_entries`` and ``workload`` with seeds 2 to 4, pass
except ``write_rate``::

    bench: write_rate channel 0, 256 bursts, 2.38 cycles between bursts
    FIGURE write_burst_interval_cycles 2.38
    BENCH ERROR: write_rate: write bursts 2.38 cycles apart, against one every two cycles

The lookup latency stays at 6 cycles and the hit latency at 11, the workload at 2,000 lookups per 1,000
cycles (1,798 at a round trip of 50 cycles), random pages at 1,703 and MBIST at 3,015 cycles. ``make
test`` passes, with every slice run at both widths, the four-state runs and each run failing with a
wrong expectation. The slice's sustained write case gives 2.00 at W = 32 and 2.84 at W = 64, where it
is only printed.

Synthesis and layout
~~~~~~~~~~~~~~~~~~~~

The slice was rebuilt at commit 7cc9bab from synthesis through the flow's ECO stage at four threads
(``make msc_slice-eco THREADS=4``). Timing is the flow's ECO report and its timing report on the routed
slice with its extracted parasitics, setup at the slow corner and hold at the fast one. The release
column is the release run's synthesis and its sign-off figures, which count differently from the flow's
report, and the 3d62ca6 column the flow's ECO report at that commit, whose RTL the release has.

===============================  ===============  ===================  =================
figure                           3d62ca6, flow    release, sign-off    7cc9bab, flow
===============================  ===============  ===================  =================
cells at synthesis               83,532           83,532               85,211
registers at synthesis           18,691           18,691               18,989
cell area at synthesis           16,123 um2       16,123 um2           16,366 um2
cells routed, no fill or taps    not counted      not counted          106,818
hold cells routed                not counted      9,890                11,157
cell area routed, utilization    not counted      not counted          19,749 um2, 77%
router violations                0                0                    0
setup slack, slow corner         -0.8 ps          +10.2 ps             +3.3 ps
hold slack, fast corner          +7.9 ps          +6.3 ps              +5.6 ps
===============================  ===============  ===================  =================

::

    before  slow  setup      3.3 ps  hold      7.9 ps
    before  fast  setup    120.3 ps  hold      5.6 ps
    cells inserted 1, resized 1, moved 0, removed 0, hold patches 0
    router violations 0

The worst setup ends are the compressor's size registers (``u_comp.a_total_q[7]``, +3.3 ps), then its
offset registers and the response output register, none of them in the write interface or the request
queue. The routed netlist is equivalent to the RTL (``make equiv-msc_slice``, exit 0 after 23 s).

Not run
~~~~~~~

The sign-off command's slack, electrical, drop, DRC and LVS checks of the rebuilt slice, the slice's
gate-level runs and clock report, and the top's rebuild with it, flat timing and the top's checks were
not run. The protocol models were not run again, because the change adds write places and no rule.

Room for reads in the controller model
--------------------------------------

The bench's DRAM controller model stands for a controller that meets the Phoebe-MSC integration notes,
section DRAM controllers. These ask a controller whose reads return L cycles after their commands for
room for L/2 reads in flight, so that it can take a read and a write every two cycles. The model returns
reads 24 cycles after their commands but had room for eight, and for eight plus half of any extra
latency that a run adds. It therefore under-provided by four reads at every latency, and that alone
held the ``write_rate`` run above two cycles (section The controller model's bound).

Fix
~~~

The model now keeps room for (24 + extra latency) / 2 reads between the head of its command queue and
their first beat, which is 12 at the bench's own latency and 24 in the workload's phase at a round trip of 50
cycles, against 8 and 20 before (commit 84f420e). Nothing else changed. The model still executes its
commands in order, one a cycle, returns read bursts in command order at most one every two cycles, keeps
eight command places and eight beat places, applies its random stalls, and makes every protocol and
error check it made before.

``make dram-bound`` now fails when the model takes write commands more than two cycles apart, and
measures it also at the extra latency of 24 cycles of the workload's long phase (commit 1307c2b). Run
with the model of commit 5704015 it fails::

    FIGURE dram_model_write_interval_cycles 2.16
    FIGURE dram_model_write_interval_cycles_long 2.08
    BENCH FAIL: write commands accepted more than two cycles apart

and with the corrected model it passes::

    FIGURE dram_model_write_interval_cycles 2.00
    FIGURE dram_model_write_interval_cycles_long 2.00
    BENCH PASS

In that run the model's command queue held at most one command, where the old model's held 6.9 on
average and was full at eight (a counting copy of the model outside the repository).

Results
~~~~~~~

All eleven runs of the bench were run in the simulator on the RTL of this branch (commit 7cc9bab and
after) with seed 1, ``random`` also with seed 2, and ``random``, ``collide``, ``reset``,
``mbist_traffic``, ``queue_entries`` and ``workload`` also with seeds 2 to 4, once with the model of
commit 5704015 and once with the corrected model. ``write_rate`` was also run on the RTL of commit
d6302e8, with eight write places, from a copy of its ``rtl`` outside the repository. Every run passes
with the corrected model. With the old one only ``write_rate`` failed::

    bench: write_rate channel 0, 256 bursts, 2.00 cycles between bursts
    bench: write_rate channel 1, 256 bursts, 2.00 cycles between bursts
    bench: write_rate channel 2, 256 bursts, 2.00 cycles between bursts
    bench: write_rate channel 3, 256 bursts, 2.00 cycles between bursts
    FIGURE write_burst_interval_cycles 2.00
    BENCH PASS

=============================================  ===========  ===========
figure, seed 1                                 old model    new model
=============================================  ===========  ===========
``dram_model_write_interval_cycles``           2.16         2.00
the same at 24 cycles of extra latency         2.08         2.00
``write_burst_interval_cycles``, 16 places     2.38         2.00
the same, RTL of commit d6302e8, 8 places      2.46         2.00
``lookups_per_kcycle``                         2,000        2,000
``lookups_per_kcycle_long_round_trip``         1,798        1,798
``round_trip_cycles_long``                     50           50
``workload_end_ns``                            3,632        3,611
``lookup_latency_cycles``                      6            6
``hit_latency_cycles``                         11           11
``random_page_lookups_per_kcycle``             1,703        1,703
``mbist_cycles``                               3,015        3,015
=============================================  ===========  ===========

Only ``write_rate`` and the end of the workload's power window move. The window ends about 21 ns
earlier (3,577 to 3,585 ns with seeds 2 to 4, against 3,599 to 3,606), because the workload's write phase
no longer waits for the model's readies. The drop check, which reads the activity up to that point, then
sees the same work in about 0.6% less time. The long round trip keeps 1,798 lookups per 1,000 cycles, which is set by the request
queue's 32 entries (Phoebe-MSC design plan, Known deviations), not by the model.

The RTL of commit d6302e8 also reaches 2.00, so the bench's figure no longer needs the 16 write places of
commit 7cc9bab. They still take the wait for write room out of the request queue (section Change above).

Built in Verilator from the bench's own file list (not by the sign-off command), all eleven runs pass
with the corrected model: ``write_burst_interval_cycles`` 2.00, ``lookups_per_kcycle`` 2,000 and 1,798
at the long round trip, latencies 6 and 11, ``random_page_lookups_per_kcycle`` 1,734 and ``mbist_cycles``
3,017. ``make test`` passes.

Copies of the model with less room, outside the repository, show how much of it this bench's load uses.
A read that finds no room waits at the head of the command queue, and a wait of a few cycles there costs
nothing while the queue's eight places hold the commands behind it, so the load needs fewer than 12
places. The model keeps 12, because that is what the integration notes ask of a controller.

==================  ===================  ==================
reads in flight     ``make dram-bound``  ``write_rate``
==================  ===================  ==================
12 (committed)      2.00                 2.00
11                  2.00                 2.00
10                  2.00                 2.00
9                   2.00                 2.31
8 (before)          2.16                 2.38
==================  ===================  ==================

Not run
~~~~~~~

The sign-off command was not run, so its bench in Verilator, coverage, mutants and the netlist runs of
``write_rate`` were not repeated with the corrected model. The rows of ``signoff/pending`` for
``write_rate`` and for what it stops (coverage, mutants, the netlist runs and the top's levels check)
stand until such a run confirms them. The README's figures are those of the release run and were not
changed.

Sixteen write places taken back
-------------------------------

With the corrected model the RTL of commit d6302e8, whose write interface holds eight writes, reaches
2.00 cycles between write bursts as the RTL with 16 places does. The 16 places cost 1,679 cells at
synthesis and left the slice's flow setup at +3.3 ps, so commit 7cc9bab was reverted and the slice's
RTL, and with it both levels' layouts, are those of the release (commit d73bc12). The sections above
that describe the 16 places record the trial.
