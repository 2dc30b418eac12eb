.. ==============================================================
.. r32_partition_test_clock_delay.rst  one partition view for both modes
.. ==============================================================

r32 Partition test clock delayed as the divider
===============================================

In run r24 the top read hold through the partition's timing view in shift
mode 37.2 ps short at FF at the controller response inputs (2,120 ends),
where flat timing of both netlists passed at +3.6 ps. The view is written
from the functional constraints, in which the clk_ch registers and
``mc_clk`` take the clock through the divider register, and the top reads
the same view in shift, in which the test clock passes the clock mux alone.
The two legs differed by the divider's clock to output and its inverter,
35.7 ps at SS and 18.1 ps at FF at the clock tree stage.

Change
------

The clock tree stage of the partition (``flow/cts.tcl``) now puts BUFx2
cells beside the mux on its test leg, one at a time, until the clk_ch
registers' mean arrival in shift stands within half a cell of its
functional value at the slow corner (settings ``clock(test_delay_cell)``
and ``clock(test_delay_limit)``). The cells drive both test inputs of the
mapped mux (OA222), the consensus term's input too. The timing model takes
its ``clk_core`` to ``mc_clk`` arc through that term, so the arc now
carries the divider's latency in both modes. No RTL changed.

The report ``reports/5_2_cts_test_delay.txt`` gives the steps:

.. code-block:: text

   0 delay cells, slow  clk_ch leaves: func 260.0 ps, shift 224.3 ps, apart 35.7 ps
   0 delay cells, fast  clk_ch leaves: func 141.9 ps, shift 123.8 ps, apart 18.1 ps
   4 delay cells, slow  clk_ch leaves: func 258.5 ps, shift 256.7 ps, apart 1.9 ps
   4 delay cells, fast  clk_ch leaves: func 140.9 ps, shift 141.7 ps, apart -0.8 ps

A first try tied the consensus input high instead, which removes the term.
The view then had no ``mc_clk`` arc at all (STA-9716, no timing group), so
the term stays and is delayed with the other test input.

Results
-------

On the routed partition, one mode and one corner a session, from the
partition's clock pin, midway between early and late:

=====================================  ==========  ==========  ==========  ==========
Figure                                 func SS     shift SS    func FF     shift FF
=====================================  ==========  ==========  ==========  ==========
clk_ch registers, mean of 614          248.3 ps    245.8 ps    135.4 ps    135.8 ps
``mc_clk``, late arrival               271.5 ps    271.9 ps    146.9 ps    147.2 ps
=====================================  ==========  ==========  ==========  ==========

The paths through one controller input and one output pin of partition 7,
read through the view and flat (``make flat-paths``), on the top of run r34
at FF:

=============================================  ==========  ==========  ==========  ==========
Path, FF                                       func view   func flat   shift view  shift flat
=============================================  ==========  ==========  ==========  ==========
Hold, ``mc7_rsp_id[3]`` into the partition     +77.1 ps    +27.4 ps    +27.0 ps    +26.0 ps
Hold, ``u_chan_7/mc_req_addr[0]`` to the port  +64.2 ps    +90.4 ps    +64.2 ps    +90.4 ps
Setup, ``u_chan_7/mc_req_addr[0]``             +896.1 ps   +920.1 ps   +5,746.1    +5,770.1
=============================================  ==========  ==========  ==========  ==========

In shift the view and flat timing agree within 1.0 ps at the input, where
in r24 they stood 40.8 ps apart. At the output both modes show the same
26.2 ps between view and flat: flat takes back the pessimism of the clock
path that the forwarded clock and the launching register share inside the
partition, which a timing model cannot hold, and the view only that of the
top's trunk. At the input in the functional mode the view credits the
trunk's common path (46.7 ps), since the top's constraints define
``clk_ch7`` on the port there, while flat timing, whose input delay counts
from ``mc7_clk`` as a reference pin, credits none, and is 49.7 ps more
pessimistic than the view. Both are met.

The partition's sign-off slack check passes (42 of 42 items, hold +6.0 ps
worst, on the partition of this run before r33 and r34 changed its hold
repair).

Weakness
--------

The place-and-route tool infers a clock gating check between the two
inputs of the mux's consensus term in the functional mode, where the
delayed test clock now comes after the divided clock: the flow's reports
show it as a hold miss of about 20 ps at SS and 15 ps at FF
(``u_chan_N/_20150_/C2``), and the flat check lists it among the gating
checks that it leaves to each level. The term never sets the mux's output
while the select is steady, and the sign-off command's timing infers no
such check at that cell; the flow's repair leaves it out (run r33).
