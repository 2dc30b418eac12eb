.. ==============================================================
.. r20_top_clock_balance.rst  top clock balanced to routed leaves
.. ==============================================================

r20 Top clock balanced for the routed partitions
================================================

Run r19 left the insertion delay set by the top's latest leaves, registers
and SRAMs on BUFx4 leaves that also drove an SRAM clock pin, and the two
sides of the balance 28.9 ps apart once routed. Run r20 made three changes
to the top's clock tree stage (commit 7ac6f90):

* every register-tree leaf that takes an SRAM clock pin is driven by a
  BUFx12f (``clock(sram_leaf_buffer)``);
* the trunk's entry cell is a BUFx16f, whose 2.3 fF input loads the root
  mux a third as much as the INVx13 of r19;
* the top's leaves are balanced to the partitions' leaves plus 15 ps
  (``clock(trunk_allowance)``), part of the 24.6 ps by which the routed
  partitions' leaves came after their estimate in r19.

The run was built with the partition view of r15, which timed ``mc_clk``
through the divider. That view was taken back afterwards (commit 5ff979d),
since it left the controller ports without a clock in shift mode: this
run's flow read -445.7 ps of hold at ``u_chan_6/mc_rsp_id[3]`` in shift and
879 ns of total negative hold slack, and its repair on the routed wires put
in about 28,000 hold buffers there (99,560 cells after detailed route
against 71,397 at global route). Its clock figures do not depend on the
view. The flow's figures at the slow corner follow.

==============================  ============  ============  =============
Figure, func SS                 r19 routed    r20 tree      r20 routed
==============================  ============  ============  =============
Partition pins                  348.0 ps      276.5 ps      308.0 ps
Partition leaves                536.4-557.9   469.0-480.0   498.0-514.0
Top leaves                      498.6-588.6   488.2-545.3   479.0-532.0
Top mean less partitions' mean  -28.9 ps      +27.1 ps      -11.6 ps
clk_core insertion (largest)    588.6 ps      545.3 ps      532.0 ps
==============================  ============  ============  =============

The project's flat clock check (``make check-clocks``) passed on this
database at the slow corner:

::

    clk_core  insertion    532.0 ps, limit  600 ps  PASS
    clk_core  skew          53.0 ps, limit  100 ps  PASS
    clk_ch    insertion    562.6 ps, limit  710 ps  PASS
    clk_ch    skew          12.4 ps, limit  100 ps  PASS
    clk_ch    spread of the partitions' means    7.4 ps, limit  100 ps  PASS

At FF the top's mean leaf stood 27.2 ps before the partitions' (292.8
against 320.0 ps). The top's tree takes its delay in six BUFx4 delay
cells, whose delay shrinks more from SS to FF than the trunk's inverters
and the partitions' own trees do, so a balance made at SS leaves the top
early at FF.

Flat timing (``make check-flat-timing``) failed three of its four runs:

::

    func  SS  hold  WNS  -11.2 ps  mc6_rsp_id[3] -> u_chan_6/u_port.rsp_id_q[3]
    func  FF  hold  WNS  -29.8 ps  TNS -36392.7 ps, same path
    shift FF  hold  WNS  -21.2 ps  u_rob.s2m_drs_data[443] -> s2m_drs_data[443]

The controller inputs failed because the top's constraints defined each
clk_chN on its port with the clk_core port as source, so flat its latency
ran through the partition clock mux's consensus term, 85 ps early, as r15
found in the view. With the divider's clock pin as source, as the
partition's own constraints have it, the same path read +9.7 ps at FF
(commit fe34f94, checked on this database). The shift-mode outputs fail
because their budget counts from the mean clk_scan arrival over all chain
registers, which flat are mostly the partitions', while the top's output
registers lie 27 ps earlier at FF, as above. Nothing in this record was
run through the sign-off command.
