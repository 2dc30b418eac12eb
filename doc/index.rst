.. ==============================================================
.. index.rst  list of the Altona-MRT documents
.. ==============================================================

================================================================
Altona-MRT documents
================================================================

Altona-MRT is the CXL.mem device-side request translator of a memory-expander
controller, built in ASAP7 at 1.0 GHz as one top level and eight channel
partitions. It is described in the documents below.

* ``spec.rst``, the design specification, with pipeline, memories, clocking,
  floorplan, power grid, scan, sizes, targets and protocol models
* ``interface.rst``, the ports, registers, protocols and ordering rules seen
  at both levels
* ``integration.rst``, the rules for chip integration and the hand-off views
* ``design_review.rst``, the faults found in the plan and their fixes
* ``release.rst``, the release note of release 1.0, with what it contains
  and what is signed off
