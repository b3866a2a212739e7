.. ============================================================================
.. index.rst : documentation contents
.. ============================================================================

==============
Reorder Buffer
==============

The dequeue reorder buffer restores per-context order of packet cells that
return from four HBM stacks.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
