M7 wires over the slices
========================

The routed top shows M7 wires that cross slices 1 and 2 from the strip to the south edge near the
centre line. The slices own M1 to M6 over their area and the top routes over them on M7, so a wire there
is legal, but the plan gives the top no logic south of the slices other than the DRAM port buffers.
``make top-m7-crossings`` lists every top net with M7 wire over a slice, with its length over each slice
and each endpoint's pin, master and location.

Run on the routed top of commit 5ae9b2d with the script of commit cb7e3c0::

    112 nets with M7 wires over a slice, 112 of them with 169 cell pins south of the slices (y < 5.40 um)

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - endpoint south of the slices
     - cell pins
   * - response buffer registers of the west hub (``u_hub_west.g_response[1].u_buffer``)
     - 59
   * - repair buffers (``load_slew*``, ``rebuffer*``)
     - 92
   * - hold buffers and delay cells (``hold*``)
     - 15
   * - clock buffers of the top's tree and of two gated clocks
     - 3

Every net over a slice spans the whole slice height (145.0 um): 67 over slice 1, 44 over slice 2 and
one over slice 0, all between x = 316 um and 532 um. None of them belongs to a DRAM port. A typical pair
runs from a slice's response output at its north edge down to a buffer in the band and back up to the
hub::

    _021886_: M7 over u_slice1 145.0 um
      driver u_slice1/xrsp_data[265] (msc_slice at 316.7 150.9)
      load load_slew23471/A (BUFx2_ASAP7_75t_L at 317.0 3.9)

Cause
-----

The south band is 4.32 um of free rows across the whole die under the slices, held for the DRAM port
buffers. At the centre of the strip the hub's cells are crowded, and global placement spreads the
surplus into the nearest free area, which below the strip's centre is the band under slices 1 and 2.
Following the 160 cells of the report through the stages' DEF:

============== ========= ================ ========== ===============================
stage          in band   over the slices  in strip   of them, hub registers in band
============== ========= ================ ========== ===============================
global place   38        13               1          37 of 50
detail place   114       0                6          50 of 50
clock tree     153       0                0          50 of 50
route          160       0                0          50 of 50
============== ========= ================ ========== ===============================

Global placement already put 37 of the 50 hub registers into the band and left 13 over the slices,
which it treats as fixed blocks. Legalization moved those 13 to the nearest free rows, the band again.
Timing repair then added buffers for the 145 um wires and hold repair its cells beside them, and the
tree drove the registers there from three buffers of its own. So these wires do not belong there: a
response bit crosses the slice twice, and the hub's registers and their clock lie where the plan has
no logic of the strip.

What would move them
--------------------

The band must hold the DRAM port buffers and the hold cells of the DRAM inputs that pass through the
top, but nothing of the strip. An earlier trial covered the band with a placement blockage. It has no
record in runs/, so its figures are quoted without one: the crossings fell from 64 to 4, but one fabric
port was left without its buffer and hold became worse, so it was not taken. The following would keep the gains without those losses:

* Insert the port buffers of every port before global placement, and fix the DRAM port buffers in the
  band under their pins, so that no later blockage can leave a port without its buffer.
* Block the band for placement from global placement through detailed placement, and lift the blockage
  only for hold repair after the tree, or make it a partial blockage, so that the DRAM inputs' hold
  cells still sit beside their port buffers.
* Relieve the centre of the strip, whose crowding pushes the hub's cells over the slices in the first
  place.

None of these was run with this record, and the top's layout is unchanged. The figure to watch is the
count of this report, with each remaining net explained.

The band kept for the DRAM ports
--------------------------------

The top's own placement scripts now keep the band (``flow/scripts/global_place_phoebe_msc.tcl`` and
``detail_place_phoebe_msc.tcl``, chosen by the Makefile as the top's clock tree script is, so that the
slice's stages and keys stay as they were). Every port is buffered before global placement. The buffers
of the ports on the south edge stand under their pins at the core's south edge, where the buffering
puts them, and are fixed there. A placement blockage then covers the band, from the core's south edge
to the slices and over the core's whole width, through global and detailed placement. At the end of
detailed placement the blockage is removed, the fixed cells are released and legalized beside their
pins, and the strip's cells, already legal, stay. The tree's hold repair then puts the stubs' delay
cells into the band.

The first run (band_top1, commit d789d71) left 12 nets over the slices, three a slice::

    net31564: M7 over u_slice0 145.0 um
      driver rebuffer32699/Y (BUFx12f_ASAP7_75t_SL at 10.0 4.2)
      load _078938_/A (AND3x1_ASAP7_75t_L at 10.1 152.1)
      load output2449/A (BUFx2_ASAP7_75t_L at 10.4 1.2)

They are the command handshake of each slice's DRAM channel (``dramN_cmd_valid``, ``dramN_cmd_ready``
and ``dramN_cmd_write``), which the top reduces to a read strobe (valid and ready and not write) for
the configuration block's DRAM read counter. These signals must reach the strip, but they need not
cross three times. The second run (band_top2, commit f278105) follows the port buffers' nets to the
gates whose inputs all come from the band (an inverter and an AND3 for each slice) and fixes those
gates in the band beside the buffer that feeds them. The report then lists 4 nets::

    _044464_: M7 over u_slice1 145.0 um
      driver _078940_/Y (AND3x4_ASAP7_75t_SL at 200.5 1.8)
      load rebuffer11703/A (BUFx4_ASAP7_75t_L at 205.7 152.1)
    net11705: M7 over u_slice1 145.0 um
      driver rebuffer11705/Y (BUFx6f_ASAP7_75t_SL at 302.8 1.2)
      load u_cfg.read_pin_q\[2\]$_DFF_P_/D (SDFHx1_ASAP7_75t_L at 303.4 152.1)
    net31200: M7 over u_slice3 145.0 um
      driver rebuffer32005/Y (BUFx6f_ASAP7_75t_SL at 571.5 1.2)
      load hold75831/A (BUFx4_ASAP7_75t_L at 571.5 152.1)
    net31201: M7 over u_slice0 145.0 um
      driver rebuffer32006/Y (BUFx4_ASAP7_75t_L at 18.1 1.5)
      load u_cfg.read_pin_q\[0\]$_DFF_P_/D (SDFHx1_ASAP7_75t_L at 18.1 152.7)

