Phoebe-MSC design plan
======================

Phoebe-MSC is the memory-side DRAM cache controller of the server processor. It drives four HBM3
pseudo-channels that act as a compressed, direct-mapped cache in front of DDR5. The processor carries
32 instances. The block is built in ASAP7 at 1.41 GHz (period 709 ps) as two levels: the top,
``phoebe_msc``, and four identical hardened partitions, ``msc_slice``, instantiated as ``u_slice0`` to
``u_slice3``. Slice n drives pseudo-channel n.

This plan is the specification of the block. The ports, requests, registers and the outcome of
colliding requests are given in the Phoebe-MSC interface specification. The system's side is given in
the Phoebe-MSC integration notes.

Cache organization
------------------

Every slot of the cache is one 72-byte burst that holds its own tag. The organization follows the
reference slides, DICE: Compressing DRAM Caches for Bandwidth and Capacity. Each line has two candidate
sets, the traditional set index (TSI) and the bandwidth-aware index (BAI), as in section Flexible
Mapping. On install the line is compressed. A line that fits half a burst goes to its BAI set, where it
shares the slot with the other line of its pair, and any other line is stored raw at its TSI set, as in
section Compressibility-based Insertion. One line of each pair has the same set under both indexes. A
lookup probes the set that a page-based last-time predictor names, as in section Page-based Cache Index
Predictor, and probes the other set only when the line was not found there and the sets differ.

Addressing
----------

A request carries a 40-bit line address A, which is bits 45:6 of the byte address. The processor selects
one of its 32 instances from A, and the slice and the local line number L follow from the remaining bits.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - quantity
     - definition
     - note
   * - instance
     - ``A[7:3] ^ A[19:15]``
     - chosen by the processor, held by the block in register INSTANCE, never checked
   * - slice
     - ``A[2:1] ^ A[14:13]``
     - both lines of a pair meet in one slice
   * - local line number L
     - ``{A[39:8], A[0]}``
     - 33 bits, the instance and slice bits removed
   * - TSI set
     - ``L[22:0]``
     - 23 bits
   * - BAI set
     - ``{L[22:1], L[23]}``
     - 23 bits
   * - tag
     - ``L[32:23]``
     - 10 bits, kept in full in both slot formats
   * - half
     - ``L[0]``
     - position in a pair slot
   * - page P
     - ``A[39:6]``
     - 4 KB page number, 34 bits, for the predictor

Written in terms of A, the TSI set is ``{A[29:8], A[0]}``, the BAI set is ``{A[29:8], A[30]}`` and the
tag is ``A[39:30]``. Note also that ``L[7:6] = A[14:13]`` and ``L[12:8] = A[19:15]``.

The two lines of a pair differ only in ``A[0]``. They have the same slice and the same BAI set, in which
they take halves 0 and 1. The line with ``A[0] = A[30]`` (``L[0] = L[23]``) has the same set under both
indexes, so it needs one probe whatever the prediction. The other line's TSI set differs from the pair's
BAI set in bit 0.

A pseudo-channel holds 2^23 slots, 512 MiB of line data. No set bit depends on ``A[7:1]``, so every set
of every channel is reachable from the addresses of one instance.

A slice rebuilds the full address of a line that it returns as a victim. The L of a line held raw at set
S is ``{tag, S}``, and the L of a line held in half h of a pair slot at set S is ``{tag, S[22:1], h}``.
From L, ``A[39:8] = L[32:1]``, ``A[0] = L[0]``, ``A[7:3] = INSTANCE ^ A[19:15]`` and
``A[2:1] = slice ^ A[14:13]``.

Slot format
-----------

A slot is a 576-bit burst. Beat 0 carries burst bits 287:0 and beat 1 bits 575:288. An all-zero burst
is an invalid slot. Bits 1:0 hold the format.

=========  ====================================
bits 1:0   format
=========  ====================================
00         invalid
01         raw, one line
10         pair, two halves
11         reserved, read as invalid and never written
=========  ====================================

A raw slot holds one line with a 64-bit header.

===============  =======================================================
burst bits       contents
===============  =======================================================
1:0              01
2                dirty
12:3             tag
63:13            zero
575:64           line, byte i at bits 64+8i+7 : 64+8i
===============  =======================================================

A pair slot holds two halves. Half h (h = ``L[0]``) occupies burst bits 288h+287 : 288h, which is exactly
beat h. Each half has a 32-bit header and 32 bytes of payload.

===============  =======================================================
half bits        contents
===============  =======================================================
1:0              10, written in both halves, also in an invalid half
2                valid
3                dirty
13:4             tag
17:14            encoding
31:18            zero
287:32           payload, byte j at bits 32+8j+7 : 32+8j
===============  =======================================================

An invalid half holds 10 in bits 1:0 and zero elsewhere.

A line X is found in the slot read from set S when the slot is raw, S is the TSI set of X and the tag
matches, or when the slot is a pair, S is the BAI set of X, half ``L[0]`` is valid and its tag matches.

Compression
-----------

A line is 64 bytes. Elements are little-endian, and element e of size k bytes is bytes ke to ke+k-1. The
encodings and their payloads are listed below. Payload bytes that an encoding does not use are zero.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 62

   * - enc
     - name
     - size (bytes)
     - payload
   * - 0
     - ZERO
     - 0
     - none, every byte of the line is zero
   * - 1
     - REP8
     - 8
     - bytes 0 to 7 hold the 8-byte value that every element equals
   * - 2
     - B8D1
     - 17
     - bytes 0 to 7 base, byte 8 mask (bit i for element i), bytes 9 to 16 delta i
   * - 3
     - B4D1
     - 22
     - bytes 0 to 3 base, bytes 4 and 5 mask (bit i for element i, little-endian), bytes 6 to 21
       delta i
   * - 4
     - B8D2
     - 25
     - bytes 0 to 7 base, byte 8 mask, bytes 9 to 24 delta i (2 bytes each)
   * - 8
     - FPC
     - ceil(bits / 8)
     - frequent-pattern words, described below
   * - 15
     - RAW
     - 64
     - not compressed, stored in a raw slot

Base-delta-immediate (B8D1, B4D1, B8D2) has element size k and delta size d. Every element e_i must be
representable either as a sign-extended d-byte immediate from zero (mask bit 0, delta = the low d bytes
of e_i) or as the base plus a sign-extended d-byte delta (mask bit 1, delta = the low d bytes of
e_i - base, modulo 2^(8k)). The base is the first element, lowest i, that is not representable from
zero. If every element is representable from zero, the base is 0 and every mask bit is 0. An element
that is representable both ways takes mask bit 0.

