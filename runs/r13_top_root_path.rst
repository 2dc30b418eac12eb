.. ==============================================================
.. r13_top_root_path.rst  root path of the top's clock, attempt
.. ==============================================================

r13 Root path of the top's clock
================================

In r12 the flat clk_core insertion was 614.2 ps against the 600 ps cap. The
clock path from the port to the partitions' pins read as follows at SS.

::

    clk_core (in)                             13.1
    clkbuf_leaf_0_clk_core/Y (BUFx6f)         27.2
    _042485_/Y (OA222x2, root mux)            47.3
    clkbuf_0_clock_root27399/Y (BUFx12f)      24.5
    clock_root_buffer27399/Y (BUFx16f)        31.6
    clock_trunk_entry/Y (BUFx16f)             35.1
    clock_trunk_0_0/Y (BUFx16f)               80.6
    clock_trunk_1_0/Y (BUFx16f)              102.5
    clock_trunk_2_0/Y (BUFx12f)               56.5
    u_chan_0/clk_core                          7.9    426.2 from the edge

The tree builder had buffered the clock port's net into the root mux and the
mux's output into the root buffer, although each drives one pin. The top was
built again from the tree on (commit 9f073f6) with those two buffers taken
out after the tree was built. The root mux then drove the root buffer over
a long wire itself (79.1 ps), and the figures moved as follows.

=============================  ===========  ===========
Figure, SS, final stage        r12          r13
=============================  ===========  ===========
Partition pins                 406.6 ps     390.5 ps
Partition leaves, latest       615.7 ps     599.2 ps
Top leaves                     523.3-608.4  518.3-604.3
Top leaves, spread             85.1 ps      86.0 ps
=============================  ===========  ===========

The gain was 16 ps at the partitions and 4 ps at the latest top leaf, not
enough for the cap with any margin, and the balance between the top's
leaves and the partitions' stayed as poor. The change was taken back, so
that the flow on main builds the database of r12 that was signed off. The
cause to work on is the trunk: its estimate at the tree (346.5 ps to the
pins) is 60 ps short of its extracted delay, so the top's leaves are
balanced to partition leaves that arrive later once routed. Pricing the
trunk's wide-wire rule in the estimate, or balancing the tree again on
global-route wires, and repeaters on the 93 um and 186 um segments are
the next attempts. This run was not put through the sign-off command.
