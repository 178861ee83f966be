Phoebe-MSC interface specification
==================================

The top, ``phoebe_msc``, has two fabric ports, four DRAM controller ports, one clock, one reset and the
test ports. Port 0 also carries the configuration packets. This document gives what is seen at these
ports and at the configuration registers, and the ports of the partition ``msc_slice``. The address
fields, the slot format, the encodings and the install rule are given in the Phoebe-MSC design plan,
sections Addressing, Slot format and Compression, and the slice behaviour in its section Operations and
ordering.

Top ports
---------

N is 0 or 1 for the fabric ports and 0 to 3 for the DRAM controller ports. Line data carries byte i at
bits 8i+7 : 8i.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - contents
   * - ``clk``
     - in
     - 1
     - the only clock, shared with the DRAM controllers
   * - ``rst_n``
     - in
     - 1
     - reset, asserted asynchronously, active low, also the DRAM controllers' reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - both 1 in scan shift, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 144
     - bits 32n to 32n+31 for slice n, 128 to 143 for the top
   * - ``fabN_req_valid``
     - in
     - 1
     -
   * - ``fabN_req_ready``
     - out
     - 1
     -
   * - ``fabN_req_opcode``
     - in
     - 3
     - request opcode
   * - ``fabN_req_id``
     - in
     - 8
     - request id, returned in every response of the request, never compared by the block, so ids
       need not be unique
   * - ``fabN_req_addr``
     - in
     - 40
     - line address A. For configuration, ``A[11:0]`` is the register address.
   * - ``fabN_req_data``
     - in
     - 512
     - line for INSTALL and WRITEBACK, value in bits 127:0 for CFG_WR, ignored otherwise
   * - ``fabN_rsp_valid``
     - out
     - 1
     -
   * - ``fabN_rsp_ready``
     - in
     - 1
     -
   * - ``fabN_rsp_opcode``
     - out
     - 3
     - response opcode
   * - ``fabN_rsp_id``
     - out
     - 8
     - id of the request
   * - ``fabN_rsp_addr``
     - out
     - 40
     - address of the request, or the victim's line address for a VICTIM
   * - ``fabN_rsp_data``
     - out
     - 512
     - see Requests and responses
   * - ``dramN_cmd_valid``
     - out
     - 1
     -
   * - ``dramN_cmd_ready``
     - in
     - 1
     -
   * - ``dramN_cmd_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``dramN_cmd_set``
     - out
     - 23
     - set index, the burst's address in the pseudo-channel
   * - ``dramN_rd_valid``
     - in
     - 1
     - read beat, no ready
   * - ``dramN_rd_data``
     - in
     - 288
     -
   * - ``dramN_wr_valid``
     - out
     - 1
     -
   * - ``dramN_wr_ready``
     - in
     - 1
     -
   * - ``dramN_wr_data``
     - out
     - 288
     -

Transfers
---------

Every channel but the DRAM read channel uses valid and ready. A transfer takes place at a rising edge of
``clk`` at which valid and ready are both high. Once a sender raises valid, it keeps valid high and the
payload stable until the transfer, and a sender never waits for ready before raising valid. The only
exception is reset, which drops every valid output of the block. While valid is low the payload has no
meaning, and the block's response payload can change in any such cycle.

The block's valid outputs do not depend on its ready inputs in the same cycle. A ready output of the
block can depend on the request presented at the port. During MBIST, ``fab0_req_ready`` is low while the
request presented is not a configuration packet.

Requests and responses
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 60

   * - code
     - request
     - ports
     - responses
   * - 0
     - LOOKUP
     - 0, 1
     - HIT or MISS
   * - 1
     - INSTALL
     - 0, 1
     - zero to two VICTIM, then DONE
   * - 2
     - WRITEBACK
     - 0, 1
     - zero to two VICTIM, then DONE
   * - 4
     - CFG_WR
     - 0
     - DONE, or ERROR when refused
   * - 5
     - CFG_RD
     - 0
     - DONE carrying the value, or ERROR when refused
   * - 3, 6, 7
     - reserved
     - 0, 1
     - ERROR

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - code
     - response
     - ``fabN_rsp_addr``
     - ``fabN_rsp_data``
   * - 0
     - HIT
     - request address
     - the line
   * - 1
     - MISS
     - request address
     - zero
   * - 2
     - VICTIM
     - the victim's line address, rebuilt by the slice
     - the victim line, decompressed
   * - 3
     - DONE
     - request address
     - the register value in bits 127:0 for CFG_RD, zero otherwise
   * - 7
     - ERROR
     - request address
     - zero