Frequent-pattern compression (FPC) works on the sixteen 32-bit words w_0 to w_15. Each word gets a
3-bit prefix, and word i's prefix is placed at payload bits 3i+2 : 3i. The data fields of words 0 to 15
follow back to back from payload bit 48 upwards, each least significant bit first. A word takes the
first prefix in the table that matches it.

======  ======================================================================  =========
prefix  pattern                                                                 data bits
======  ======================================================================  =========
0       word is zero                                                            0
1       4-bit value, sign-extended                                              4
2       8-bit value, sign-extended                                              8
3       16-bit value, sign-extended                                             16
4       low halfword zero, data is the high halfword                            16
5       each halfword a sign-extended byte, data bits 7:0 the low byte of the   16
        low half, bits 15:8 the low byte of the high half
6       four equal bytes, data is the byte                                      8
7       uncompressed                                                            32
======  ======================================================================  =========

The FPC size in bytes is ceil((48 + the sum of the data bits) / 8).

The best encoding is the smallest of all the encodings above that apply to the line (ZERO, REP8, B8D1,
B4D1, B8D2 and FPC). On a tie the lower encoding number wins. An all-zero line therefore takes ZERO, and a
line of one repeated 8-byte value takes REP8. A line whose best size is 32 bytes or less is compressed and
placed in a pair slot at its BAI set. Any other line is placed raw at its TSI set.

Operations and ordering
-----------------------

The fabric sends three kinds of line request (the opcodes are in the Phoebe-MSC interface
specification, Requests and responses).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - request
     - what the slice does
   * - LOOKUP
     - Probes the predicted set. If the line is not found there and the other set differs, probes the
       other set. Answers HIT with the line or MISS. A hit on the second probe sends a predictor update
       with the index where the line was found.
   * - INSTALL
     - A clean fill after a miss. Reads both candidate slots, or one when they coincide. If the line is
       valid in either slot, writes nothing and answers DONE. Otherwise places the line as the install
       rule chooses, sends every dirty line that it displaces as a VICTIM, drops displaced clean lines,
       sends a predictor update with the index used and answers DONE.
   * - WRITEBACK
     - A dirty line from the processor. Works as INSTALL with the dirty bit set, except that a present
       copy is replaced. The new copy goes to the index that the install rule chooses, and an older copy
       in the other slot is invalidated. The copy of the line itself is never a victim.

A compressed line placed in a pair slot keeps a valid other half, whatever its tag. A raw line placed in
a slot displaces every line there. Invalidating a half leaves the other half as it was, and a pair slot
with no valid half, or a raw slot, is written all zero. An install or writeback therefore displaces at
most two lines, both from the slot that it writes. A compressed dirty victim is decompressed before it
is sent, so a VICTIM always carries the full line.

Ordering and set conflicts are decided in one place, the channel request queue of the slice. Every
request is compared with every older request still in the queue, waiting or active. It waits for any
older request that shares a candidate set with it, unless both are lookups. A lookup holds both of its
candidate sets from its first probe until it answers. An install or writeback holds both of its sets
until each of its writes has had its command accepted and its beats taken on the DRAM channels and
every VICTIM it produced has been accepted on the fabric port. A read of a set is therefore never
issued before an older write to that set has been accepted, although the command unit lets reads pass
writes that still wait for their beats. The top returns a one-cycle acknowledge to the slice for every VICTIM that
the fabric accepts.

The responses that carry a line (HIT, MISS and VICTIM) leave the request queue's operation stages
through the decompressor into the slice's response unit. A DONE carries no line, so it goes from the
request queue straight to the response unit, in a cycle in which the decompressor delivers no line.
The response unit keeps one queue in arrival order in front of the output register. The VICTIMs of a
request come before its DONE, and the DONE is sent only after every one of them has been acknowledged.
A DONE can therefore pass a line response only of another line, because a later request of the same
line waits in the queue until the DONE has left it.

Requests of one port reach a slice in their port order, so requests of one line from one port take
effect in that order, and a second probe can never be overtaken by a write of the same line. A lookup
of a line that an earlier request displaced is answered only after that VICTIM has been accepted by the
fabric. Responses carry the request id, and the order between requests of different lines is free.

Predictor
---------

The predictor is a last-time table of 131,072 one-bit entries (0 TSI, 1 BAI), held in four single-port
256x128 SRAMs with no write mask. The 17-bit page hash ``h = P[16:0] ^ P[33:17]`` is computed at the port
ingress.

=========  ===========  =====================
field      hash bits    use
=========  ===========  =====================
bank       ``h[1:0]``   one of four macros
word       ``h[16:9]``  macro address
bit        ``h[8:2]``   bit of the 128-bit word
=========  ===========  =====================

Each bank keeps, for each port, the last 128-bit word that it read and serves a lookup to that word
without a read. Two lookups to the same word share one read. A lookup that needs a read waits a cycle
only when the other port needs a different word of the same bank in that cycle, or when the bank's
read-modify-write has claimed the cycle. Lookups that stay within pages therefore run at two a cycle
whatever their banks.

The bank arbitration, the held-word check and the macro access registers are at the centre of the
strip, next to the ingress units. Everything else of a bank sits beside its macro: the update slots and
queue, the read-modify-write state, the held words and the registers of the memory test. The bank sees
the arbiter's claim and access registers only through registers, so none of its own loops crosses the
strip. For a lookup the bank selects the bit of the word read, or of the held word, through a decoded
select that is zero unless the bank serves that port, and the ingress registers the OR of the four
banks. That hop across the strip is the lookup's longest cycle.

A slice sends an update at every install or writeback, with the index that the install rule chooses
(1 when the line compresses), also for an install that finds its line present and writes nothing. It
also sends one at every hit found by the second probe, with the index where the line was found. A
slice sends at most one update a cycle and drops one of two that arise together. Updates are
registered once at each end of the strip and wait at their bank in a slot per slice, where a newer
update from the same slice replaces one still waiting, and then in a queue of four. The bank asks the
arbiter for a macro cycle and is given the cycle after one with no lookup read. It reads the word,
compares the bit in the cycle the word arrives, decides a cycle later and writes the word back only
when the bit changes. The write refreshes a held copy of the word, and a word read for a lookup just
before the write is replaced by the written one as it is loaded. A prediction is only a hint, so a
stale or lost update costs a probe and never data. After reset the top clears all four macros to zero
in 256 cycles before any port accepts a request, because an unknown power-up bit must not reach a DRAM
address.

The valid bits of the held words are cleared at reset, at the end of the predictor clear and when a
bank's collar starts. MBIST leaves the macro all zero, and a held copy that survived it would make the two
ports predict differently.

Reset and sweep
---------------

