.. ==============================================================
.. r05_bench.rst  first full bench on the RTL
.. ==============================================================

r05 Bench on the RTL
====================

The twelve runs of the top-level bench were run on the RTL of r03 in both
simulators. All pass, in 9 s together in Verilator.

Two runs first failed. In ``test=rst_core`` and ``test=shift`` the bench
expected the link port to stop on the first edge after ``rst_core_n`` falls
and the controller ports to rest at 0 while clk_ch is stopped, and its
controller models left reset with the core reset. The interface
specification states that the reset reaches the link port's registers at the
second clk_core edge after it falls, and that the ``mcN_`` outputs are not
defined until clk_ch has run four start-up cycles, which the integration
notes make the controller ignore. The bench now follows both. It also drove
``rst_core_n`` on the clock edge itself, which the two simulators ordered
differently against the reset synchronizer; the reset now moves a quarter
period after the edge.

The figures of the runs follow.

==================================  ========  ======
Figure                              Measured  Limit
==================================  ========  ======
read_in_per_kcycle                  1000      1000
read_out_per_kcycle                 1000      1000
write_in_per_kcycle                 1000      1000
req_latency_read_cycles             14        18
req_latency_write_cycles            14        18
read_latency_cycles                 11        14
head read with eight returns        11        14
retry_loop_ch_cycles                1         1
requests held with all tables full  472       472
==================================  ========  ======

A later trace of the pipeline stage by stage, with probes outside the
repository, gave 13 core cycles for the request and 12 for the read. The
bench's controller model takes its cycle count after the clk_ch edge has
advanced it, which adds one cycle to the request figure and takes one from
the read figure. Both limits hold on either count; the counting is a listed
weakness of the bench.