Every accepted request gets exactly one final response (HIT, MISS, DONE or ERROR), unless a reset comes
first. Every response of a request goes to the port the request came in on and carries its id. A
VICTIM carries the id of the request that displaced the line and comes before that request's DONE. A
CFG_WR or CFG_RD on port 1 answers ERROR.

Order of responses
------------------

Responses of requests for different lines can come back in any order. Responses of requests for one
line from one port come back in request order, except that two lookups of one line can answer in either
order. Configuration requests take effect in their order on port 0 and are answered in that order,
except that requests behind a draining BIST_START can be answered before its DONE. The ERROR of a
reserved opcode, or of configuration on port 1, can come back in any order.

Block states
------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 30

   * - state
     - from, until
     - ``fabN_req_ready``
     - requests
   * - reset
     - ``rst_n`` low, until the synchronizer releases it
     - low
     - none accepted. Requests in progress are lost without a response.
   * - clear
     - the predictor clear after reset
     - low
     - none accepted
   * - closed
     - the end of the clear, or the DONE of a SWEEP, until every slice has finished its sweep
     - as the requests allow
     - LOOKUP answers MISS. INSTALL answers DONE and writes nothing. WRITEBACK answers a VICTIM with its
       own address and data, then DONE. Configuration works as usual. Nothing reaches the DRAM.
   * - open
     - the end of the sweep
     - as the requests allow
     - served normally
   * - MBIST
     - the accept of a BIST_START that starts macros, until every started collar is done
     - port 0 for configuration only, port 1 low
     - configuration only

The timing of the reset and clear is fixed as follows. ``fabN_req_ready`` falls with ``rst_n`` and is low
at every rising edge at which ``rst_n`` is low, so no request is accepted in reset. Every valid output of
the block is low from the fourth rising edge after ``rst_n`` falls, and stays low while ``rst_n`` is low. ``rst_n`` must be
held low for at least 8 clock cycles. After ``rst_n`` rises, the ports open in the closed state at most
300 cycles later, and a request presented in the first cycle of ``fabN_req_ready`` high is accepted.

The ports close for MBIST at most 4 cycles after the BIST_START is accepted. Every request accepted
before they close is completed, its responses accepted by the fabric, before any collar starts. After
MBIST the block returns to the closed or open state it was in before the start.

Configuration registers
-----------------------

The register address is ``A[11:0]`` of a CFG_WR or CFG_RD on port 0, and ``A[39:12]`` is ignored. The
value is in data bits 127:0. Bits that a register does not define read as zero and are ignored when
written. All registers are zero after reset unless listed otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - addr
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - bits 31:0 the value ``0x50484D53`` ("PHMS"), bits 39:32 the compressor width W
   * - 0x001
     - STATUS
     - RO
     - bit 0 predictor clear done, bit 1 sweep running, bit 2 sweep done, kept through MBIST, bit 3
       MBIST running, bit 4 MBIST draining
   * - 0x002
     - INSTANCE
     - RW
     - bits 4:0 the instance number, used to rebuild VICTIM addresses
   * - 0x003
     - SWEEP
     - WO
     - bits 23:0 the number of sets N (1 to 2^23). Every slice writes an invalid burst to sets 0 to N-1.
   * - 0x004
     - BIST_START
     - WO
     - bits 75:0, one start bit per macro
   * - 0x005
     - BIST_DONE
     - RO
     - bits 75:0, set for every started macro when the whole run has ended
   * - 0x006
     - BIST_FAIL
     - RO
     - bits 75:0, set when a compare of that macro's run failed
   * - 0x007
     - ERRORS
     - RO
     - stray read beats, bits 8n+7 : 8n for slice n, each saturating at 255
   * - 0x008
     - LOOKUPS
     - RO
     - number of HIT and MISS responses, closed-state answers included, modulo 2^32
   * - 0x009
     - SECOND_PROBES
     - RO
     - number of second probes, modulo 2^32. It counts the read commands beyond those that the requests
       sent to the slices account for, so it is exact only while every slice is idle.

A configuration request answers ERROR, and changes nothing, in these cases:

* an address that is not listed
* CFG_WR to a read-only register, or CFG_RD of SWEEP or BIST_START
* SWEEP with N = 0 or N > 2^23, or while a sweep runs, a BIST drain is in progress or MBIST runs
* BIST_START while any collar runs, while a drain is in progress, or while a sweep runs

