Provins-CCE
===========

Provins-CCE is the congestion-notification aggregation and rate-control engine of one switch pipeline, built on ASAP7 as a top level with eight hardened slices.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
