Belchen-SGS
===========

The dense-brick sparse-grid sampler of the occupancy-network SoC, hardened in ASAP7 as one hard
macro at 943 ps.

.. toctree::
   :maxdepth: 2

   specification
   interface
   ring_registers
   protocol_models
   design_review
   integration
