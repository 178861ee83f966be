Memory paths at 1.41 GHz
========================

The requirements close on the memory paths meeting 1.41 GHz in the functional and BIST modes.
``make memory-paths`` reports them from each level's final database with its extracted parasitics, one
session for each level, mode (``func``, ``mbist``) and corner (slow, fast), with the level's own
constraints. The memories are found by query as the block masters that are not a hardened partition:
the four predictor macros at the top and the 18 buffer macros of the slice, which stand for the 72 in
the four copies of the one slice database. Each macro pin falls in one class, and a pin in no class
fails the check.

========== ================================================================================
class      paths
========== ================================================================================
address    register or collar mux to the read, write or single address pins
data       register or collar mux to the write data pins
enable     register or collar mux to the chip, read and write enables
mask       register or collar mux to the write mask pins (buffer macros only)
read       macro read data to its first register
return     the return buffer's 576 read data registers to the tag check and the packer, whose
           registers feed the decompressor (paths into the buffer's own collar compare left out)
========== ================================================================================

Every class of every macro reports its worst setup and hold slack at both corners, and the check fails
on a negative slack or on a class that finds no path. A class whose pins no register or port reaches
through an enabled arc is held constant in that mode and is reported as such: the write buffer's masks
are tied high, since it writes whole words, and in ``mbist`` the collar holds the return buffer's masks
high as well. A pin without a driver is not taken for a constant.

Run
---

Run on the routed databases of commit 5ae9b2d with the script of commit ee148da, and again with that
of commit 57840ac with the same figures, in 32 seconds for the eight sessions. Every class of every
macro meets timing in both modes and at both corners. Setup is given at the slow corner and hold at
the fast one, where each is worst, except that the read data hold is 134.1 ps at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 13 13 52

   * - class
     - mode
     - setup (ps)
     - hold (ps)
     - worst paths
   * - address
     - func
     - +43.0
     - +15.5
     - predictor bank 3 collar select to ``addr_in``; return buffer bank 8 collar address to ``waddr_in``
   * - address
     - mbist
     - +87.4
     - +15.5
     - predictor bank 3 collar address; return buffer bank 8 collar address
   * - data
     - func
     - +53.8
     - +16.4
     - predictor bank 2 collar value to ``wd_in``; return buffer bank 2 collar select to ``wdata_in``
   * - data
     - mbist
     - +53.8
     - +26.0
     - predictor bank 2 collar value; write buffer bank 8 collar value
   * - enable
     - func
     - +59.8
     - +13.9
     - predictor bank 3 collar select to ``we_in``; write buffer bank 0 collar read to ``ren_in``
   * - enable
     - mbist
     - +118.0
     - +13.9
     - predictor bank 3 collar state to ``ce_in``; write buffer bank 0 collar read to ``ren_in``
   * - mask
     - func
     - +104.5
     - +17.6
     - return buffer banks 8 and 5, collar select to ``wmask_in``; write buffer masks tied high
   * - mask
     - mbist
     - constant
     - constant
     - held high at all 18 buffer macros
   * - read
     - func
     - +302.0
     - +154.9
     - write buffer bank 2 and return buffer bank 6, ``rdata_out`` to the read register
   * - read
     - mbist
     - +302.0
     - +154.9
     - as in func
   * - return
     - func
     - +100.9
     - +31.6
     - bank 0 read register to the tag check; bank 4 read register to the packer
   * - return
     - mbist
     - +100.9
     - +31.6
     - as in func

Some lines of the slow summary of the top in ``func``::

    func  slow   address  setup     43.0  u_predictor.u_bank3.u_sram.bist_sel_q$_DFF_P_/QN -> u_predictor.u_bank3.u_sram.u_macro/addr_in[3]
    func  slow   data     setup     53.8  u_predictor.u_bank2.u_sram.u_collar.value_q$_DFFE_PP_/QN -> u_predictor.u_bank2.u_sram.u_macro/wd_in[102]
    func  slow   enable   setup     59.8  u_predictor.u_bank3.u_sram.bist_sel_q$_DFF_P_/QN -> u_predictor.u_bank3.u_sram.u_macro/we_in

The worst setup paths of the functional mode start at the collar select register. It changes only when
a BIST run starts or ends, but it is a real path of the functional mode, and it is timed as one.

Check on a bad input
--------------------

With ``MEMORY_TIGHTEN=100``, which adds 100 ps to the setup uncertainty and so takes the period to
609 ps for every setup check, three of the eight sessions failed and the rule failed::

    data setup at u_rbuf.u_bank6.u_macro: -18.0 ps
    address setup at u_predictor.u_bank3.u_sram.u_macro: -57.0 ps
    data setup at u_predictor.u_bank2.u_sram.u_macro: -46.2 ps
    memory paths missed: msc_slice/func/slow phoebe_msc/func/slow phoebe_msc/mbist/slow

While the script was written, a class with no path failed it as intended: the write buffer's tied
masks in both modes and the return buffer's masks in ``mbist`` ended the sessions with "no path" until
constant pins were recognised.

Caveats
-------

The macros have a typical view only, derated by 10% at every corner, so every figure that runs through
a macro pin is an estimate. The slice is timed alone against its own port budgets, which leaves its
internal memory paths as they are flat. Flat timing across both levels is a separate check and is
open. An earlier measurement, of which neither script nor database is left, gave +18.6 ps of setup
(return buffer to decompressor) and +16.7 ps of hold (slice enables, fast corner). These figures are
not reproduced here and the difference cannot be traced.
