.. ==============================================================
.. r04_chan_routed.rst  channel partition routed and signed off in part
.. ==============================================================

r04 Channel partition routed
============================

The partition was taken from its placement (r02, at ``QUEUE_DEPTH`` 28)
through scan stitching, the clock tree, global and detailed routing, fill and
GDS, and its views were written for the top. Both functional and shift modes
at SS and FF were loaded for repair from the clock tree on, with a 10 ps hold
margin.

Two faults of the first clock tree decided the flow. The generated clk_ch was
first defined from the ``clk_core`` port, and the mapped clock mux let
``clk_core`` reach clk_ch through its test input as well, so the clk_ch
source latency ran from 32 to 401 ps and showed 449 ps of false skew and
480 ps hold misses. clk_ch is now generated from the divider's clock pin. The
write-line clock gates then failed hold and port skew until each gate's latch
was moved onto its AND gate's clock net.

The results of each stage follow.

==============  ======  ===========  ==================  ================  ========
Stage           Cells   Utilization  Setup SS / FF (ps)  Hold SS / FF (ps)  Overflow
==============  ======  ===========  ==================  ================  ========
Placed (r02)    21,714  59.2%        0.0 (SS only)       -9.9, ideal       none
Clock tree      26,861  64.6%        0.0 / 0.0           +23.0 / +9.4      none
Global route    27,402  65.1%        0.0 / 0.0           +22.1 / +8.5      0
Final           27,402  65.1%        0.0 / 0.0           +15.6 / +4.1      0
==============  ======  ===========  ==================  ================  ========

The router left no violation. The clock trees at SS are listed below.

========  ==========  ========  ===========
Domain    Insertion   Skew      Plan share
========  ==========  ========  ===========
clk_core  192 ps      12.2 ps   250 ps
clk_ch    252 ps      4.5 ps    300 ps
========  ==========  ========  ===========

The sign-off command was then run on the routed partition. These lines are
from its report.

::

    PASS  placement    4 of 4      PASS  grid         7 of 7
    PASS  size         2 of 2      PASS  structure    7 of 7
    PASS  crossings    5 of 5      PASS  equiv        5 of 5
    PASS  lvs          7 of 7      PASS  electrical  13 of 13
    PASS  parasitics   3 of 3      PASS  corners     11 of 11
    PASS  slack       42 of 42     PASS  routing      6 of 6
    PASS  drc          3 of 3      PASS  rtl          5 of 5
    PASS  exceptions   3 of 3      PASS  constrained 19 of 19
    PASS  clocks      13 of 13     PASS  sdc         20 of 20
    ERROR bench, coverage, mutants, gatesim, power, ir: the bench does not
          build (the top's SRAM models had no [[macro]] entry here)
    ERROR record: runs/signoff.csv missing
    figures: setup_slack_ns=0 hold_slack_ns=0.004723 cell_area_um2=4354.2

The configuration now names the SRAM models. About 4,650 hold buffers were
added, 17% of the cells, mostly on west-port inputs captured directly under a
minimum input delay of zero with 5% derates on about 200 ps of insertion, and
they raise the utilization from 58.8% at placement to 64.6% after routing
(cells over row area by the floorplan check; 65.1% in the flow report),
against the plan's 58%. The ``div_run`` input has only tens of picoseconds of
setup left, because the divider is clocked about 190 ps ahead of the mean
clock arrival at the port registers.
