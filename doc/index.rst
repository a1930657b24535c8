Kilkeel-CDR
===========

Kilkeel-CDR is the baud-rate clock and data recovery cluster of one x16 PCIe 7.0 receive port, built in
ASAP7 at 1.000 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   constraints
   integration
   design_review
