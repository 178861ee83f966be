Phoebe-MSC design review
========================

The design plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below was shown with a failing case worked through the plan, and
the plan was then fixed. The changes that followed were reviewed again in the same way, which gave the
second table, and a further review of the changed plan gave the third. Runs are named as in the
Phoebe-MSC design plan, section Verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - LOOKUP X misses at its predicted set. A WRITEBACK X from the other port then moves X into that set
       and invalidates the other one, so the second probe finds nothing, the lookup answers MISS and the
       fabric reads stale data from DDR5.
     - serious
     - A lookup holds both candidate sets from its first probe until it answers, and a write to either
       set waits.
     - model ``pipe``, and ``collide`` with this order as a directed case
   * - R2
     - LOOKUP X misses and WRITEBACK X places dirty data. The INSTALL X that follows the miss then
       overwrites it with clean data, or places X raw elsewhere and invalidates it, and the dirty data is
       lost without a VICTIM.
     - serious
     - An install that finds the line valid in either slot writes nothing and answers DONE. Only a
       writeback replaces a present copy.
     - model ``msg``, and ``collide`` with this order as a directed case
   * - R3
     - Both ports stream lines of pages whose hashes fall in one bank. A single-port bank serves one read
       a cycle, so the rate falls to one lookup a cycle (1.75 for random pages) and updates starve.
     - serious
     - The hash is computed at the ingress. Each bank holds the last word read for each port, reads of
       one word are merged, and updates are written by read-modify-write in idle cycles, refreshing the
       held words.
     - ``workload`` (``lookups_per_kcycle``), ``random_pages`` with its rate stated in the plan, and
       ``collide`` with a lookup at each offset around an update of its word (``held_word_around_update``)
   * - R4
     - The crossbar's centre cut is about 2,260 wires, not 1,100. Upright predictor macros in the middle
       of the strip leave only M6 over 84 um, about 1,440 tracks.
     - serious
     - The hub is split into a west and an east half and the strip is about 100 um high (110 um since
       T2). The predictor macros were laid flat along the strip's north edge, and later stood upright at
       its two ends (S6), which keeps the centre cut free of them.
     - global route of the top without overflow, at the first placed and routed top
   * - R5
     - At W = 16 a slice decompresses a line every four cycles, so compressed hits give one lookup a
       cycle instead of two.
     - minor
     - W is chosen from 32 and 64. W = 16 is used only if the size forces it, and the half rate is then
       stated.
     - ``workload`` at the chosen W with compressible data
   * - R6
     - A reset of the block while the DRAM controller holds a write command or a read in flight leaves it
       unmatched. Every later write then lands one command late and reads return the wrong burst.
     - serious
     - ``rst_n`` also resets the DRAM controllers, which share the clock and form one domain with the
       block. A read beat with no read outstanding is dropped and counted.
     - ``reset``, in mid-traffic with the DRAM model reset by ``rst_n`` and with a directed stray beat
   * - R7
     - After power-up, random headers read as valid and dirty, so the first install sends a VICTIM with a
       made-up address. After a reset in mid-traffic, a half-finished move leaves a stale copy that a TSI
       prediction finds.
     - serious
     - A reset discards the cache, an all-zero header is invalid, and the ports do not serve the cache
       until a configured invalidation sweep is done (answers in that state revised by S3).
     - ``reset`` (the sweep, then an access in the first cycle the ports open), and the four-state reset
       simulation
   * - R8
     - MBIST is started while port 1 streams lookups. The slices are never idle, so the collars never
       start, and a request accepted in the start cycle reaches a slice after the collars run.
     - serious
     - A start first closes both ports to everything but configuration, drains the top pipeline, the
       crossbar, the update queues and the slices, and then starts the collars.
     - ``mbist_traffic``, within 20,000 cycles
   * - R9
     - A second start 700 cycles into a run joins the shared March in mid-element and reads words that
       were never written, so good macros report a failure.
     - minor
     - A start while any collar runs is refused with ERROR.
     - ``config``
   * - R10
     - With I/O delays counted from the die's clock pin, a 720 um clock route to slice 3's DRAM registers
       leaves the 320 ps output budget short by 25 to 300 ps.
     - minor
     - Port budgets count from the mean clock arrival at the port registers, as sign-off counts them. The
       block's insertion delay becomes an integration budget with its measured figure.
     - flat timing across both levels, and the integration notes
   * - R11
     - The hash, the bank arbitration and the address mux in front of the predictor's collar mux break
       the rule of one collar mux level from a register to a macro.
     - minor
     - The hash is computed at the ingress and the bank address is registered. The lookup then takes 5
       of its 6 cycles, and 6 since S6.
     - ``latency`` (``lookup_latency_cycles``), and the SRAM input paths in the timing report

