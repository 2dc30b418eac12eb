.. ==============================================================
.. r19_top_trunk_inverters.rst  trunk of inverters
.. ==============================================================

r19 Partition trunk of inverters
================================

An INVx11 driving 60 um of M6 and the next inverter's input takes about
17 ps at SS against 24 ps for a BUFx12f, which is two inverters in one
cell. In r19 every cell of the trunk is an inverter (INVx13 at the levels
and the entry, INVx11 as repeaters, ten in each path), and the entry adds
one repeater whenever the count would leave the clock inverted at the
partition pins. The path from the root mux to ``u_chan_3/clk_core`` read
as follows at the tree.

::

    _042485_/Y (OA222x2, root mux)             50.5   88.8
    clock_trunk_entry/Y (INVx13)               13.8  102.6
    clock_trunk_repeater_entry_1/Y (INVx11)    19.4  121.9
    clock_trunk_repeater_entry_2/Y (INVx11)    15.1  137.0
    clock_trunk_0_0/Y (INVx13)                 21.5  158.6
    clock_trunk_repeater_1_0_1..3/Y (INVx11)   51.0  209.6
    clock_trunk_1_0/Y (INVx13)                 21.6  231.3
    clock_trunk_repeater_2_1_1/Y (INVx11)      17.8  249.1
    clock_trunk_2_1/Y (INVx13)                 21.5  270.6
    u_chan_3/clk_core                          13.8  284.4

The figures of the flow's own reports at the slow corner follow.

==============================  ============  ============  =============
Figure, func SS                 r18 routed    r19 tree      r19 routed
==============================  ============  ============  =============
Partition pins                  402.6 ps      323.4 ps      348.0 ps
Partition leaves                593.5-607.8   515.9-526.8   536.4-557.9
Top leaves                      553.1-637.6   512.4-587.3   498.6-588.6
Top leaves, mean                572.1 ps      526.7 ps      517.2 ps
clk_core insertion (largest)    637.6 ps      587.3 ps      588.6 ps
==============================  ============  ============  =============

The trunk gained 55 ps and the partitions' leaves 50 ps. Two things were
left. The insertion delay was now set by the top's own latest leaves,
every one of them a register or SRAM on a BUFx4 leaf that also drove an
SRAM clock pin (leaves 710, 761, 762, 38 and 763 of the register tree, 610
to 634 ps late-derated). And once routed, the partitions' leaves came 24.6
ps later than estimated and the top's mean leaf 9.5 ps earlier, so the two
sides, balanced at the tree, stood 28.9 ps apart. The entry inverter also
loaded the root mux with 7.2 fF, which slowed the mux by 15 ps. The next
run drives the SRAM-loaded leaves with a BUFx12f, makes the entry a
BUFx16f, and aims the balance at the partitions' leaves 15 ps later than
their estimate. This run was not put through the sign-off command.
