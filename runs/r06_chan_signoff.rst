.. ==============================================================
.. r06_chan_signoff.rst  full sign-off run of the partition
.. ==============================================================

r06 Sign-off of the channel partition
=====================================

The sign-off command was run in full on the routed partition of r04, and its
figures were recorded in ``runs/signoff.csv``. The first full run failed its
bench-based checks because the partition's design file listed only the
workload run, so coverage, mutants and the gate-level runs saw one run; all
twelve are now listed and those checks were run again on the bench of r05
with the sharper checks that the top's mutants called for.

The verdicts of the two runs follow.

::

    PASS  lock, design, placement, size, grid, structure, crossings,
          equiv, rtl, lvs, drc, electrical, parasitics, corners, slack,
          routing, exceptions, constrained, clocks, sdc, power, ir
    PASS  bench 15 of 15, coverage 3 of 3, gatesim 24 of 24 (second run)
    FAIL  mutants: all 80% (at least 85), 24 of 30 caught; control passed
    N/A   frozen, macros, antenna, rebuilt, levels, goals, faults

The main figures follow.

=======================  ==================  =========
Figure                   Value               Limit
=======================  ==================  =========
Setup slack, SS and FF   0.000 ns            0
Hold slack, worst        +4.7 ps (shift FF)  0
Port skew, clk_core      5.9 ps at SS        50 ps
Power on the workload    8.06 mW
Static IR drop           0.173% (1.21 mV)    1%
Cell area                4,354.2 um2
Utilization              65.1%               58% plan
=======================  ==================  =========

The mutants that survive all lie in channel 0, the instance that the check
draws from: the slot of a read flushed by a channel reset, the id match of
a returning line, the address of the queue's wait-id table, and bit 26 of
the channel line address. The bench resets channels 3, 5 and 1 but never
channel 0, and does not reach that address bit there, so these mutants
call for stimulus in channel 0.
