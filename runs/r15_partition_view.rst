.. ==============================================================
.. r15_partition_view.rst  partition timing view against its own paths
.. ==============================================================

r15 Partition timing view against the partition's own timing
=============================================================

In r12 the sign-off command read the top through the partition's timing
view at setup -167.1 ps at SS (write data into ``u_chan_7``) and hold
-110.3 ps at SS and -76.7 ps at FF (``u_chan_4``'s return beats into
``u_rob``), where flat timing read the same crossings as met. This record
compares the view with the partition's own timing, and the top's reading of
the view with the same top once its clock trunk is annotated.

The source is the routed partition database of r12: its final database, the
final SPEF of each corner and the views written from them. The flow's
``flow/views.tcl`` before this record's change writes the same slow view
from that database again, byte for byte. Each figure below comes from ``scripts/view_arcs.tcl``, which
looks the view up at the slews and loads that the top gives the pins (SS:
clk_core 15.5 ps, inputs 84.3 ps, outputs 1.84 fF; FF: 8.8 ps, 58.4 ps and
2.0 fF, from the r12 sign-off paths). For an input the figure is the data
path from the pin plus the setup or hold time less the capture clock's
latency, and for an output the clock-to-output time. The partition is timed
with its own constraints, propagated clocks and SPEF, once with its 5%
derates and once without. The new view is that of section 3.

1 Figures at SS
===============

The figures at SS, in ps, are listed below.

==============  =======  =======  =========  ==========  ========
Pin             Figure   r12      Partition  Partition   New view
                         view     derated    underated
==============  =======  =======  =========  ==========  ========
wd_data[241]    setup    -36.4    -36.4      -50.5       -36.4
wd_data[241]    hold     115.0    115.0      100.4       115.0
wd_data[104]    setup    -48.1    -47.9      -61.3       -48.1
wd_data[104]    hold     125.7    125.7      111.7       125.7
wd_valid        setup    57.8     57.8 *     n/a         57.8
rd_data[3]      late     321.7    337.5      321.5       321.7
rd_data[3]      early    299.6    284.7      299.7       299.6
rd_valid        late     324.0    340.0      323.8       324.0
rd_valid        early    304.9    289.7      305.0       304.9
mc_req_valid    late     479.6    503.3      479.3       479.6
mc_rsp_valid    setup    179.2    179.1      150.2       179.2
mc_clk          late     166.2    263.2      250.7       250.9
mc_clk          early    142.5    205.0      215.8       209.5
==============  =======  =======  =========  ==========  ========

``wd_valid`` ends at the enable latches of the write-line clock gates. The
figure marked * is the partition's limit through the latch to the gate's
clock gating check: an input delay of 912.2 ps leaves that check at zero
slack, which is 57.8 ps before the edge with the 30 ps uncertainty. The
script's own figure for it (-22.5 ps) stops at the latch and is flagged as a
latch end.

2 Figures at FF
===============

The figures at FF, in ps, are listed below.

==============  =======  =======  =========  ==========  ========
Pin             Figure   r12      Partition  Partition   New view
                         view     derated    underated
==============  =======  =======  =========  ==========  ========
wd_data[241]    setup    -35.0    -35.0      -42.8       -35.0
wd_data[241]    hold     76.0     76.0       67.7        76.0
wd_data[104]    setup    -40.1    -39.8      -47.3       -40.1
wd_data[104]    hold     80.0     79.9       72.1        80.0
rd_data[3]      late     180.9    189.8      180.8       180.9
rd_data[3]      early    172.1    163.6      172.2       172.1
rd_valid        late     185.0    194.1      184.9       185.0
rd_valid        early    172.8    164.2      172.9       172.8
mc_req_valid    late     250.2    262.6      250.1       250.2
mc_rsp_valid    hold     23.5     23.5       9.5         23.5
mc_clk          late     93.2     143.4      136.6       136.7
mc_clk          early    80.2     111.6      117.5       116.1
==============  =======  =======  =========  ==========  ========

3 Causes ruled in and out
=========================

The view's check arcs equal the partition's derated paths, and its delay
arcs its underated paths, within 0.3 ps at both corners, except at
``mc_clk``. Each suspected cause is judged below.

============================  ==========================================================
Cause                         Finding
============================  ==========================================================
Derates applied twice         Out. Checks carry the partition's derates once (setup
                              -36.4 against -36.4 derated, -50.5 underated), and the
                              top does not derate checks. Delays are written underated
                              (321.7 against 321.5) and the top derates them once:
                              sign-off's 282.6 ps at ``u_chan_4/rd_data[3]`` is 0.95
                              of the view's 297.5 ps at that load.
Uncertainty in the arcs       Out. Setup -36.4 and hold 115.0 equal the paths without
                              the 30 and 8 ps uncertainty.
Partition insertion           In the arcs once, as the top expects. The setup arc of
                              ``wd_data[241]`` is 104.8 ps of path plus 31.7 ps setup
                              less 172.8 ps of capture latency. The top's tree
                              balances its leaves to the pins' arrival plus the
                              partition's own mean insertion (198.1 ps at SS).