A reset discards the cache. All-zero header bits mean invalid. After reset and the predictor clear the
block is closed. The ports accept every request, but no request reaches the DRAM, and lookups miss. The
block stays closed until a configured invalidation sweep has written an invalid burst to sets 0 to N-1 of
every channel. A write to the SWEEP register starts the sweep and closes the block again. In service the
sweep covers the whole channel (N = 2^23). The sweep removes power-up contents and the stale copies that
a reset in the middle of a move can leave.

``rst_n`` also resets the DRAM controllers, because they share the clock and form one domain with the
block. No DRAM transfer therefore survives a reset. A read beat that arrives with no read outstanding is
dropped and counted in register ERRORS.

MBIST
-----

The BIST sequencer at the top runs March C- on all 76 macros concurrently. It broadcasts the March
elements over the ``bist_*`` bus to every collar, and each collar steps through its own macro's depth,
one operation a cycle.

=======  ==================  ===============================
element  operations          order
=======  ==================  ===============================
0        write 0             up
1        read 0, write 1     up
2        read 1, write 0     up
3        read 0, write 1     down
4        read 1, write 0     down
5        read 0              up
=======  ==================  ===============================

The sequencer sends element e+1 a fixed 544 cycles (2 x 256 + 32) after element e, which is longer than
the longest element of a 256-deep macro. Per-macro start bits and per-macro done and fail bits are
configuration registers on port 0.

A start first closes both ports to everything but configuration packets. It then waits until the top
pipeline, the crossbar, the predictor update queues and every slice are empty, and only then starts the
collars. The drain is bounded by the DRAM round trip and the draining of responses. A start while any
collar runs, a drain is in progress or a sweep runs is refused, because it would join a March element
in its middle or test a buffer that is in use. March C- ends with every word zero, which leaves a
valid predictor (every entry TSI). The ports reopen when every started collar is done. The cache itself
lives in the DRAM and is not touched.

Scan
----

Every flop is on a scan chain except the two flops of the reset synchronizer. Each slice has 32 balanced
chains and the top has 16, all brought to the top's ports.

================  ====================================
chains            bits of ``scan_in`` and ``scan_out``
================  ====================================
32 of slice n     32n to 32n+31
16 of the top     128 to 143
================  ====================================

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is distributed by a buffer
tree. Every clock gate takes ``scan_en | test_mode`` on its test pin. While ``test_mode`` is 1 the reset
synchronizer's output follows ``rst_n``, so that the tester controls reset.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - units
   * - top
     - two port ingress units, two egress units with a skid register each, the predictor, the
       port-to-slice crossbar (requests with 512-bit data to four slices, responses with 512-bit data to
       two ports, round-robin per output, split into a west and an east half), the configuration
       registers, the reset synchronizer and the BIST sequencer
   * - slice
     - the channel request queue, the DRAM command, read and write interfaces, the return buffer, the
       write buffer, the compressor, the decompressor and the burst packer with tag check

Their cell counts are given in Main sizes and margins.

The compressor and decompressor process W bytes a cycle, so a slice compresses or decompresses a line
every 64/W cycles. W is a package parameter and is set to 32. At the first synthesis a slice took
89,275 cells at W = 64 and 78,270 at W = 32 (runs synth_w64, commit 0f79355, and synth_w32, commit
b30346c). Both are above the estimate of 62,000, and W = 32 is the nearer. At W = 32 a line is
compressed or decompressed every two cycles, which is the channel's burst rate, so compressed hits keep
the full rate. The cost is one edge more on a hit, because the decompressor takes the line in two halves,
and a gap on the request channel. The compressor reads an installed line from the slice input register
over two cycles, so the top leaves the cycle after an INSTALL or WRITEBACK to a slice empty, as given in
the Phoebe-MSC interface specification, Slice ports. W = 16 would halve the rate of compressed hits and
is not used.

The channel request queue has 32 entries. Entry e owns return buffer entries 2e and 2e+1 and write
buffer entries 2e and 2e+1, one for each probe or slot of its request. A read therefore has its return
buffer entry before its command is issued, which it must, because the DRAM controller has no ready on
read data. The return buffer is written per beat with the macros' write mask.

An install or writeback passes through the queue's operation stages, which read the return buffer one
operation a cycle: the tag check of each slot it read and a pack for each slot it writes. The
compressor writes the line into write buffer entry 2e. A pack reads that entry and the slot from the
return buffer in the same cycle, and the burst packer writes the new burst to write buffer entry 2e or
2e+1 four cycles later. Packs of different entries overlap, up to one taken each cycle, because two
requests that are active together never share a set. The stages take the bursts of lookups first, then
VICTIMs, then packs, and the slot reads of installs and writebacks last. The victim queue holds eight
VICTIMs, and a pack is taken only while the queue has two places for it and two for every pack still in
the stages.

The compressor's write of a line into the write buffer comes four cycles after the line's first chunk in
the slice input register, which is the cycle in which a pack taken together with that chunk would write
its burst. No pack is taken in that cycle of the input register, so a pack never loses its write. Below
W = 64 that is the cycle in which the register holds a line for its second chunk. At W = 64 the whole
line arrives in one cycle and the compressor is a cycle shorter, so the slice holds its write for a cycle
in a register of its own and no pack is taken while the input register holds an INSTALL or WRITEBACK.

An entry whose writes are done and whose VICTIMs are acknowledged is picked for its DONE by an arbiter of
its own, outside the operation stages. The DONE waits in a register and goes to the response unit in the
first cycle in which the decompressor delivers no line, no probe result is in the last operation stage
(which can also free an entry and send a predictor update) and the response path has room for it and for
one more response. It frees the entry and sends the entry's predictor update in that cycle.

Writes enter the write interface in the order the request queue issues them, which is also the order
of their commands and of their bursts on the write channel. The write interface starts to fetch a
burst as soon as its write is issued, and its command is offered to the command unit only once the
burst has reached the beat register, so beat 0 is on the write channel at least a cycle before the
command. The command unit loads such a write ahead of a waiting read. A write is done when its command
has been accepted and its last beat taken, in either order. The write interface holds eight writes, and
the request queue issues a write only while the interface, counted a cycle late, has room for it and
for one issued in the cycle between.

The write buffer has one read port, which packs and the DRAM write interface share. Each install or
writeback reads it twice, once for its pack and once for its write burst. The write
interface reads each burst into the read register three edges before the burst is needed. From there
it passes to a second burst register whenever that is free, and leaves as two beats. A read may start
while at most one burst is in flight or held in the two registers, or two if one of them leaves in
that cycle should its last beat be taken. The decision does not wait for ``dram_wr_ready``, which
arrives too late for the pack pick. When the ready stays low, a read can therefore land on a burst that
has nowhere to go. That burst and the reads behind it are dropped and read again, because the write
buffer keeps every burst until its write is done. Write bursts whose data is ready leave at one every
two cycles, the channel's rate.

