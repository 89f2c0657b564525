Partridge-RLU
=============

Partridge-RLU is the policy route lookup engine of an 800G DPU, built in ASAP7 at 1.2 GHz as a top level with six
hardened slices. Start with the design plan for the structure and its sizes, and use the interface specification
when you verify or drive the block.

.. toctree::
   :maxdepth: 2

   plan
   interface
   test
   integration
   design_review