Slew and load extrapolation   Out. The view's tables reach 317 ps of clock slew, 320 ps
                              of input slew and 23.04 fF of load. The top gives at most
                              100.4 ps at a partition input (``u_chan_7/wd_data[370]``)
                              and 6.5 fF of 23.04 fF at an output (sign-off's worst
                              capacitance slack, SS).
View corner                   Out. Each corner is written in a session of its own with
                              its own cells and SPEF. The fast view's clock-to-output
                              is 162.4 ps against 284.6 ps slow at zero slew and the
                              least load, and the sign-off command read
                              ``mrt_chan_fast.lib`` at FF.
Pessimism credit              Out, 0 ps lost. The top's tree and the trunk branch apart
                              at the root buffer, so the flat design and the view take
                              the same credit there: 22.2 ps at SS and 12.5 ps at FF.
Forwarded clock               In, at ``mc_clk`` only: the late arrival 84.5 ps and the
                              early one 73.3 ps before the partition's at SS (43.4 and
                              37.3 ps at FF). Fixed in section 5.
============================  ==========================================================

4 Cause of the top's misses
===========================

The r12 top named each trunk net after its buffer (``clock_trunk_0_0`` and
so on). The sign-off command's timer took the nodes of those nets in its
extracted SPEF for pins of the buffers and left the eight trunk nets
without wires.

::

    [WARNING STA-1652] .../parasitics/SS.spef line 2383353, pin clock_trunk_0_0:97 not found.
     2    3.2871    0.0098    0.0179    0.1647 ^ clock_trunk_0_0/Y (BUFx16f_ASAP7_75t_L)

The partitions' clock pins were therefore timed at 201.9 ps at SS (122.3 ps
at FF) instead of about 400 ps, while the top's own leaves, balanced to the
routed trunk, came at about 600 ps. The sign-off command's layout and
parasitics of r12 were timed again in OpenROAD with the r12 view, as read
and with the trunk nets renamed in the database and in a copy of the SPEF.
The trunk nets have had names of their own in the flow since r14.

==============================  ===========  ===============
Figure, r12 view                As read      Trunk annotated
==============================  ===========  ===============
Setup WNS, SS                   -167.1 ps    0.0 ps
Hold WNS, SS                    -110.3 ps    +27.1 ps
Hold WNS, FF                    -76.7 ps     +10.4 ps
wd_data[241] into u_chan_7, SS  -167.1 ps    +38.8 ps
u_chan_4 rd_data[3], hold, SS   -110.3 ps    +96.1 ps
u_chan_4 rd_data[3], hold, FF   -76.7 ps     +81.0 ps
u_chan_7 clock pin, early, SS   201.9 ps     398.1 ps
==============================  ===========  ===============

The annotated figures equal the flow's own final report of the top (setup
0.0 ps, hold +27.3 ps at SS and +10.6 ps at FF) within 0.2 ps. The view
is not the cause.

5 Forwarded clock in the view
=============================

The timing model took the arc from ``clk_core`` to ``mc_clk`` through the
clock mux's consensus term, by which ``clk_core`` reaches the mux output in
this mode too, and not through the divider register, so the top saw each
``clk_chN`` about 85 ps early at SS. A second model written in the same
session, with the divided clock removed and the mux's ``clk_core`` arcs
disabled, gave the view a rising-edge ``mc_clk`` arc through the divider,
whose late arc is within 0.2 ps of the partition's and whose early arc is
6.3 ps (SS) and 1.4 ps (FF) earlier. Every other arc was unchanged.

The top's controller ports, timed as in section 4 with the trunk annotated,
moved as below at SS.

==============================  ===========  ===========
Figure, SS                      r12 view     New view
==============================  ===========  ===========
mc4_clk arrival, early:late     538.6:637.9  612.5:730.2
Setup, worst controller output  +543.6 ps    +618.4 ps
Setup, worst controller input   +207.7 ps    +115.2 ps
Hold, worst controller output   +183.2 ps    +90.7 ps
Hold, worst controller input    +58.1 ps     +132.9 ps
==============================  ===========  ===========

The r12 view was thus 92.5 ps optimistic for input setup and output hold at
the controller ports, which meet both on the divider's arc too.

The divider's arc was taken out again after run r20. In shift mode the
partition's clock mux passes clk_scan to ``mc_clk`` through the very term
that the first model follows, and the top's shift constraints time the
controller ports against that pin. A rising-edge arc carries no clock, so
those ports lost their reference: the top read -445.7 ps of hold at
``u_chan_6/mc_rsp_id[3]`` in shift, and 879 ns of total negative hold slack
over the controller inputs. One view cannot hold both modes' paths, so
the view keeps the mux's arc, and its func figures at the controller ports
stand 92.5 ps optimistic, as listed among the open items.

6 Not measured
==============

The sign-off command was not run again: the top's figures above come from
its r12 layout and parasitics timed in OpenROAD. Flat timing was not run
again. The typical view and the top's own views, whose ``mgmt_clk`` may take
the same path through its mux, were not compared. The wd_valid latch limit
was measured at SS only. The new views were written from the r12 database
only, not from the partition now being built.