Every register that feeds a macro does so through one collar mux level only, and macro read data is
registered at once. Latencies are counted in clock edges. Edge 1 is the edge that takes the transfer, and
the count ends at the edge after which the result is present.

A lookup is counted from the fabric accept to the slice input register. Its limit is 6 edges, and it is
planned at 6, because the predictor macros stand at the two ends of the top's strip (see Floorplan) and
the bit read must cross the strip to the ingress in a cycle of its own.

=====  ========================================================================
edge   lookup, fabric port to slice input
=====  ========================================================================
1      port ingress register, page hash computed at the pins
2      bank arbitration and held-word check, macro access register
3      collar mux, SRAM captures the address
4      128-bit word registered at once
5      bit selected beside the macro, prediction registered in the ingress
6      request and prediction cross the crossbar, slice input register
=====  ========================================================================

From the slice input register a lookup on an idle queue needs two more edges (queue entry and command
register) to reach the DRAM command pins. This figure is the package constant ``SLICE_CMD_EDGES = 2``,
and the slice must meet it exactly. The testbench cannot see the slice input register, so on an idle
block it takes the fabric accept at edge a and the edge c after which ``dramN_cmd_valid`` is high, and
reports c - a + 1 - ``SLICE_CMD_EDGES`` as ``lookup_latency_cycles``.

A hit is counted from the edge that registers a burst's last beat at the slice pins (the edge after the
beat is on ``dramN_rd``) to the edge after which ``fabN_rsp_valid`` is high with that HIT. Its limit is
10 + 64/W edges, 12 at W = 32, and it is planned at 11. The testbench takes the first of these edges as
b and the last as r, and reports r - b + 1 as ``hit_latency_cycles``.

=====  ========================================================================
edge   hit at W = 32, last beat at the slice to the fabric port
=====  ========================================================================
1      last beat registered at the slice pins
2      return buffer write, read address registered
3      collar mux, return buffer macros capture the read address
4      576 bits registered at once
5      tag check and payload select
6      decompress 1 of the low 32 bytes
7      decompress 2 of the low 32 bytes, decompress 1 of the high 32 bytes
8      decompress 2 of the high 32 bytes, line registered
9      slice output register at the pins
10     hub register
11     port output register, ``fabN_rsp_valid`` high
=====  ========================================================================

At W = 64 the decompressor takes the whole line at edges 6 and 7 and the hit takes 10 edges.

A response that the fabric does not take waits in the egress skid register. The egress takes a new
response whenever its skid register is empty, so ``fabN_rsp_ready`` drives only the output register and
the skid, and an unstalled response still leaves two edges after the slice output register.

With requests spread over the slices and correct predictions, each slice serves one lookup every two
cycles, because its channel interface carries one burst every two cycles. The four slices then sustain
two lookups a cycle, and each port's response channel carries one line a cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 26 10 16 20

   * - memory
     - macro
     - count
     - where
     - power (estimate)
   * - predictor, 4 banks of 256 x 128 bits
     - ``fakeram_256x128``, single port, 16.72 x 84 um
     - 4
     - top strip
     - 4.0 mW each
   * - return buffer, 64 x 576 bits
     - ``fakeregfile_64x64``, two-port, 8.36 x 28 um
     - 9 a slice
     - slice
     - 2.0 mW each
   * - write buffer, 64 x 576 bits
     - ``fakeregfile_64x64``
     - 9 a slice
     - slice
     - 2.0 mW each

Buffer macro k of a slice holds burst bits 64k+63 : 64k. Beat 0 fills macros 0 to 3 and the low half of
macro 4, and beat 1 the high half of macro 4 and macros 5 to 8, which is why the return buffer needs the
write mask. The banks that beat 0 writes take their mask from a register of the caller that holds the
inverse of the beat select, not from an inverter on the select, so that every macro input passes one
collar mux level only.

Every macro sits behind a wrapper that holds its collar. The collar is one 2:1 mux level on address,
data, enables and mask, and a 64- or 128-bit compare on the registered read data. The functional inputs
come straight from registers of the caller, with no logic between those registers and the collar mux.
The kit's models of these macros are wrong or absent, so the project has its own behavioural models.
Both macros have a typical timing view only, so sign-off derates them by 10%, and every figure that rests
on them is an estimate.

Clocks and reset
----------------

There is one clock, ``clk``, which the DRAM controllers share, so the block has no asynchronous domain.
The three modes share one netlist.

======  ======  ===================================================================
mode    period  how it differs
======  ======  ===================================================================
func    709 ps  functional
mbist   709 ps  case analysis on the collar select registers (BIST owns the macros)
shift   10 ns   ``scan_en`` and ``test_mode`` held at 1
======  ======  ===================================================================

``rst_n`` is asserted asynchronously and is active low. A two-stage synchronizer in the top, whose two
flops are the only ones with an asynchronous reset and are kept off the chains, releases it two edges
after ``rst_n`` rises. Every other flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Each slice receives the synchronized reset through a registered port. While reset
or the predictor clear is active, every ready output of the block is low.

The synchronizer's output falls with ``rst_n``, and it gates each fabric ready at the port, so that the
ready is low at the first edge of a reset. No other register takes it through logic. The ingress takes
a request on its ready before that gate, and a request taken at the edge where ``rst_n`` has just
fallen is cleared by the registered reset at the next edge. The raw reset therefore reaches only the
synchronizer and the two reset registers that take its output directly.

A slice enters and leaves reset one or two edges after the top, so it can still present a response while
the top is in reset. While its own reset is active the top therefore holds ``xrsp_ready`` low and ignores
``pupd_valid`` and ``stray_beat``, and a slice holds ``xreq_ready`` low while it is in reset.

Clock gates are instantiated through the wrapper ``msc_clock_gate``, and the reset synchronizer is
``msc_reset_sync``.

Floorplan
---------

The die is about 3:1 and wide. The four slices sit in a row along the south edge, in slice order west to
east, with plain channels of 10 um or less between them. The top's strip runs along the north edge above
them.

The strip's height is set by the crossbar. A slice owns M1 to M6 over its area and the top has only M7,
which is vertical, above the slices, so the crossbar's horizontal buses can only use the strip. The hub
is split into a west half and an east half, and at the centre line each port's request bus and each
port's merged response bus must cross (see Main sizes and margins).