The DONE of a CFG_WR to SWEEP is returned when the sweep has started, and the DONE of a BIST_START when
the drain has ended and the collars have started. A BIST_START with all bits zero answers DONE and starts
nothing, unless a refusal below applies. A start clears the done and fail bits of the macros it names, and a read after its DONE shows
them clear until the whole run ends. The sequencer then sets the done and fail bits of all started
macros in one cycle, since every collar of a run steps the same March elements. A collar that has not
reported done when the time-out ends is marked done and failed. The bits of the other macros keep their values. STATUS bit 3 is
set while the collars run and bit 4 during the drain.

INSTANCE can be written in any state. The slices rebuild a VICTIM address with the value that INSTANCE
holds when the VICTIM is sent.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - macro index
     - macro
   * - 0 to 3
     - predictor banks 0 to 3
   * - 4 + 18n + k, k = 0 to 8
     - slice n, return buffer macro k (burst bits 64k+63 : 64k)
   * - 4 + 18n + k, k = 9 to 17
     - slice n, write buffer macro k-9

DRAM controller ports
---------------------

Slice N drives ``dramN_*`` through port buffers only. The DRAM controller must meet these rules.

* A command is a read (``dramN_cmd_write`` low) or a write of the burst at ``dramN_cmd_set``.
* Each read command returns two beats on ``dramN_rd``, in command order, beat 0 (burst bits 287:0) first.
  The beats of one burst can be separated by idle cycles, but bursts never interleave. The channel has
  no ready, and the slice always takes a beat.
* Each write command takes two beats from ``dramN_wr``, beat 0 first. The nth write command takes the nth
  pair of beats. The beats can be presented before, with or after their command.
* The slice presents beat 0 of each write burst at least one cycle before the burst's write command,
  so a write command never waits in the controller for its data.
* The slice presents beat 1 of a burst in the cycle after beat 0 is taken and beat 0 of its next
  burst in the cycle after beat 1 is taken, once that burst's data is ready. With ``dramN_wr_ready``
  high, write bursts of installs, writebacks and the sweep can therefore follow every two cycles.
  Each install or writeback also needs a read, so that rate holds only while ``dramN_cmd_ready``
  stays high as well.
* Commands take effect in the order they were accepted. A read returns the burst of the last write to
  its set accepted before it.
* ``rst_n`` resets the controller, which then drops every command and beat not yet completed and returns
  no beat for a command accepted before the reset.

A read is outstanding from the edge after its command's accept until its last beat. A read beat that
arrives with no read outstanding in that slice is dropped. It increments that slice's count in ERRORS
and has no other effect.

Outcome of colliding requests
-----------------------------

