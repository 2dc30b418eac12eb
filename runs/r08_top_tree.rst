.. ==============================================================
.. r08_top_tree.rst  top scan, clock tree and first global route
.. ==============================================================

r08 Top clock tree and first global route
=========================================

The top was placed again on the routed partition views of r04, its sixteen
chains were stitched, and its clock tree was built to the partitions'
insertion. Placement on the routed views read -230.7 ps, on paths from
``scan_in`` ports into the partitions' scan inputs that the stitching then
replaced with the top's own segments, and -87.5 ps inside the completion
unit. After the tree and its repair, setup was met in both modes at SS and FF.

The clock tree at SS follows.

===============================  ==========  ==========  =============
Sinks                            Insertion   Spread      Limit
===============================  ==========  ==========  =============
Top clk_core leaves, 14,433      510 ps      61 ps       600 ps, 100 ps
Partition clock pins, 8          320 ps      0.5 ps
Partition clk_core leaves        504-516 ps
clk_mgmt leaves, 38              506 ps      0.6 ps
===============================  ==========  ==========  =============

Hold after the tree was -45.6 ps at SS with 20.7 ns of total negative
slack, left for repair. A global route was then run with settings that were
still being changed when the session ended and are not in the repository.
It reported congestion above the detailed router's reach on 12% of the die,
up to 143% near (37.6, 400.1) um at the mouth of the spine between the SRAM
columns and the partition column, setup -41.9 ps at SS, hold -1,052 ps in
both corners, and clk_core insertion grown to 587 ps with leaves up to
654 ps, past the 600 ps cap. The route was not converging and was stopped;
the top has no detailed route, GDS or views. The cause to work on first is
the spine: the write-data copies, dispatch copies and the return beat
registers all cross the same channel west of the column.
