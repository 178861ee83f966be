Model checking
==============

The ordering and replay rules of a slice (second probe, read-modify-write install, victim, set conflict
and predictor update) are checked with two Murphi models before the channel request queue is written.
``msg`` (``model/msg.m``) models the requests and responses, with each slice step atomic. ``pipe``
(``model/pipe.m``) models the slice pipeline one clock edge at a time, with all of its tables. ``make
model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads
with a limit of five minutes. The same target also runs a variant of each model with one rule switched
off, and that run passes only when the checker stops on the expected counterexample.

Configuration
-------------

Both models use the smallest configuration in which requests collide. The two lines of one pair meet
in one slice. As in the Phoebe-MSC interface specification, section Outcome of colliding requests, P is
the line with ``A[0] = A[30]`` (``L[0] = L[23]``), so its TSI and BAI sets are both S, and Q is its
partner, with TSI set S' and BAI set S. Every request of P or Q therefore needs S, and a raw Q is the
only line in S'. Versions stand for data: a WRITEBACK creates the next version of its line, and version 0
is the content of DDR5 after reset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - msg
     - pipe
   * - fabric ports
     - 2
     - 2
   * - lines, sets
     - P and Q, S and S'
     - P and Q, S and S'
   * - requests in one run, both ports together
     - 4 (at most 3 a port)
     - 3
   * - versions a line
     - 2
     - 2
   * - channel request queue entries
     - 3
     - 3
   * - return buffer entries
     - none (reads are atomic)
     - 2
   * - responses in flight
     - 4 a port
     - 3 in the slice response path, 2 a port in the top (hub and port output registers)
   * - predictor
     - any hint on every lookup
     - one table bit (P and Q lie in one page), a held word a port, a one-entry update queue
   * - start state
     - power-up garbage in both slots, ports closed until the sweep
     - after the sweep, all slots invalid

msg
---

A request goes from the processor to its port, is accepted into the channel request queue (or answered
at once while the ports are closed), and is worked on in atomic steps: a lookup's first probe and its
second probe, an install or writeback's read-modify-write of both candidate slots with its VICTIMs and
DONE, and the fabric's accept of each response. An accepted VICTIM is written to DDR5 at once, and with
the rule of victim acknowledge it releases the held sets of the request that produced it. The invalidation
sweep is one step between the closed and the open state, and every request before it gets the
closed-port answers of the interface specification.

pipe
----

One rule is one clock edge. Its inputs are chosen freely every edge: ready on the DRAM command channel,
the fabric's ready on each port, and which port the crossbar serves when both have a request. The
processor issues requests between edges. The tables are the slice input register, the queue entries (age
rank, stage, held sets, pending reads, slots read, write data and unacknowledged VICTIMs), the command
register, the DRAM controller's in-order command queue with two read beats a burst, the return buffer
entries with their reservations in command order, the tag check register, the slice response path, the
hub and port output registers, the registered victim acknowledge, the predictor bit with one held word a
port and the update queue. The scheduler loads the command register from the oldest entry that can use
it. A read reserves its return buffer entry when its command is loaded, and a lookup or an install starts
only when an entry is free. No stall or bypass is modelled beyond those that the Phoebe-MSC design plan
and the interface specification state.

Properties
----------

The processor in both models keeps the fabric obligations and the traffic restriction listed under
Decisions. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - data
     - A HIT returns a version no older than the newest one written back when the lookup was issued. At a
       MISS, DDR5 holds such a version. A clean copy in the cache equals DDR5. A VICTIM is never older
       than DDR5. No slot holds power-up garbage after the sweep.
   * - single copy
     - A line is in at most one slot whenever no write is in flight (in ``pipe``: in the command
       register, the DRAM queue or a queue entry).
   * - order
     - Requests of one line from one port get their final responses in arrival order, except two lookups.
   * - messages
     - A response for a request that is not outstanding, a HIT or MISS for an install, a DONE for a
       lookup, a VICTIM for a lookup, a read beat with no reserved return buffer entry and a victim
       acknowledge that matches no single entry are errors.
   * - deadlock
     - No reachable state is stuck, and from every reachable state all requests can complete (a liveness
       property, which rumur proves after the search).
   * - predictor (``pipe``)
     - Every held word equals the table.

Results
-------

These are the runs of ``make model``. Times are wall time on two threads; a counterexample run uses one
thread so that it always finds the same shortest trace.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 12 14

   * - run
     - rule switched off
     - states
     - time (s)
     - result
   * - msg
     - none
     - 5,375,831
     - 179
     - pass
   * - msg_no_d2
     - victim acknowledge
     - 4,322,524
     - 89
     - counterexample 1
   * - msg_no_d4
     - age order in the queue
     - 2,560,156
     - 42
     - counterexample 2
   * - msg_no_fabric_order
     - fabric order between ports
     - 45,581
     - 0
     - counterexample 3
   * - msg_no_fill_rule
     - no INSTALL after a WRITEBACK
     - 2,601,962
     - 41
     - counterexample 4
   * - msg_strict_order
     - lookups of one line in any order
     - 623,931
     - 8
     - counterexample 5
   * - pipe
     - none
     - 517,977
     - 140
     - pass
   * - pipe_no_d2
     - victim acknowledge
     - 479,565
     - 69
     - counterexample 1
   * - pipe_no_d4
     - age order in the queue
     - 178,403
     - 22
     - counterexample 2

With every rule in place both models pass. Without the victim acknowledge, or without comparing each
request with every older one, waiting or active, both find a lookup that answers MISS while DDR5 still
holds an older version. ``pipe`` finds counterexample 2 with LOOKUP P in place of the first LOOKUP Q. The first ``pipe`` model passed without the victim acknowledge, because it gave
each port one output register, so the slice's single in-order response path blocked behind the
unaccepted VICTIM. With the hub and port output registers that the top has, the later MISS to the other
port overtakes the VICTIM.

