.. ==============================================================
.. r01_synth_queue_depth.rst  first synthesis and queue depth
.. ==============================================================

r01 First synthesis and the queue depth
========================================

The first synthesis of the channel partition was run at the SS corner with
the LVT and RVT libraries, scan-ready flops and the register keep policy,
before scan swap and layout buffers. The plan sets ``QUEUE_DEPTH`` from this
count, within 16 to 28, to come nearest the estimate of 23,000 cells a
partition. The depth was swept in copies of the RTL with only the package
constant changed.

The counts follow.

===========  ======  =========  ==========
Depth        Cells   Registers  Area (um2)
===========  ======  =========  ==========
16           14,365  5,399      2,459.1
24           18,096  6,255      3,003.0
28           20,283  6,863      3,326.8
===========  ======  =========  ==========

Each entry costs about 470 cells. The estimate cannot be reached inside the
accepted range, so the largest depth, 28, was set. The partition is about 12%
under the plan's estimate with the full function of the plan. The top, with
the partitions as black boxes, came to 37,155 cells and 11,785 registers,
more than twice its estimate of 17,000 and above the 34,000 planned in its
limits, though inside the 1.5 times that the size check allows. The reorder
buffer with its collection trees holds about 16,000 of them.