Within a slice, the responses and the cache contents are those of executing the requests one at a time
in the order they entered the channel request queue. Requests from one port enter in their port order.
The order between the two ports is free. Requests in different slices never share a set. The cases below
follow from this rule and from the operations of the Phoebe-MSC design plan, section Operations and
ordering. In them, the two lines of a pair are called P, the line with ``A[0] = A[30]``, and Q, the line
with ``A[0]`` different from ``A[30]``. S is their BAI set, which is also the TSI set of P. The TSI set of
Q is S with bit 0 inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - same line from both ports
     - The order is free while both requests are outstanding, and is that of their entry into the
       queue. A request presented after the final response of the other is taken after it. A LOOKUP
       and a WRITEBACK of X that overlap answer either the old state (HIT with the old line, or MISS) or
       HIT with the new line, also when the WRITEBACK was presented first, and the lookup never answers
       MISS when X is present both before and after the writeback. An INSTALL and a WRITEBACK of X that
       overlap leave the written-back line cached in either order. Of two WRITEBACKs of X that overlap,
       the one taken last stays cached and the other is lost without a VICTIM (see Requester
       obligations).
   * - two lines of one pair
     - They share S, so they are taken in queue order. A compressed P and a compressed Q share the slot,
       each keeping the other. A compressed Q placed while P is raw at S displaces P, and a raw P placed
       at S displaces a valid Q half there. A displaced dirty line is sent as a VICTIM and a clean one is
       dropped. A raw Q goes to S with bit 0 inverted. It touches slot S only when a WRITEBACK Q
       invalidates an older compressed copy of Q there, which leaves P's half as it was.
   * - LOOKUP against INSTALL or WRITEBACK of one line
     - A lookup that entered first answers from the state before the write, and one that entered later
       from the state after it.
   * - second probe against a write
     - A lookup holds both sets until it answers. When LOOKUP X misses at its predicted set and a
       WRITEBACK X that entered after it would move X to that set, the writeback waits, the second probe
       finds X at the other set and answers HIT with the old line, and the writeback then completes.
   * - a later LOOKUP against a waiting WRITEBACK of one line
     - The lookup waits for the writeback and answers HIT with the written-back line. Each request waits
       only for older requests, so no request waits without bound while the fabric accepts responses.
   * - INSTALL after a WRITEBACK
     - After LOOKUP X (MISS) and WRITEBACK X (new line), the INSTALL X that follows the miss finds X
       valid, writes nothing, sends no VICTIM and answers DONE. A later lookup returns the written-back
       line.
   * - INSTALL after the WRITEBACK was evicted
     - When the written-back X has meanwhile been displaced (its VICTIM sent), a later INSTALL X finds X
       absent and places its own line. The block cannot see DDR5, so the requester must drop such an
       INSTALL (see Requester obligations).
   * - victim against a later lookup of the same line
     - The displacing request holds its sets until the fabric has accepted each VICTIM. A request for
       the victim line that entered after it is answered only after that accept, and a lookup then
       answers MISS.
   * - predictor update against lookup
     - A lookup uses the old or the new entry, and either is allowed. Responses and data never depend on
       the predictor, only SECOND_PROBES and latency do. On an otherwise idle block, a lookup accepted 64
       cycles or more after the final response of a request that sent an update (every INSTALL and
       WRITEBACK, and a LOOKUP whose second probe hit) predicts the index that request used for that
       line's page, unless another update has since written the same entry.
   * - configuration during MBIST
     - Port 0 accepts CFG_WR and CFG_RD and port 1 accepts nothing. Reads return the current values.
       INSTANCE can be written. SWEEP and BIST_START answer ERROR.
   * - BIST_START during traffic
     - The ports close as in Block states. Every request accepted before they close completes normally
       before any collar starts, and the DONE of the BIST_START follows the drain. The cache in the DRAM
       is not changed, so lookups after MBIST return the same lines as before it.
   * - SWEEP during traffic
     - Requests accepted after the DONE of the SWEEP, until STATUS bit 2 is set, get closed-state
       answers. A request accepted before that DONE gets either its normal outcome or a closed-state
       answer. One that has not been sent to a slice when the ports close gets its closed-state answer
       without waiting for the sweep, as soon as every request of its port that was sent to a slice
       has had its final response. Where the writes of a request sent to a slice land against the
       sweep is free. The requester must sweep an idle block.
   * - requests before the sweep completes
     - Closed-state answers as in Block states, on both ports, with nothing written to the DRAM. A
       WRITEBACK's line comes back as its VICTIM, so no dirty data is lost.
   * - reset in mid-traffic
     - Requests and responses in progress are lost, and the DRAM controllers drop their commands. After
       the clear the block is closed until a sweep completes. Sets that the sweep does not cover keep
       whatever the DRAM holds.
   * - request waiting at a port across a reset
     - It is not accepted during reset and the clear. It is accepted when the ports open and gets a
       closed-state answer, so it never blocks the CFG_WR that starts the sweep.
   * - stray read beat
     - Dropped and counted in ERRORS, as in DRAM controller ports.

Requester obligations
---------------------

The processor, as the requester on the fabric ports, must meet these rules. The block cannot check them.

* Send each line only to its own instance. The block never checks ``A[7:3]``.
* Send a request of a line that must see the outcome of a request of that line on the other port only
  after the final response of that request. In particular, never let two WRITEBACKs of one line on
  different ports overlap.
* Drop an INSTALL of a line when a WRITEBACK of that line was sent after the LOOKUP that missed.
* Write every VICTIM line to DDR5, and order a later DDR5 read of a line behind the DDR5 write of its
  VICTIM.
* Keep accepting responses. A VICTIM that is not accepted holds its sets, and an MBIST drain waits for
  every response.
* Write INSTANCE before the sweep and leave it unchanged while lines are cached.
* Start a sweep only when every request has received its final response.
* After a reset, take every request without a final response as lost.

Slice ports
-----------

