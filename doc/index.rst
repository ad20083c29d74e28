Lieksa-RRM
==========

Lieksa-RRM is the read-retry and ordered-release manager of the 16-channel SSD
controller, one flat ASAP7 block at 1.0 GHz. The interface specification is
the contract at the ports and registers. The design plan gives the structure,
floorplan and clocking behind it.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   model_checking
   integration
