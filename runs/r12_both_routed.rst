.. ==============================================================
.. r12_both_routed.rst  both levels routed, sign-off and own checks
.. ==============================================================

r12 Both levels routed to GDS and views
=======================================

Both levels were built by ``make mrt_chan-route mrt_chan-views
mrt_top-route mrt_top-views`` at eight threads on the flow of commit
8b714a3 (the RTL frozen at 996ee4e), after the pin bands and hold budgets
of r10 and the spine, pin, grid and trunk changes of r11. The partition
came out as in r10 with the controller inputs held 50 ps longer, and the
top routed with no router violation. The sign-off command was then run in
full on each level, and the project's own checks on the routed databases.

The flow's own figures at the final stage follow.

======================  ==================  ==========================
Figure                  mrt_chan            mrt_top
======================  ==================  ==========================
Die                     88.56 x 88.56 um    179.28 x 746.82 um
Cells, synthesized      20,283              43,041 (partitions apart)
Cells, routed           27,434              101,142
Cell area               4,402.3 um2         80,522.2 um2 with macros
Utilization             58.5% (own check)   60.7% (flow)
Setup WNS, SS and FF    0.0 ps              0.0 ps
Hold WNS, SS / FF       +24.8 / +6.4 ps     +27.3 / +10.6 ps
Global route overflow   0                   36 cells, one track each
Router violations       0                   0
clk_core insertion      198.1 ps, from pin  541.7 ps (523.3 to 608.4)
clk_ch insertion        251.2 ps, from pin  partitions' pins at 406.6 ps
======================  ==================  ==========================

The top's global route left 36 routing cells one track over capacity; the
detailed router placed every wire with no violation. Hold in shift mode
reads about -4.9 ns in the flow's own reports at both levels: the timer
takes each partition's clock mux for a clock gate in shift, which the
sign-off command's timer does not, and the flat timing check lists as a
gating check.

The project's checks on the routed databases gave the following.

========================================  ===============  ====================
Check                                     Figure           Limit
========================================  ===============  ====================
clk_core insertion, flat, SS              614.2 ps         600 ps, FAIL
clk_core skew, flat, SS                   90.8 ps          100 ps
clk_ch insertion, flat, SS                662.4 ps         710 ps
clk_ch skew / spread of partition means   20.0 / 15.0 ps   100 ps
Flat setup, func SS                       -37.2 ps         0, FAIL
Flat hold, func FF                        -33.8 ps         0, FAIL
Flat hold, shift FF                       -34.6 ps         0, FAIL
Flat setup and hold, shift SS             met
Partition utilization, routed DEF         58.5%            58% +- 1
SLVT share, partition                     1.7%             28%
========================================  ===============  ====================

The clock tree was balanced on estimated wires, where the partition trunk
reached the partitions' pins at 346.5 ps. Routed and extracted, the trunk
took 406.6 ps, so the partitions' leaves (588.7 to 614.2 ps) came about
60 ps after the top's own (mean 541.8 ps). That is the cause of the
insertion miss and of the flat hold misses at FF, where the top's link
output registers launch up to 100 ps before the mean that the port budget
counts from. The worst trunk segment, 93 um long, took 102.5 ps. The tree
builder had also put one buffer on the clock port's net and one between the
root mux and the root buffer, 52 ps together; run r13 took them out again.
The flat setup miss is on the three paths from ``s2m_ndr_ready`` into the
completion queue, whose input budget counts from a mean clock arrival that
the late partition leaves move later in the flat design.
