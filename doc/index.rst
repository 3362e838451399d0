.. ============================================================================
.. index.rst
.. Contents of the RLM engine documents
.. ============================================================================

======================
RLM engine documents
======================

The RLM engine dilates or erodes binary line-scan images that are held as run
lists. It is a hard block on sky130hd with a run input, a run output, an
AHB-Lite register port and a pixel bus that passes through it. Its documents
are listed below.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