Every input and output of ``msc_slice`` is registered at the pin inside the slice, except
``dram_cmd_ready``, ``dram_wr_ready`` and ``xrsp_ready``. Each of these drives the hold enable of its
channel's output register directly, as given in the Phoebe-MSC design plan, section Budgets between the
levels. The top connects ``dramN_*`` straight to the ``dram_*`` ports of ``u_sliceN``, through port
buffers only.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - port
     - dir
     - width
     - contents
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, synchronized and registered in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     -
   * - ``slice_id``
     - in
     - 2
     - tied to N at ``u_sliceN``
   * - ``cfg_instance``
     - in
     - 5
     - the INSTANCE register
   * - ``sweep_start``
     - in
     - 1
     - one-cycle pulse
   * - ``sweep_count``
     - in
     - 24
     - N
   * - ``sweep_done``
     - out
     - 1
     - 0 from reset, and from ``sweep_start``, until the last sweep write is done (its command accepted
       and its last beat taken)
   * - ``slice_idle``
     - out
     - 1
     - no request in the queue, no DRAM command, read or write outstanding, no response pending
   * - ``stray_beat``
     - out
     - 1
     - one-cycle pulse for each dropped read beat
   * - ``xreq_valid``, ``xreq_ready``
     - in, out
     - 1 each
     - a request that is always taken, and permission for one in the next cycle
   * - ``xreq_opcode``
     - in
     - 3
     - LOOKUP, INSTALL or WRITEBACK
   * - ``xreq_id``
     - in
     - 8
     -
   * - ``xreq_addr``
     - in
     - 40
     - A
   * - ``xreq_data``
     - in
     - 512
     -
   * - ``xreq_port``
     - in
     - 1
     - fabric port of the request
   * - ``xreq_pred``
     - in
     - 1
     - predicted index of a LOOKUP (0 TSI, 1 BAI)
   * - ``xreq_hash``
     - in
     - 17
     - page hash, returned with updates
   * - ``xrsp_valid``, ``xrsp_ready``
     - out, in
     - 1 each
     -
   * - ``xrsp_opcode``
     - out
     - 3
     - HIT, MISS, VICTIM or DONE
   * - ``xrsp_id``
     - out
     - 8
     -
   * - ``xrsp_addr``
     - out
     - 40
     - full A, rebuilt by the slice for a VICTIM
   * - ``xrsp_data``
     - out
     - 512
     -
   * - ``xrsp_port``
     - out
     - 1
     -
   * - ``xrsp_vack``
     - in
     - 2
     - bit p is a one-cycle pulse for each VICTIM of this slice accepted on fabric port p
   * - ``pupd_valid``
     - out
     - 1
     - predictor update, no ready, dropped when the top's queue is full
   * - ``pupd_hash``
     - out
     - 17
     -
   * - ``pupd_index``
     - out
     - 1
     - 0 TSI, 1 BAI
   * - ``bist_run``
     - in
     - 18
     - level per macro. While high the collar owns the macro, and 0 returns it to function.
   * - ``bist_elem_valid``
     - in
     - 1
     - one-cycle pulse that starts March element ``bist_elem``
   * - ``bist_elem``
     - in
     - 3
     - element 0 to 5 of the Phoebe-MSC design plan, section MBIST
   * - ``bist_done``
     - out
     - 18
     - set when element 5 has ended on that macro, cleared when ``bist_run`` rises
   * - ``bist_fail``
     - out
     - 18
     - set by a compare failure and held, cleared when ``bist_run`` rises
   * - ``dram_cmd_valid``, ``dram_cmd_ready``, ``dram_cmd_write``, ``dram_cmd_set``
     - out, in, out, out
     - 1, 1, 1, 23
     - as ``dramN_cmd_*``
   * - ``dram_rd_valid``, ``dram_rd_data``
     - in
     - 1, 288
     - as ``dramN_rd_*``
   * - ``dram_wr_valid``, ``dram_wr_ready``, ``dram_wr_data``
     - out, in, out
     - 1, 1, 288
     - as ``dramN_wr_*``

Bit k of ``bist_run``, ``bist_done`` and ``bist_fail`` is the slice's buffer macro k, numbered as in the
macro index above. A slice sends the DONE of an install or writeback after every VICTIM of that request
and before any response of a later request of the same line. Its other responses on ``xrsp`` can come
in any order, and a DONE can pass a HIT, MISS or VICTIM of another line that was answered before it.
The VICTIMs of one slice to one port reach that port in the order the slice sent them,
so the slice can match each ``xrsp_vack`` pulse to its oldest unacknowledged VICTIM on that port. The top
sends no request to a slice while that slice's ``sweep_done`` is low or any of its ``bist_run`` bits is
high.

The request channel does not follow the transfer rule of the fabric ports. The top drives ``xreq_valid``
in a cycle only if ``xreq_ready`` was high in the cycle before, and the slice takes every request for which
``xreq_valid`` is high, whatever ``xreq_ready`` shows in that cycle. The top registers ``xreq_ready`` next
to its hub, so that a slice's ready never reaches the ingress queues in the cycle it changes. The slice
keeps ``xreq_ready`` high only while its queue has room for three requests beyond those it has counted:
the one on its pins and the two that the top can send before it sees ``xreq_ready`` fall. The top sends
nothing to a slice in the cycle after an INSTALL or WRITEBACK to it. At W = 32 the slice's input register
holds the line for those two cycles while the compressor reads it, and at every W the write channel
keeps its rate of a burst every two cycles only at this request rate.
