Sardana-DUC
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   partition
   top_control
   top_datapath
   physical
   eco
   power
   full_load
   slow_corner
   reset_eco
   integration
   verification
   checks
   design_review
