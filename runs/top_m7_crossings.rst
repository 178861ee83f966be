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