Decisions
---------

These rules were needed to make the models pass, or were chosen where the design plan left a choice.

1. Two lookups of one line from one port may complete in either order. Every other pair of requests of
   one line from one port completes in arrival order.
2. Every response of a slice (HIT, MISS, VICTIM and DONE) leaves through one in-order path, the
   decompressor stages and then the output register. A lookup has answered when its response enters this
   path, and an install or writeback sends its DONE after its VICTIMs.
3. An install or writeback releases its sets when its last write command has been accepted on
   ``dram_cmd`` and the fabric has accepted every VICTIM it produced. This relies on the DRAM controller
   executing the commands of a channel in order, so that a later read of the set returns the written
   burst.
4. A writeback that moves a line writes the new slot and clears the old one with two write commands, in
   either order. Between them the DRAM holds the line in no slot or in two, which no other request can see
   because the sets are held.
5. A read reserves its return buffer entry when its command is loaded into the command register, and the
   read beats fill the reserved entries in command order.
6. The slice credits each ``xrsp_vack`` pulse of a port to the oldest VICTIM it sent to that port, since
   requests of one port with different sets can have VICTIMs outstanding together.
7. The slice sends at most one predictor update a cycle. When the packer and a second-probe hit produce
   one in the same cycle, one of them is dropped. Every install and writeback sends the index that the
   install rule chooses, also an install that finds its line present. The top writes a queued update in
   a cycle in which that bank is not read and refreshes the held words of that bank in the same cycle.
8. The block orders requests of one line from different ports only from their entry into the channel
   request queue, so their order is free until one of them has its final response. A lookup that
   overlaps a WRITEBACK of its line on the other port returns either version, whichever of the two was
   presented first, as the Phoebe-MSC interface specification states under Outcome of colliding
   requests. The data check is stricter, since it measures a HIT against every version written back
   before the lookup was issued. The processor of both models therefore sends no LOOKUP or INSTALL of a
   line on one port while a WRITEBACK of that line is outstanding on the other port, and no WRITEBACK
   while an INSTALL or WRITEBACK of that line is outstanding there. This restricts the checked traffic
   and is not a rule for the fabric, apart from the two overlapping WRITEBACKs that the specification
   forbids. A LOOKUP issued before a WRITEBACK on the other port is still checked, and may return
   either version.
9. The fabric must not send the INSTALL that follows a MISS when it has sent a WRITEBACK of that line
   after the LOOKUP. An install that finds its line present writes nothing, but this protects only while
   the written-back copy is still cached. After that copy is evicted, or answered as a VICTIM by a
   closed port, the install would place older data than DDR5 holds.
10. The fabric must accept responses without waiting for its own requests to be accepted, because a
    held set can wait for the fabric to accept a VICTIM.

Directed cases
--------------

Each counterexample is a directed case for the top-level testbench. All start after the sweep with the
predictor cleared (every entry TSI), and V0, V1 and V2 are distinct line values.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - request order
     - expected
   * - victim_before_miss (counterexample 1)
     - Port 0: WRITEBACK P with an incompressible V1, wait for its DONE. Hold ``fab1_rsp_ready`` low.
       Port 1: WRITEBACK Q with a compressible V2. After 100 cycles, port 0: LOOKUP P. After 200 more
       cycles raise ``fab1_rsp_ready``.
     - Port 1 gets VICTIM P with V1 and then DONE. Port 0 gets no response to the lookup before port 1
       accepts that VICTIM, and then MISS.
   * - lookup_behind_waiting_writeback (counterexample 2)
     - Q absent. The DRAM model delays its next read return by 50 cycles. Port 0, back to back:
       LOOKUP Q, WRITEBACK P with V1, LOOKUP P.
     - On port 0: MISS for Q (after two probes), DONE for P, HIT for P with V1, in this order.
   * - writeback_then_lookup_across_ports (counterexample 3)
     - An allowed outcome, not a fault (decision 8). The random runs send LOOKUP P on port 1 while a
       WRITEBACK P is outstanding on port 0.
     - HIT with the old or the new line, or MISS only when P was absent before the writeback.
   * - install_after_writeback (counterexample 4 and review finding R2)
     - Port 0: LOOKUP P (MISS), WRITEBACK P with V2, then INSTALL P with V0, each after the previous
       response. Then LOOKUP P.
     - The INSTALL answers DONE with no DRAM write, and the lookup answers HIT with V2. The random
       traffic must not send an INSTALL in this position (decision 9).
   * - lookups_in_any_order (counterexample 5)
     - INSTALL Q with an incompressible V1 (raw in S'), then INSTALL R, a line of the same page in other
       sets, with compressible data (the page's predictor bit becomes BAI). Port 0, back to back:
       LOOKUP Q, WRITEBACK R with incompressible data (the bit becomes TSI), LOOKUP Q.
     - Both lookups answer HIT with V1, in either order.

What the models leave out
-------------------------

``pipe`` runs three requests rather than four, because with four it had not finished after ten minutes
(8.5 million states). It starts after the sweep, so the closed ports, the sweep and power-up garbage are
checked only in ``msg``. Neither model has a reset in mid-traffic, MBIST, configuration requests, stray
read beats, a second page or more than one slice. In ``pipe`` the write beats travel with their write
command, the compressor and decompressor latencies are folded into the response path, and the DRAM
returns a read's two beats as soon as it executes the read. Lookups in ``pipe`` take their prediction
from the table, so the reordering of two lookups of one line (decision 1) is found only in ``msg``, where
every lookup may carry either hint.
