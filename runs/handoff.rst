Hand-off views
==============

``make handoff`` writes the views of both levels from the final stage's database, which the Makefile
names once in ``FINAL_STAGE`` (today ``route``). The pictures, the memory path report, the M7 crossing
report and the GDS read the same variable, so a later last stage needs only that line changed.

Run
---

Run with the script of commit 6c12e7e on the routed databases of commit 5ae9b2d, in 4 min 38 s at four
threads, most of it in the two GDS merges. To show that nothing beyond ``make route`` is needed, a fresh
clone of the branch was then given only the layout stages' databases, DEF, netlists, SPEF and keys (and
the slice's timing views and clock reports, which ``make route`` makes for the top). The rule rebuilt the
GDS of both levels and the top's timing views and wrote every view again in about 5 minutes. All 20
files were byte for byte the same as in the first run.

========================  ==========  ==============
file                      size (MB)   corner or mode
========================  ==========  ==============
msc_slice.gds             148.8
msc_slice.lef             0.3
msc_slice_slow.lib        5.3         slow
msc_slice_typical.lib     5.3         typical
msc_slice_fast.lib        5.2         fast
msc_slice.v               12.6
msc_slice.spef            141.1       every corner
msc_slice_func.sdc        1.9         func
msc_slice_mbist.sdc       1.9         mbist
msc_slice_shift.sdc       0.8         shift
phoebe_msc.gds            387.3
phoebe_msc.lef            0.8
phoebe_msc_slow.lib       13.0        slow
phoebe_msc_typical.lib    13.4        typical
phoebe_msc_fast.lib       13.4        fast
phoebe_msc.v              15.0
phoebe_msc.spef           298.2       every corner
phoebe_msc_func.sdc       4.1         func
phoebe_msc_mbist.sdc      4.1         mbist
phoebe_msc_shift.sdc      2.5         shift
========================  ==========  ==============

The SDC of each mode is the level's constraints as read on the final database, so every port budget
carries the register at the tree's mean arrival as its reference pin. The ``mbist`` files hold the case
analysis of the collar selects (18 in the slice) and the ``shift`` files that of ``scan_en`` and
``test_mode``.

One SPEF a level
----------------

The kit's extraction rules hold a single corner (one density model), so extraction gives one set of
parasitics. The slow, typical and fast Liberty views are all written with it, and sign-off uses one set
for ASAP7 as well. A SPEF per corner would need rules per corner, which the kit does not give.

Clock figures for the integration notes
---------------------------------------

``make clock-report-msc_slice`` and ``make clock-report-phoebe_msc`` on the same databases gave the
figures of the RTL freeze record again: the slice's registers at 247.0 ps (slow) and 146.1 ps (fast)
from its pin, spread 17.1 and 10.6 ps. The top's report fails as the pending list says (a register
44.2 ps from the mean against 35 ps, and 636.7 ps against the 600 ps insertion budget).

Pictures
--------

The placed pictures (``doc/images/LEVEL_placed.png``, ``make images``) are drawn from the final DEF
without wires, so that the macros, the cell gaps at their pin edges and the pins on each side show. The
cells are drawn only at about 0.2 um a pixel, so the top is drawn 4,200 pixels wide and scaled to 900.
The routed pictures were not drawn again, since the layout is that of the RTL freeze.

Not done
--------

The timing views read ``final.spef`` only when their stage is ``route``. A last stage of another name
needs that test in ``flow/scripts/views.tcl`` changed to the final stage, which changes the slice
views' key and so rebuilds the top. It was left for the change that adds that stage.