Each is one slice's read strobe on its way to its first register (``u_cfg.read_pin_q``), so these four
nets are the ones that must cross. Slice 2's strobe is buffered in the band and crosses over slice 1,
where its register stands, so slice 2 carries none. The RTL places that register's stage at the south
edge, but it is a scan flop. In the band it would take its chain's neighbours across the slices, so it
stays in the strip and the strobe crosses instead.

Nothing of the strip reaches the band now. The cells that global placement leaves over the slices
(8 and 14 in the two runs, against 86) go up into the strip at legalization, since the band is closed
to them. The centre of the strip was not changed further. Its densest 10 um window holds 0.59 of its
area in cells after detailed placement (0.63 before), the global route of the placed top ends with no
overflow, and detailed routing is clean, so crowding no longer costs anything that a placement setting
would buy back.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before (5ae9b2d)
     - band_top1 (d789d71)
     - band_top2 (f278105)
   * - top nets with M7 over a slice
     - 112
     - 12
     - 4
   * - cells over the slices after global placement
     - 86
     - 8
     - 14
   * - top cells in the band after detailed placement, besides the 2,420 port buffers
     - 233
     - 0
     - 8 (the strobe gates)
   * - hold cells in the band after routing
     - 2,155
     - 4,502
     - 3,020
   * - setup at the route stage, slow corner (flow's report)
     - -109.1 ps
     - -59.3 ps
     - -117.1 ps
   * - TNS at the route stage
     - -77,841 ps
     - -15,966 ps
     - -50,329 ps
   * - hold at the route stage, fast corner
     - -18.1 ps
     - -2.9 ps
     - -15.1 ps
   * - router violations
     - 0
     - 0
     - 0

The setup and hold misses at the route stage are the fabric inputs' paths into the ingress registers and
the ports' response paths, as before (``fab1_req_valid`` into ``u_ingress1.head_entry_q`` is the worst in
band_top2 and in the top before). Their slack moves by tens of picoseconds between runs whose placements
differ only in the band, with the clock tree built anew on each placement, so the route-stage figures of
one run do not rank the two changes. The DRAM read strobes meet setup by 109 to 120 ps at three slices.
Slice 3's strobe misses by 35.9 ps at the route stage, because the hold repair of its input
(``dram3_cmd_ready``, held at 0 ps minimum delay) put seven buffers of 30 ps on it. It missed before as
well (-4.0 ps), with its gates in the strip, and met by 62.5 ps in band_top1.

Sign-off of band_top2
~~~~~~~~~~~~~~~~~~~~~

``signoff run --only slack,electrical`` on the routed band_top2 (commit f278105) fails, so the band is
not ready to replace the top's placement as it stands::

    fail setup/func/SS: -0.12767 ns (at least 0), fab1_req_valid to u_ingress1.head_entry_q[107]$_DFFE_PP_/D; 2164 of 25301 endpoints miss, by 55.35 ns in all
    fail hold/func/FF: -0.012449 ns (at least 0), dram3_wr_ready to u_slice3/dram_wr_ready; 6 of 25300 endpoints miss, by 0.06002 ns in all
    fail slew/func/SS: 2 pins over; worst u_hub_west.g_response[1].u_buffer.g_slot[0].stored_q[49]$_DFF_P_/D 0.3352 ns (at most 0.32)
    port_buffers pass 0 ports meet logic with no buffer or pad between

=================================  ====================  ====================
sign-off figure                    before (5ae9b2d)      band_top2 (f278105)
=================================  ====================  ====================
setup, slow corner                 -104.1 ps, 2,007 ends -127.7 ps, 2,164 ends
setup TNS                          -62.48 ns             -55.35 ns
hold, fast corner                  -16.2 ps, 577 ends    -12.4 ps, 6 ends
hold TNS, fast corner              -4.719 ns             -0.060 ns
slew                               passes (0.314 ns)     2 pins over (0.335 ns)
port buffers                       pass                  pass
=================================  ====================  ====================

Hold is better, since the DRAM stubs' delay cells now stand beside their buffers, and every port keeps
its buffer. Setup is 23.6 ps worse on the same fabric input path as before, and two D pins of the west
hub's response slots break the slew limit at the slow and typical corners by 15 ps. Those registers
are the ones that stood in the band before and now stand in the strip, so their data nets were not
examined further in this run. band_top1 was not signed off: its run was queued and then stopped to
let band_top2 take its place. Not run either: the whole sign-off, flat timing, the memory path report
and the early check.

The placement scripts of runs band_top1 and band_top2 are not taken into the flow, because band_top2
left sign-off setup 23.6 ps worse than the flow of the time and broke the slew limit at two of the
west hub's response registers. The crossings of the flow stay as the first section of this record
gives them.
