.. ==============================================================
.. r11_top_route.rst  top routed: spine, pins, grid and trunk
.. ==============================================================

r11 Top routed through the partition column
===========================================

The top was taken from synthesis through detailed route five times on the
partition of r10, with one cause mended between runs. The runs are named
a to e here, in order.

Run a, on the RTL of r08 with the wider port strip and SRAM pin channels,
reached detailed route with no signal violation at the partitions' pins,
which the open pin bands of r10 had cured. Global route still reported 253
congested cells over the write-line column south of the centre line, and the
router left 12 cut-spacing violations on V6, all on VSS, as below.

::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (89.2940, 87.8890) - (89.3260, 87.8970) on Layer V6

The top's own M6 straps ran across the partition column and, in every third
channel, stood 0.2 um from a partition's top strap, so their vias to the
same M7 strap came within the cut spacing. Its clock tree was also lopsided:
the delay cells ahead of the register tree stood at the first of their
loads, 110 um north of the centre, so the south half's leaves came about
110 ps late on global-route wires (up to 702 ps in r08).

Run b took the RTL that merges the return beats along the column and the
spine widened to 13 um, from the wire count in section 8 of the
specification. Global route reported 26 congested cells instead of 253.
Its tree, now centred, still put the top's leaves at 548.5 to 608.0 ps at
the tree and up to 648 ps on global-route wires, with the partition pins at
356 ps against the 300 ps planned for the trunk.

Run c gave the trunk's nets a rule of twice the width and spacing, which
brought the partition pins to 257.6 ps and the top's leaves to 443.2 to
490.1 ps at the tree. Taking the top's M5 and M6 straps off the whole column
then cut the column's M7 straps off from the rest of the grid
(``PSM-0069``), so the M6 straps cross the channels again, 1 um clear of
each partition. Detailed route of run d then left 12 end-of-line faults and
extraction found 14 controller ports touching other nets: the router had
moved each east port 2.2 um into the die, over the partition's own wires,
because the partition's 1 um pin held the edge track. Each east port now
takes its partition pin's shape and place exactly.

Run e then left 42 faults, all at two ports of seven partitions
(``mcN_req_addr[22]`` and ``[25]``). Placement's timing repair had put a
buffer between the partition pin and the port that lies on it, so the port
and the pin, on two nets, overlapped at the die's edge. The nets of every
port that lies on a partition pin are now marked do-not-touch in the
database from the floorplan on. In run f the final stage found supply pins
on M1, M2 and M6 at the east edge, where the channels' rows and straps ended;
the top's rows now end 3 um short of the column.

The figures of the runs at the slow corner follow.

=====  ==================  ================  ===============  ==============
Run    Global route        Top leaves at     Partition pins   Detailed route
       congested cells     the tree (ps)     at the tree      faults
=====  ==================  ================  ===============  ==============
r08    12% of the die      491.6 to 583.7    322.8 ps         not run
a      253                 531.1 to 584.9    332.9 ps         12 (V6, VSS)
b      26                  548.5 to 608.0    355.9 ps         not run
c, d   not recorded        443.2 to 490.1    257.6 ps         12, 14 shorts
e      not recorded        479.3 to 526.9    287.4 ps         42
f      not recorded        not recorded      not recorded     0, supply pins
=====  ==================  ================  ===============  ==============

The routed result of these changes is run r12. Nothing in this record was
run through the sign-off command.