The four predictor macros stand upright (R0, MY, MX or R180, never R90, which the FinFET process does not
allow), two at each end of the strip. Each macro's pin edge faces the die centre, with a gap beside it
for the collar and the bank logic. The macros block M1 to M4 only, so the top's wires pass over them on
M5 to M7.

The fabric ports' pins are on the north edge, port 0 in the west half next to the centre line and port 1
mirrored in the east half. The DRAM controller pins are on the south edge, each slice's group straight
below that slice's own DRAM pins on its south edge. Clock, reset and scan pins are on the west edge.

Inside a slice the data flows north to south. The crossbar pins, the request queue and the compressor
are at the north. The 18 buffer macros stand upright in two rows of nine near the south edge, the return
buffer above the write buffer, each with its collar cells in a gap at its pin edge. The rows stand 8.1
um apart. Only M4 to M6 pass over a macro, and the return buffer's read data, the write buffer's read
data and the DRAM read beats all run along the rows, so the channel between them carries part of that
traffic on every layer. With the rows 2.16 um apart the detailed route did not converge over the middle
macros (run record Slice timing closure). The DRAM interface registers are between the rows and the
south pins. The 576-bit read path runs from the return buffer row straight north into the decompressor.
The slice's clock pin is at the middle of its north edge.

The clock reaches the slices through a buffered tree of BUFx24 cells on 0.16 um wires on M6 and M7
along the strip's south edge. Its trunk runs from the west pin to the midpoint of the four taps and
splits there, and each half splits again at the midpoint of its pair, so that every slice's pin is
reached over the same wire and the same seven cells and the pins meet at both corners. The top's
registers, clock gates and predictor macros have a tree of their own from a root at the west pin. The
slices' registers then come 26 to 31 ps after the top's, with two delay cells at the top's root (run record Top clock
structure and routed timing, Slices clocked together).

=====================  ===================  ==============================
level                  signal layers        supply
=====================  ===================  ==============================
slice                  M1 to M6             pins on M6
top                    M1 to M7             grid on M8 and M9
=====================  ===================  ==============================

Cells are LVT and SLVT, with SLVT held under 35% of the cells of each level.

Power grid and IR drop
----------------------

The top's grid is on M8 and M9, with vias through M7 down to the slices' M6 straps. Feed points are
placed on M9 at a 50 um pitch, which is an assumption about the processor's grid that integration must
confirm. The static drop limit is 3% per rail, shared out as 1% inside a slice and 2% in the top, because
the drops of the two levels add. Each ``fakeregfile_64x64`` is counted at 2.0 mW and each
``fakeram_256x128`` at 4.0 mW, so the macros draw 36 mW in each slice and 16 mW in the top, 160 mW in
all. Both figures are estimates, and the cells' power comes from the activity of the sustained workload
run.

A slice has cell rails on M1 and M2, M5 straps and M6 straps. The M6 straps (0.288 um, each rail's
5.4 um apart) are its supply pins. Each rail's M5 straps are 0.216 um wide and 3.6 um apart. A row
that a macro's halo cuts short is fed along its thin rails, so each such row end gets an M5 pair
of its own 0.1 to 0.3 um inside the row unless a regular pair already lies over its first 1.2 um.
Each buffer macro has three M5 pairs of its own, 2.5 um apart with one across its middle, which join
its M4 supply bars to the M6 straps. The drop analysis draws a macro's current from the middle of
each bar.

The top repeats the slice's rails and M5 and M6 straps in the strip, with seven M5 pairs over each
predictor macro. Its M7 straps (0.544 um) stand 10.8 um apart in the strip. Over each slice they
are spaced 11.29 um so that pairs stand on the slice's west edge, its middle and its east edge, and
they join the slice's M6 pins wherever they cross them. M8 straps (1.6 um) run every 6.25 um for
each rail and M9 straps (1.8 um, the widest that M9 allows) every 12.5 um, across the whole die. Each rail is fed from 75 bumps,
15 columns 50 um apart in rows 50 um apart, every bump on an M9 strap of its rail. A bump is taken
as a 16 um pad that feeds its strap at three points 5.6 um apart. The VDD bumps stand at x = 32.63 um
and y = 18.58 um plus multiples of 50 um, and the VSS bumps at x = 26.38 um and y = 43.58 um plus
multiples of 50 um.

The macros' Liberty views already carry power of their own (7.7 mW for each buffer macro and 3.9 mW
for each predictor macro, mostly on the clock pins), and sign-off adds the estimates above to it. On
the sustained workload at the typical corner a slice then draws 220.8 mW. The sign-off analysis takes a
slice at the top as one node tied to the middle of each of its pin shapes, so two thirds of its current
enter the top's grid at the four M7 columns beside its middle and its edges. The top is therefore also
judged by the project's own check ``make ir-spread``, which cuts the slice's pin shapes into 1.8 um
pieces so that the same analysis draws the current along the straps (run record Power grids of both
levels, A slice as the drop analysis takes it).

==========  ============  ======  ======  ==================================================
level       limit         VDD     VSS     worst place
==========  ============  ======  ======  ==================================================
slice       1%            0.34%   0.46%   buffer macros (sign-off, commit b19040e)
top         2%            4.05%   3.13%   middle of u_slice0, as sign-off draws the slices
                                          (run so_ir, release layouts)
top         2%            1.02%   1.61%   predictor bank 0 and the port buffer band, slices'
                                          current along their pins (make ir-spread, so_ir)
==========  ============  ======  ======  ==================================================

Budgets between the levels
--------------------------

Every slice port is registered at the pin inside the slice, with one exception. On each channel that the
slice sends (``dram_cmd``, ``dram_wr`` and ``xrsp``) the ready input drives the hold enable of that
channel's output register directly, with no register between. A registered ready would arrive a cycle
late, so a command held in the output register would be taken twice while ready stays high, or valid
would drop after one cycle. The same holds at the top, where ``fabN_rsp_ready`` drives the hold enables
of the egress output and skid registers, and ``dramN_cmd_ready`` and ``dramN_wr_ready`` pass through port
buffers to the slice. Such a ready path must fit in the inside share of the table below (349 ps for the DRAM
channels, 284 ps for ``xrsp_ready``), and at the top ``fabN_rsp_ready`` has the 459 ps left after its
250 ps outside delay.

Budgets count from the mean clock arrival at
the port registers, as sign-off counts them, so the outside is taken to be clocked at the block's mean
insertion delay. That insertion delay is therefore an integration budget (see the Phoebe-MSC integration
notes, Clock).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - outside the slice (input and output delay)
     - inside the slice
   * - crossbar, predictor update, BIST, configuration, reset (``xreq_*``, ``xrsp_*``, ``pupd_*``,
       ``bist_*``, ``cfg_instance``, ``sweep_*``, ``slice_id``, ``slice_idle``, ``stray_beat``,
       ``rst_n``)
     - 60% of the period, 425 ps
     - 40%, 284 ps
   * - DRAM controller (``dram_*``)
     - 320 ps plus the top's stub of 40 ps (estimate), 360 ps
     - 349 ps
   * - test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - 40% of the period
     - 60% of the period

