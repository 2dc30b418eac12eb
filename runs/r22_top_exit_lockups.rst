.. ==============================================================
.. r22_top_exit_lockups.rst  exit lockups open while the clock is high
.. ==============================================================

r22 Top exit lockups, and flat hold at the controller and link ports
====================================================================

Run r21 passed the flat clock check (clk_core insertion 558.6 ps at SS)
but its flat timing missed hold in three runs of four: shift SS by 24.2 ps
and shift FF by 13.6 ps at the lockup latch of a partition exit
(``scan_lockup_13_0/D``), and func FF by 13.3 ps at output ports. Run r22
rebuilt both levels from a new build folder at commit 4457b07 with one
change: the lockup latch at each partition exit of the top's chains is a
DHLx1, open while the top's clock is high, in place of a DLLx1
(``scan(exit_lockup_cell)``). In shift the partitions' last flops launch
up to 130 ps before the top's leaves, and the DLLx1 was still open when
the new bit came; the DHLx1 holds the old bit over the top's edge and
passes the new one after it. The chains keep their length, since either
latch passes its bit within the same shift cycle.

Layout
------

The partition was rebuilt identical to r21. The top's stages gave the
figures below (``build/mrt_top/reports/*_summary.txt``).

==============  ========  ===========  ============  ============
Stage           Cells     Area (um2)   Hold, SS      Hold, FF
==============  ========  ===========  ============  ============
Clock tree      75,011    79,052.9     +16.7 ps      +10.4 ps
Global route    79,552    79,557.1     +2.8 ps       -7.8 ps
Detailed route  105,638   81,085.2     +26.6 ps      +10.2 ps
ECO             105,638   81,085.2     +26.6 ps      +10.2 ps
==============  ========  ===========  ============  ============

Setup stands at 0.0 ps in every mode and corner; the router reports no
violation. The ECO stage found 19 ends at exactly 0.0 ps, each the data pin
of a latch that borrows time (the scan lockups and three clock gate
latches), and changed nothing.

Flat clocks and timing
----------------------

``make check-clocks`` passed: clk_core insertion 555.4 ps, skew 51.2 ps;
clk_ch insertion 598.2 ps, skew 14.4 ps; the clk_ch means of the eight
partitions spread by 9.4 ps. The top's mean leaf stood 21 ps before the
partitions' at SS (519.0 against 535.4 to 545.6 ps) and 30 ps before at FF
(311.1 against 338.8 to 345.7 ps). At the tree the top was aimed 15 ps after
the partitions' estimate; once routed the partitions' leaves came 31.5 ps
later than estimated and the top's mean 15.5 ps earlier.

``make check-flat-timing`` gave the following.

==========  =============================  ================================
Run         r21                            r22
==========  =============================  ================================
func SS     pass                           pass, hold +12.5 ps
func FF     hold -13.3 ps                  hold -12.9 ps (TNS -1342.0 ps)
shift SS    hold -24.2 ps, exit lockup     pass, hold +24.8 ps
shift FF    hold -13.6 ps, exit lockup     hold -13.9 ps (TNS -755.7 ps)
==========  =============================  ================================

The exit lockups no longer fail. What remains falls in two classes:

::

    func FF   -11.8 ps  u_chan_6/u_port.req_addr_q[21] -> mc6_req_addr[21]
    func FF   -12.9 ps  u_rob.s2m_drs_data[361] -> s2m_drs_data[361]
    shift FF  -13.9 ps  u_rob.s2m_drs_data[...] -> s2m_drs_data[...]

Controller outputs. Flat, the top's constraints defined each clk_chN on
its ``mcN_clk`` port, a second clock beside the partition's own divided
clock that launches the output registers, so the analysis took back none
of the pessimism of the clock path that both share, from the clock port
through the trunk, the divider and the root of the partition's
``mc_clk`` tree (the path report shows a common-path credit of 0.0 ps).
The partition's own constraints time the same ports against clk_ch at
``mc_clk``, and its run passes them. The top's constraints now define
clk_chN flat as the partition does and time the ports against it at
``mcN_clk`` (commit 8333f40). On the r22 database the controller outputs'
flat hold at FF went from -11.8 ps to +38.2 ps, and func FF was left with
the link outputs alone (TNS -637.0 ps); the clock figures were unchanged.

Link outputs. Their hold counts from the mean clk_core (or, in shift,
clk_scan) arrival at the block's registers. Flat, that mean is mostly the
partitions' (50,000 of 63,000 leaves), and the top's output registers,
whose leaves stood 24.3 ps before it at FF, launch early; through the
partition's timing view the mean is the top's own, and the flow's repair
saw the outputs met. The seven BUFx4 delay cells ahead of the top's tree
lose more of their delay from SS to FF than the trunk and the partitions'
trees (runs r20, r21), so the FF offset is the larger. Two changes were
made for the next run (commit 84ebb10): the trunk allowance of the tree
stage goes from 15 to 40 ps, which adds an eighth delay cell and takes the
top's leaves to the partitions' at SS, and hold repair holds the link
outputs 30 ps longer than their budget asks, against the same reference
register (``checks(hold_extra)``).

Nothing in this record was run through the sign-off command.
