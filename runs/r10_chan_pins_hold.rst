.. ==============================================================
.. r10_chan_pins_hold.rst  partition pin bands, hold budgets, outline
.. ==============================================================

r10 Partition pin bands, hold budgets and outline
=================================================

The top's last detailed route (settings of r08's session) left 295 spacing
and short violations, all on M4 and M6 at the partitions' west pins. The
report's lines read as follows.

::

    violation type: Metal Spacing
        srcs: net:_016697_ inst:u_chan_0
        bbox = (88.5600, 3.7680) - (88.6440, 3.7920) on Layer M4

The abstract of r04 merged each pin with the partition's own wires beside it
into one obstruction from x = 0 to 0.084 um along the whole west edge. That
bar is wider than 24 nm, so the kit's spacing table asks 72 nm from it, and
every top wire that reached a pin on its own track broke the rule. The
partition's router had also run wires on the free tracks between the pins
up to the edge, to reach the short pins from the side.

The partition's pins now reach 1.0 um into the block, and its own wires
keep out of the outer 0.8 um of the west and east edges. Every layer is
blocked there, and on M4 and M6 each track that carries no pin is blocked
by a shape one wire wide, so that the pins keep the ordinary 24 nm spacing.
The abstract keeps exact shapes within 1.5 um of the edge and closes the
inside, ``flow/abstract.py`` takes the pins' own metal out of its
obstructions, and it fails when any other shape lies in a band. On the
abstract of r04 it fails with 3,616 shapes, and on this run's it passes.

Of the 5,464 hold buffers of r04, 2,464 followed scan flops (shift paths
from one flop's output to the next one's scan input), 1,279 sat on the
``wd_data`` inputs, 478 on ``mc_rsp_data`` and the rest inside the logic.
The west inputs were held to a minimum input delay of zero, although each
is launched by a top register whose clock to output is at least 24.7 ps at
FF. The west budgets are now 15 ps for inputs and -6 ps for outputs, as the
specification derives them, and hold is repaired to 6 ps beyond the limit
instead of 10. The outline is sized for 58% of the routed cells, with the
growth over the scan-ready cells measured in this run (12.4%).

The figures before and after follow.

===================  ==================  ==================
Figure               r04                 r10
===================  ==================  ==================
Die                  84.24 x 84.24 um    88.56 x 88.56 um
Cells, routed        27,402              27,007
Hold buffers         5,464               5,124
Cell area            4,385.4 um2         4,367.7 um2
Utilization, routed  65.1%               58.5%
Setup WNS, SS        0.0 ps              0.0 ps
Hold WNS, FF         +4.1 ps             +5.9 ps
clk_core insertion   192.0 ps, 12.2 ps   198.1 ps, 9.6 ps
clk_ch insertion     252.2 ps, 4.5 ps    250.3 ps, 4.5 ps
Router violations    0                   0
Abstract pin bands   closed              open, checked
===================  ==================  ==================

The figures are the flow's own reports at the final stage. The hold buffers
fell by 6% only: 2,156 still follow scan flops and 1,092 sit on
``wd_data``, where each input feeds three write-data buffer registers. The
sign-off command was not run on this partition in this record.