The stub is the top's port buffer at the slow corner (about 25 ps into the 10 fF pin load), the outside
driver's edge into it (about 10 ps) and under 10 um of M5 from the slice's south edge to the die edge. At
the top the fabric ports carry 250 ps and the DRAM controller ports 320 ps, in and out. Flat timing
across both levels, with each level's extracted parasitics and the same convention, is the check of
these budgets.

A slice whose registers come after the top's eats into both the stub's 40 ps on its outputs and the
stub's hold margin on its inputs, so the top's clock tree brings every slice's registers to the top's
mean at both corners. The slice's own constraints hold its DRAM read beats 50 ps early, which covers
slice registers clocked up to 50 ps after the top's at either corner. The top's clock report fails
when they come more than 30 ps after the top's registers. The top's stub carries the derates of the
two clock paths. The readies (``dram_cmd_ready``, ``dram_wr_ready``) keep a minimum of 0, because the write and command logic
they drive has no setup to spare for a hold pad. The slice's sign-off configuration requires the read
beats' minimum input delay to be -50 ps or less, and keeps the other DRAM inputs at 0 to 360 ps.

Layout flow
-----------

Both levels are built by the same stages, each a script of its own that starts from the database of
the stage before. The slice is built first, and the top reads the slice's LEF and Liberty views, which
are written from the slice's last stage, one corner a session.

==============  ===========================================================================
stage           what it does
==============  ===========================================================================
floorplan       outline, macros, pins, taps and power grid
scan_swap       plain flops become their scan twins
global_place    timing-driven global placement
scan_stitch     chains stitched by location
detail_place    port buffers, repair of limits and setup, legal placement
global_route    trial global route of the placed level for its congestion report, off the chain
clock_tree      clock tree on the placed level, then setup and hold repair against the tree's
                mean arrival
route           global route, setup and hold repair on the global routes, antennas, detailed
                route, rounds on the router's last violations, fill and extraction
eco             repair of what extraction shows on the routed layout, incremental reroute, the
                final DEF, netlist and SPEF
==============  ===========================================================================

Each stage has a key, a digest of its scripts, the level's settings and the key of the stage before,
and it runs again only when its key changes.

The detailed route can end with a few violations where many nets meet. At the top these lie at the
strip's centre, where the hub's response muxes sit under the clock spine and beside the supply vias of
the M5 straps. The route stage then runs up to eight rounds. In each, the nets that the router's
violations name lose their wires and are routed again around the finished wires of every other net,
and the cells at a violation on M1 to M4 are first moved at least two sites clear of their neighbours
(a placement padding on those cells alone, with every other cell locked). A level whose route ends
clean is left as it was, and extraction refuses a route that still has shorts.

The ECO stage opens the routed database and reads its extracted parasitics for the slow and the fast
corner. Each level repairs what its settings list (``eco_repairs``). The slice repairs slew,
capacitance and fanout on every net, then setup at the slow corner and hold at the fast corner, each
only where the level's margin (``eco_setup_margin``, ``eco_hold_margin``) is missed, so that a level
that meets its margins is left as it was routed. The top repairs only the nets that break a slew,
capacitance or fanout limit, and holds every other net untouched, because a repair of every net on the
extracted top buffers about 1,800 nets over the slices and costs about 80 ps of setup. A hold end that
the repair leaves and that has at least ``eco_patch_setup_slack`` of setup gets one delay cell in front
of its pin. An end timed from an input port gets one as well while its hold slack is under the level's
port margin (``eco_port_hold_margin``), or a small buffer where its setup is at least
``eco_small_patch_setup_slack`` but short of ``eco_patch_setup_slack``. The top's port margin is 25 ps
and the slice's 0, since sign-off reads the top's port ends up to 17.7 ps worse than the flow does (run
record Top hold and slew). Cells that the repairs did not touch are locked while the new
and resized cells are legalized. Every net whose pins changed or moved loses its wires and is routed
again, after an incremental global route. The stage then extracts again, gives nets still over a limit
a second repair and port ends still under the margin a second patch, and routes the edited nets once
more. It fills the rows, checks antennas and the router's violations, extracts again and writes
``final.def``, ``final.v`` and ``final.spef``, which GDS, views, equivalence, sign-off and the hand-off
read. Its counts and the slack of each corner before and after go to ``reports/eco.rpt`` in the level's
build folder.

Main sizes and margins
----------------------

Slice area. The first estimate was 0.12 um2 a cell, so 62,000 cells took 7,440 um2, and with the 18
buffer macros (18 x 8.36 x 28 = 4,213 um2) at 66% utilization a slice needed 17,660 um2, about
150 x 118 um. The floorplan now sizes the slice from its synthesized netlist. For the slice that run
place_top_rtl3 (commit 4c7ded4) placed, 11,182 um2 of cells, 1,289 um2 more for the scan flops that
replace plain ones, and the macros' 4,213 um2 give a core of 25,280 um2 at 66%. At an aspect of 1.25 the
core is 177.8 x 142.3 um, and the outline with its 1.08 um margins is 179.9 x 144.5 um. The aspect
makes four slices under the strip a die of about 3:1. The width also holds a row of nine buffer macros
with a collar channel at least 16 um wide for each pair facing each other (157 um in all).

Strip height. M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per micron, or 25.5 at
70% use. These wires cross the centre line of the strip:

===========================================  =====
group                                        wires
===========================================  =====
crossbar, four buses of about 565            2,260
scan chains                                  128
BIST run, done and fail of slices 2 and 3    108
predictor updates                            76
far-bank lookups                             34
configuration to the slices                  30
east predictor collars                       6
slice status                                 6
test, clock and reset trunks                 4
March element bus                            4
victim acknowledges                          4
prediction bits                              2
total                                        2,662
===========================================  =====

A crossbar bus is a port's request bus or its merged response bus (valid, ready, opcode, id, address and
512 data bits). At 70% use the 2,662 wires need 104 um. The strip is 110 um, which puts the track use at
the cut at 66% and also leaves room for the upright predictor macros (84 um) and the supply vias.

The first global route of the top bore this out. After timing-driven placement alone 57,270 gcell edges
overflowed (run route_top_plain, commit 0f79355), because the placer packed the hub and the ingress and
egress units near the centre line, where the pins rather than the cut exceeded the tracks. With
routability-driven placement no edge overflowed, and M4 and M6 carry about a third of their tracks
(run route_top, commit b30346c).

