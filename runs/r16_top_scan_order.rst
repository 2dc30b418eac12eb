.. ==============================================================
.. r16_top_scan_order.rst  top chains enter the partitions first
.. ==============================================================

r16 Top chains enter the partitions first
=========================================

In run r14 the sign-off command's ``rtl`` and ``equiv`` checks found 16 of
9,328 points different on the rebuilt top, the pins ``u_chan_N/scan_in[0]``
and ``[1]``. The RTL joins each partition's scan inputs to the block's
``scan_in`` ports, while the stitch fed them from the end of the top's own
chain segments. Both checks compare a partition's pins as the inputs of a
black box, whatever ``scan_en`` holds.

The stitch now keeps that join. Chain k runs from ``scan_in[k]`` through
chain k % 2 of partition k / 2, then through a lockup latch on clk_core on
the row end beside the partition's ``scan_out`` pin, and then through the
top's band k, walked from that latch towards the ``scan_out`` port. Only
the scan outputs are rewired, so the sign-off configuration lists only
``scan_out*`` as inserted ports. The top was built from synthesis to the
clock tree on the routed partition of the present flow, with the changes
of commits ce23be4, 7db4a06, ef9a95f and a55d529. The partition was not
built again after the change to the DEF's chain writer in
``flow/common.tcl``, which alters nothing for a level without blocks.

With the partitions first, each scan input stays a live clk_core path in
func mode into the partition's timing view, from the north edge across the
die. Before the change placement had already reported it, and the old
stitch then cut it off.

::

    Startpoint: scan_in[1] (input port clocked by clk_core)
    Endpoint: u_chan_0 (rising edge-triggered flip-flop clocked by clk_core)
    -285.7   slack (VIOLATED)        placement
    -150.4   slack (VIOLATED)        clock tree, scan_in[0] to u_chan_0

No register reads ``scan_in`` while ``scan_en`` is 0, since the partition's
RTL leaves it open and its netlist is proved equal to that RTL. The scan
inputs therefore take two core cycles in func mode, as the scan outputs
already did. The management divider's path to its clock mux then held a
repair buffer, on which the clock tree stage stopped, so buffers joined the
clock path cells.

The stitched top (stage ``5_1_stitch``) was proved against the RTL with the
equivalence checker, by hand, because the project's equivalence target
takes the partition only. The job was that of the target, with the
partitions as black boxes, ``scan_en`` and ``scan_mode`` at 0, and the scan
outputs left out of both designs. The stitch of the flow before the change,
on the same partition, was checked in the same way. The figures follow.

============================================  ========================  ======================
Figure                                        Before (old order)        After (r16)
============================================  ========================  ======================
Equivalence of the stitched top with the RTL  differs at                equal, 12,297 points
                                              ``u_chan_0/scan_in[1]``   (9,328 macro inputs,
                                              (first difference)        2,969 outputs)
Scan shift simulation, 16 chains              not run                   every chain flushes
Flops in a chain                              4,264 to 4,266            4,264 to 4,266
Lockup latches at the top                     17                        17
Func setup WNS at placement                   -285.7 ps                 0.0 ps
Func setup WNS, clock tree, SS                0.0 ps                    0.0 ps
Func hold WNS, clock tree, SS and FF          +19.3 ps, +10.1 ps        +23.9 ps, +10.0 ps
============================================  ========================  ======================

The new hops in shift were timed on the clock tree stage with propagated
clocks. The partition's ``scan_out`` to the latch has +65.8 ps of hold at SS
and +172.7 ps at FF, ``scan_in`` to the partition +225.0 and +32.2 ps, and
the last flop to ``scan_out`` +215.1 and +117.7 ps. The layout's scan check
traces 16 of 16 chains from ``scan_in`` to ``scan_out`` through all 16
partition chains.

The sign-off command's ``rtl`` and ``equiv`` checks read only the final
netlist, so they were not run, and the top was not routed. The shift hold of
-4,777 ps at SS at the clock-gating check of the management divider is as
before (-4,817 ps). The clock tree stage left 19 slew violations on scan
enable pins, where the old-order build had none, shift setup of 0.0 ps
from ``scan_en`` into clock-gate latches (+108.4 ps before), and 76,045
cells against 71,727. Their cause was not looked into.
