Placed timing at the slow corner
================================

Both levels were timed after detailed placement and repair, at the slow corner (SS,
0.63 V, 100 C), with scan flops, clock gates, 5% derates on cells and nets, 10% on the
macros, 21 ps of setup uncertainty and placement-estimated wires. Clocks are ideal before
the tree, and the top times each slice by its placed Liberty view.

============== ====== ============ ============ ============ ==============
level          W      WNS (ps)     TNS (ps)     failing      utilization
============== ====== ============ ============ ============ ==============
slice          64     -33.7        -284         21           69%
slice          32     0.0          0            0            69%
top            32     -185.3       -18,078      954          63%
============== ====== ============ ============ ============ ==============

At W = 64 the slice missed in two places: ``xrsp_ready`` into the queue's response slot
counters (-33.6 ps, 3 endpoints), and the compressor's base-delta check and offset sums
(-27.9 ps, 18 endpoints). At W = 32 the slice meets with 9.6 ps on its worst path.

The top's failing paths, grouped by unit:

========== ======= ================================================================
WNS (ps)   paths   from, to
========== ======= ================================================================
-185.3     2       predictor bank 1: ``rmw_bit_q`` to ``rmw_state_q``
-148.9     6       predictor bank 0 read data to ``u_ingress1.pred_q``
-148.2     2       predictor bank 0 collar: ``check_expect_q`` to ``fail_q``
-145.5     6       predictor bank 3 ``select_low_q`` to ``u_ingress0.pred_q``
-117.5     2       predictor bank 2: ``rmw_bit_q`` to ``rmw_state_q``
-105.4     2       predictor bank 3: ``rmw_bit_q`` to ``rmw_state_q``
-100.2     431     ``u_slice3/xreq_ready`` to ``u_ingress1`` head registers
-90.8      462     ``u_slice3/xreq_ready`` to ``u_ingress0`` head registers
-89.5      10      configuration: ``second_q`` counter
-68.9      11      ``u_ingress0.read_slot_q`` to ``head_entry_q``
-58.5      4       ``u_predictor.clear_done`` to bank 0 ``rmw_bit_q``
-51.5      2       ``fab0_rsp_ready`` to ``u_hub_east`` response buffer
-39.9      1       ``rst_top_q`` to ``u_cfg.read_q``
-36.1      12      ingress head registers to slice request pins
-19.7      1       ``slice_bist_done_q`` to ``u_bist_seq.all_done_q``
========== ======= ================================================================

The predictor paths cross the strip: the banks stand at its two ends, and their read-modify-
write loops and the read data to the ingress units travel up to 370 um in one cycle, with
about 300 ps of buffered wire. The slices' ``xreq_ready`` arrives after the slice's 40%
share and then fans out to several hundred head-of-queue registers in both ingress units.
These paths are for the RTL owners. Hold was not judged, since there is no clock tree yet.
