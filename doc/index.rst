Clatskanie-NPU cluster
======================

The Clatskanie-NPU cluster is the four-tile sparse int8 convolution engine
of the edge vision chip, built in ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   floorplan
   model
   testbench
   design_review
   integration