Die. Four slices of 179.9 um and three channels of 8.64 um take 745.6 um, and with 1.08 um margins the
die is 747.8 um wide. A 2.7 um band of DRAM port buffers under the slices, the slices' 144.5 um and the
strip's 110 um, rounded up to whole rows and with the margins, make it 259.5 um high, a ratio of 2.88:1
(run place_top_rtl3, commit 4c7ded4). The top's cells (11,153 um2 with the scan flops' growth) and the
predictor macros (4 x 1,404 = 5,618 um2) would fill 34 um of the strip at 66%, so the strip is sized by
its wiring.

Pins. At two tracks a pin on M5 (48 nm pitch) a pin takes 0.096 um of edge. The same figure holds on M4
for the west edge.

================================  ======  ============  ===========  ====
edge                              pins    length used   edge length  use
================================  ======  ============  ===========  ====
slice north                       1,332   128 um        179.9 um     71%
slice south                       605     58 um         179.9 um     32%
top north (fabric ports)          2,260   217 um        747.8 um     29%
top south (DRAM controllers)      2,420   232 um        747.8 um     31%
top west (clock, reset, scan)     292     28 um         259.5 um     11%
================================  ======  ============  ===========  ====

A slice's north pins are its crossbar ports (584 request and 568 response), the predictor update (19),
BIST (58), configuration and status (35) and clock, reset and scan (68). Its south pins are the command
(26), read (289) and write (290) channels.

March C-. The elements take 10 operations a word, 2,560 cycles for a 256-deep macro without pacing. With
the fixed pacing the last element starts 5 x 544 = 2,720 cycles after the first and ends 256 cycles
later, so a run takes about 2,980 cycles plus the drain, against a limit of 20,000.

Throughput. The slice's channel interface carries a read burst every two cycles (1.42 ns), faster than
the 2.5 ns a burst of a 6.4 Gb/s pseudo-channel, so four slices sustain two lookups a cycle when the DRAM
returns bursts at that rate. Write bursts of a group of installs or writebacks, and of the sweep, leave
at the same rate once their data is ready, and so does a sustained stream of them. The predictor sustains
two lookups a cycle within pages. For random pages both ports' lookups fall in one bank with probability
1/4, and one of them then waits a cycle, so the estimate is 1.75 lookups a cycle.

Request queue. An entry is held from the slice input register to the tag check of its last read, about
ten cycles longer than the read round trip from the command's accept to the last beat. The 32 entries
therefore keep a slice at one lookup every two cycles while the round trip stays under about 50 cycles
(35 ns). A longer round trip lowers the rate to 32 lookups per entry lifetime. The first estimate, 128
cycles (91 ns), assumed that return buffer entries were shared among the reads in flight.

Sweep. A slice writes one zero burst every two cycles, so a sweep of the whole channel takes 2^24 cycles,
about 11.9 ms.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - quantity
     - first estimate
     - measured
   * - cells per slice
     - 62,000
     - 80,625 at synthesis, 99,625 routed without fill, tap and decap cells (run record Sign-off at RTL
       freeze), 82,857 at synthesis with the write channel change (run record Write rate)
   * - cells at the top
     - 30,000
     - 55,506 at synthesis, 130,335 routed, 26,462 of them hold delay at the clock tree (run record
       Sign-off at RTL freeze)
   * - slice outline
     - 150 x 118 um
     - 181.17 x 145.53 um (run record Sign-off at RTL freeze)
   * - slice utilization
     - 66%
     - 66% at the floorplan, 72.3% routed (run record Sign-off at RTL freeze)
   * - die
     - 640 x 232 um
     - 752.76 x 262.17 um (run record Sign-off at RTL freeze)
   * - strip height
     - 110 um
     - 110 um (run record Sign-off at RTL freeze)
   * - top global route, overflowed gcell edges
     - none
     - none (run route_top, commit b30346c)
   * - slack after routing, sign-off
     -
     - slice setup +17.3 ps and hold +7.7 ps, top setup -104.1 ps and hold -16.2 ps (run record Sign-off
       at RTL freeze), slice +14.4 ps and +6.5 ps with the write channel change (run record Write rate)
   * - slack across both levels, flat
     -
     - setup -108.6 ps, hold -18.4 ps (run record Sign-off at RTL freeze)
   * - lookup latency
     - 6 edges
     - 6 (run record Sign-off at RTL freeze)
   * - hit latency at W = 32
     - 11 edges
     - 11 (run record Sign-off at RTL freeze)
   * - lookups per 1,000 cycles, workload
     - 2,000
     - 2,000 (run record Sign-off at RTL freeze), 1,798 at a DRAM round trip of 50 cycles (run record
       Mutants, coverage and the four-state reset check, section Write rate and coupling faults)
   * - write channel, cycles between bursts of installs
     - 2
     - 2.00 (run record Write rate, section Room for reads in the controller model), 2.00 in the
       slice's unit check
   * - lookups per 1,000 cycles, random pages
     - 1,750
     - 1,715 (run record Sign-off at RTL freeze)
   * - MBIST cycles
     - 2,980 plus the drain
     - 3,015 on the RTL and on the routed netlists (run record Sign-off at RTL freeze)
   * - clock insertion delay, slow corner
     - 300 ps
     - 557.3 ps to the top's registers, 255.2 ps inside a slice (run farclock4, commit 15bf2f1)
   * - SLVT share of cells
     - under 35%
     - 13.0% in a slice and 13.8% at the top, routed (run record Sign-off at RTL freeze)
   * - power
     - macros 160 mW
     - 217.1 mW a slice and 946.2 mW for the whole block, typical corner, macros as in Power grid and IR
       drop (run record Sign-off at RTL freeze)
   * - static IR drop
     - 1% in a slice, 2% in the top
     - slice 0.34% (VDD) and 0.46% (VSS) (run record Power grids of both levels); top 8.55% (VDD) and
       9.90% (VSS) at RTL freeze with each slice's power drawn at the middle of its pin shapes (run
       record Sign-off at RTL freeze)

Verification plan
-----------------

This specification, a Python reference model and the port protocol come before the RTL. The ordering and
replay rules of the slice (second probe, read-modify-write install, victim, set conflict and predictor
update) are model-checked in Murphi before the channel request queue is written, in two models run by
``make model``: ``msg``, a model of the messages, and ``pipe``, a cycle model of the request queue's
pipeline. What they check and what they leave out is given in the model checking chapter of this
manual.

