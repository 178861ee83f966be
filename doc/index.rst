Phoebe-MSC
==========

Phoebe-MSC is the compressed memory-side DRAM cache controller of the server processor, built in ASAP7
at 1.41 GHz. It serves four HBM3 pseudo-channels as a direct-mapped cache in front of DDR5, with one top
and four identical channel partitions.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   model_checking
