dslash_tile
===========

The multi-RHS staggered Dirac operator tile of the lattice QCD accelerator, in
ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
