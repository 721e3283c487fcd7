SCUPPER-CTU
===========

SCUPPER-CTU is the row-to-column transposer of an analytics query accelerator, built in ASAP7 at 1.4 GHz. Start with the interface if you drive the block, and with the integration notes if you place it.

.. toctree::
   :maxdepth: 2

   interface
   specification
   integration
   test_plan
   design_review