The reviewers also checked these points and found them sound: the index mapping against the reference
slides (one line of each pair keeps its set, and a pair meets in one slice), the predictor size, at most
two victims per install, the return buffer width and its masked beat writes, the macro area, the March C-
length, the hit latency, the collar and SRAM read paths at the slow corner, the slice and die area, the
pin counts and the IR-drop split.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - case
     - severity
     - decision
     - covered by
   * - S1
     - A late INSTALL that arrives after a newer WRITEBACK of the line was evicted puts stale data in the
       cache.
     - serious
     - The port protocol requires the processor to drop an INSTALL of a line when it sent a WRITEBACK of
       that line after the LOOKUP that missed, and to send all requests for one line on one port. The
       block cannot see DDR5.
     - the interface specification, Requester obligations, and a directed case in ``collide`` that checks
       the block's side
   * - S2
     - A MISS could overtake the dirty VICTIM of the same line, so that the processor reads DDR5 before
       the victim is written there.
     - serious
     - An install or writeback keeps both of its sets held until the fabric has accepted every VICTIM it
       produced. The processor orders later DDR5 reads of the line behind the write of its VICTIM.
     - ``collide``
   * - S3
     - A request waiting at port 0 after reset would block the CFG_WR that starts the sweep, because the
       port accepted configuration only.
     - serious
     - Until the sweep completes the ports accept every request and answer it without using the DRAM
       (the closed state). Ready is low only during reset, the predictor clear and MBIST.
     - ``reset``
   * - S4
     - A later LOOKUP could pass a waiting WRITEBACK of the same line and return old data, and a stream of
       lookups could starve the writeback.
     - serious
     - Every request waits for each older request in the queue, waiting or active, that shares a
       candidate set with it, unless both are lookups.
     - ``collide``, and model ``pipe``
   * - S5
     - The set index ignored the instance select, so one instance could reach only 1/32 of its sets.
     - serious
     - The local line number drops the five instance bits. The block holds its instance number in
       register INSTANCE and uses it to rebuild VICTIM addresses.
     - the reference model's tests (every set reachable from one instance's addresses), and every bench
       run, which configures a nonzero INSTANCE and checks the rebuilt VICTIM addresses
   * - S6
     - The predictor macros were turned R90, which the FinFET process does not allow.
     - serious
     - The macros stand upright, two at each end of the strip, and the spare lookup cycle pays for the
       longer wires.
     - the floorplan check in CI (macro orientation)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The slice registered every input at the pin, so it saw ``dram_cmd_ready``, ``dram_wr_ready`` and
       ``xrsp_ready`` a cycle late. With ready high for two cycles a command in the output register was
       taken twice. A duplicated read returns four beats for one return buffer entry, and a duplicated
       write shifts every later write by one command, as in R6. Dropping valid after one cycle instead
       breaks the transfer rule and halves the rate.
     - serious
     - On each channel that a slice sends, ready drives the hold enable of the output register directly,
       within the inside budget (349 ps for the DRAM channels, 284 ps for ``xrsp``). At the top,
       ``fabN_rsp_ready`` drives the egress output register and the DRAM ready inputs pass through to
       the slice.
     - the DRAM model's ready pattern and its check that every command and beat is taken once, in
       ``random`` and ``workload``
   * - T2
     - The strip's centre cut counted only the four crossbar buses. Scan, test and clock trunks, BIST
       status of slices 2 and 3, the March bus, configuration, slice status, predictor updates and
       lookups, victim acknowledges and prediction bits also cross, 2,662 wires in all, which need 104 um
       at 70% track use against a strip of 100 um.
     - serious
     - The strip is 110 um, 66% track use at the cut, and the die about 640 x 232 um (2.76:1). The sizes
       that follow from it are recomputed.
     - the top's first global route, overflow at the centre cut
   * - T3
     - The best-encoding rule named only the base-delta-immediate and FPC sizes. A line of one repeated
       8-byte value then took B8D1 (17 bytes) instead of REP8 (8 bytes), and an all-zero line FPC
       (6 bytes) instead of ZERO.
     - minor
     - The best encoding is the smallest of every listed encoding that applies, ZERO and REP8 included,
       with ties to the lower encoding number.
     - the codec unit test vectors and the reference model
   * - T4
     - A SWEEP written during a BIST drain could be read as accepted, since MBIST was not yet running, or
       as refused, since MBIST counts from the accept of the start.
     - minor
     - SWEEP is also refused while a drain is in progress.
     - ``config``
   * - T5
     - March C- leaves a predictor macro all zero, but a port's held word kept an old 1, so the two ports
       predicted differently after MBIST. The state of the held words after reset was not stated.
     - minor
     - The held words' valid bits are cleared at reset, at the end of the predictor clear and when a
       bank's collar starts.
     - ``mbist`` (lookups on both ports after MBIST), and the top's smoke test
   * - T6
     - A slice leaves reset one or two edges after the top, so it can present a response while the top is
       in reset, and the top's ready toward the slices in that window was not stated.
     - minor
     - While its reset is active the top holds ``xrsp_ready`` low and ignores ``pupd_valid`` and
       ``stray_beat``. A slice holds ``xreq_ready`` low while it is in reset.
     - ``reset``