The testbench works at the top level and is written from this specification by someone other than the
RTL's author. It has a DRAM model per pseudo-channel that returns a burst every two cycles, is reset by
``rst_n`` and starts empty. Its round trip, from the accept of a read command to the last beat of its
burst, is 26 cycles, and a run can add latency to every read. It has room for one read every two cycles
over its latency, the added latency included, as the integration notes ask of a DRAM controller, so it
takes a read and a write every two cycles. On the command and write channels the model holds ready high
for several cycles at a time and drops it at random, or holds it low for as long as a run asks, and it
checks that every command and write beat is taken exactly once. The SRAM models read their faults from a
package of the testbench, so the bench never reaches inside the design. A fault is a stuck bit, or a
coupling fault in which a write that takes a bit of the aggressor word to a set value forces the same bit
of the victim word. Every run configures a nonzero INSTANCE and checks the rebuilt VICTIM addresses
against the reference model. The slices are tested where they stand, by the top's bench. A run is chosen
with the plusarg ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - stimulus and checks
     - figures
   * - workload
     - sustained lookups spread over the slices with correct predictions and compressible data, with
       activity for power up to ``workload_end_ns``, then the same stream at a DRAM round trip of 50
       cycles
     - ``lookups_per_kcycle`` (at least 2,000), ``lookups_per_kcycle_long_round_trip``,
       ``round_trip_cycles_long``
   * - write_rate
     - installs and writebacks back to back, a request every two cycles for each slice, each line at a
       set of its own that is the same under both indexes
     - ``write_burst_interval_cycles``, the mean over the middle of each channel's 256 bursts (at
       most 2)
   * - write_backpressure
     - installs and writebacks as in write_rate, 128 a slice in each of two phases, while the DRAM
       model holds the write ready low (first phase) or the command ready (second phase) for 32 to 144
       cycles at a time with 1 to 12 cycles high between, then a lookup of every line, which must hit
       with its line. Each channel must carry exactly one write burst a request, take two write beats a
       write command and accept no write command before beat 0 of its burst was presented in an earlier
       cycle. In each phase every channel must be held at least 8 times for 64 cycles with a beat or
       command waiting, and each fabric port at least once for 32 cycles with a request waiting. It runs
       for coverage and mutants beside the twelve runs of the design file.
     -
   * - latency
     - single lookups and hits on an idle block
     - ``lookup_latency_cycles``, ``hit_latency_cycles``, ``width_bytes``
   * - random
     - random traffic on both ports with collisions on one line and on the two lines of a pair, run with
       ``+seed=1`` and ``+seed=2``
     -
   * - collide
     - directed collisions on one line and on one pair, in the orders of the design review, a
       lookup of the neighbouring page at each offset around a predictor update, and every queue
       entry of a slice waiting on a stalled command channel
     -
   * - reset
     - reset in mid-traffic with responses pending in the slices, the sweep, a stray read beat, an access
       in the first cycle the ports open, a request left waiting at a port across the reset, and eight
       resets that fall at eight phases of the period while both ports present lookups at every edge
     -
   * - config
     - every register, configuration on port 1, bad addresses, a start during MBIST, sweep refusals
       (during a sweep, a BIST drain and MBIST), and lookups and an INSTALL racing a SWEEP of 600 sets
       with configuration and lookups behind its DONE, each answered within 200 cycles
     -
   * - mbist
     - the full March C- run with a stuck bit in one macro and coupling faults in two others, which
       must show in those macros' fail bits alone, then lookups on both ports, whose first probes must
       all use the TSI set, and three runs each with a coupling fault in every macro that one March
       element alone finds (a lower aggressor rising, a higher one rising, a lower one falling)
     - ``mbist_cycles`` (at most 20,000)
   * - mbist_traffic
     - MBIST started in mid-traffic on both ports
     - ``mbist_cycles``
   * - random_pages
     - lookups to random pages
     - ``lookups_per_kcycle``, stated in this plan once measured
   * - queue_entries
     - in every slice, a WRITEBACK whose VICTIM waits at a stalled port 1 at each queue entry in turn,
       and a LOOKUP of the victim line on port 0 that must wait for the VICTIM's accept and then miss
     -

The bench prints each figure as a line ``FIGURE name value``. The latency figures and their limits are
given in Units and pipeline. ``lookups_per_kcycle`` counts lookups answered per 1,000 cycles in the
sustained part of the run, and ``mbist_cycles`` counts cycles from the accept of the BIST_START to the
last done bit.

A smoke test of the top alone, with a test model in place of each slice, checks the predictor and its
held words, the configuration registers, the closed ports and the BIST sequencer apart from the slice RTL.

The remaining checks are a scan shift simulation through every chain, a short four-state simulation in
which no control output is unknown after reset, a netlist simulation of the full MBIST run, flat timing
across both levels with extracted parasitics, an equivalence check of every netlist against the RTL, and
sign-off of each level. A check in CI holds the placed design and the flow's settings to the floorplan and
scan targets (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).

The results of these runs and of the layout are kept in the run records, and the measured column of
Main sizes and margins is filled in from them.

RTL freeze
----------

The RTL was frozen at commit 7481eef, after the first whole pass of both levels through layout and
sign-off. A later change of the RTL needs a reason from a report, a review or a failing test, and is
recorded with that reason in the run records. The slice's write channel was changed after the freeze
to carry a burst every two cycles (run record Write rate).

The outline follows from the frozen netlists. The slice floorplan sizes its core for 66% utilization of
its synthesized cells (11,408 um2), the growth of its scan flops (1,291 um2) and its 18 buffer macros
(4,213 um2), which gives a core of 179.01 x 143.37 um at an aspect of 1.25 and an outline of 181.17 x
145.53 um with its 1.08 um margins. Four slices and three plain channels of 8.64 um (the limit is 10 um)
take 750.60 um, so the die is 752.76 um wide with its margins. The band of DRAM port buffers (4.32 um),
the slices' 145.53 um and the strip's 110 um, rounded up to whole rows of 0.27 um and with the margins,
make it 262.17 um high.

=====================  ===========================
item                   outline at RTL freeze
=====================  ===========================
die                    752.76 x 262.17 um
die area               0.1974 mm2
aspect                 2.87 : 1
slice outline          181.17 x 145.53 um
slice channels         8.64 um
strip height           110.00 um
=====================  ===========================

Known deviations
----------------

These points of the design do not meet the requirements as stated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requirement
     - design
   * - two lookups a cycle with bursts returned at the channel's rate
     - Met only while the DRAM round trip stays under about 50 cycles, because each of the 32 queue
       entries owns its return buffer entries (see Main sizes and margins, Request queue). At a round
       trip of 50 cycles the workload gives 1,798 lookups per 1,000 cycles.
