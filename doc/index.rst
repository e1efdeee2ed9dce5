dslash_tile
===========

The multi-RHS staggered Dirac operator tile of the lattice QCD accelerator, in
ASAP7 at 1.2 GHz (release 1.4) and 1.0 GHz (release 1.3).

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
