.. ==============================================================
.. r02_place_first.rst  first placement of both levels
.. ==============================================================

r02 First placement of both levels
==================================

Both levels were taken through floorplan, power grid, scan flop swap and
global and detailed placement at 1.0 GHz, at the SS corner with 5% derates
and the limits' uncertainty, before the clock tree. The partition core was
sized so that the synthesized area plus the scan growth fills 58% of it.

The results follow.

=========  ======  ==========  ===========  ==============  ==============  =====================
Level      Cells   Die (um)    Utilization  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
=========  ======  ==========  ===========  ==============  ==============  =====================
mrt_chan   21,714  84.2x84.2   59.2%        +52.9           0               -9.9 (before the tree)
mrt_top    64,467  160.9x712   n/a          -93.9           -2,598          not judged
=========  ======  ==========  ===========  ==============  ==============  =====================

The partition met timing; its worst path ran from the ``wd_valid`` input to the
queue's ready flags. The top missed on long wires between one register and
all eight partitions over about 700 um of the column.

=========  ========================================================  ==========
Slack      Path                                                      Cells
=========  ========================================================  ==========
-93.9 ps   ``u_dispatch.dsp_addr[15]`` to ``u_chan_0``                2 logic, 17 buffers
-111 ps    ``u_wline_buffer.wd_data`` to ``u_chan_7``                 shared write-data bus
-62.5 ps   ``u_chan_0`` to ``u_err_mgmt`` write select                3 logic, 12 buffers
-108 ps    ``u_clk_rst.rst_core_sync_n`` to ``u_rob.drs_lookup_tag``  12 logic, 9 buffers
-59 ps     ``u_rob.u_sched.request_count`` to itself                  14 logic
=========  ========================================================  ==========

The cause is structural, so the fix went into the RTL: a register stage for
the dispatch header and the write-data bus near the partition column,
registers on every partition output before the top's logic, one copy of the
synchronized core reset for each unit, and a flatter request count in the
return scheduler (run r03).
