Watercress-SBM
==============

Watercress-SBM is the HARQ soft-buffer manager of an NR handset modem, built in ASAP7 for a 943 ps core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   verification
   models
   floorplan
   scan
   own_checks
