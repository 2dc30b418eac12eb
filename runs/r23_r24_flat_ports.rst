.. ==============================================================
.. r23_r24_flat_ports.rst  flat timing of the ports closed
.. ==============================================================

r23 and r24 Flat timing of the controller and link ports
=========================================================

Run r22 left flat hold at FF short at the controller outputs (-11.8 ps) and
the link outputs (-12.9 ps in ``func``, -13.9 ps in shift), for the two
causes that its record gives. Runs r23 and r24 rebuilt both levels, each in
a build folder of its own, with ``THREADS=8``.

* r23, commits 8333f40 and 84ebb10: flat, the top's constraints define
  clk_chN on the partition's clock mux and time the controller ports
  against it at ``mcN_clk``, as the partition's constraints do; the tree
  stage's trunk allowance goes from 15 to 40 ps, which adds an eighth
  delay cell ahead of the top's register tree; hold repair holds the link
  outputs 30 ps longer than their budget (``checks(hold_extra)``).
* r24, commit 7ab8db0: repair also meets the link ports' setup with 25 ps
  to spare (``checks(setup_extra)``), after r23 missed setup flat at one
  link output.

The partition was identical in both runs to r21 and r22.

Clock balance
-------------

The delay cells of the tree stage took the top's estimated leaves from
533.4 ps (seven cells) to 557.6 ps (eight), against the partitions' 509.4 ps
plus the allowance. Once routed, the partition pins and the balance came
out as listed below (``build/mrt_top/reports/5_4_droute_summary.txt``,
means at SS and FF).

======================  ==============  ==============  ==============
Figure                  r22             r23             r24
======================  ==============  ==============  ==============
Partition pins, SS      342.8 ps        327.5 ps        345.8 ps
Top leaves, SS          518.9 ps        542.8 ps        543.9 ps
Partition leaves, SS    540.9 ps        525.6 ps        543.9 ps
Top leaves, FF          311.1 ps        325.2 ps        325.7 ps
Partition leaves, FF    340.9 ps        331.5 ps        342.7 ps
Latest top leaf, SS     555.4 ps        576.0 ps        579.4 ps
======================  ==============  ==============  ==============

The trunk's routed delay to the partition pins moved by 15 to 18 ps from
one run to the next, with the same trunk cells at the tree (311.7 ps
estimated in all three), so the balance at SS moves by as much. The top's
leaves stand 17 ps before the partitions' at FF in r24, where they stand
level at SS: the BUFx4 delay cells lose more of their delay from SS to FF
than the trunk and the partitions' trees (runs r20, r21).

Flat timing
-----------

``make check-clocks`` and ``make check-flat-timing`` gave the following.

==================  ====================  ====================  ====================
Figure              r22                   r23                   r24
==================  ====================  ====================  ====================
clk_core insertion  555.4 ps              576.0 ps              581.7 ps
clk_core skew       51.2 ps               60.8 ps               52.5 ps
clk_ch insertion    598.2 ps              585.7 ps              604.2 ps
clk_ch spread       9.4 ps                11.9 ps               12.7 ps
func SS             pass                  setup -14.5 ps        pass, hold +24.8 ps
func FF             hold -12.9 ps         pass, hold +4.9 ps    pass, hold +3.6 ps
shift SS            pass                  pass                  pass, hold +24.8 ps
shift FF            hold -13.9 ps         pass, hold +4.7 ps    pass, hold +3.6 ps
==================  ====================  ====================  ====================

In r23 every hold miss was gone, the controller outputs at +38.2 ps or more
and the link outputs among the passing ends. The one setup miss was a link
output:

::

    func SS  -14.5 ps  u_rob.s2m_drs_data[243] -> s2m_drs_data[243]

Its register is one of the top's latest leaves (598.6 ps on the late clock
path), and the register that the budget counts from is a partition's, since
flat the mean arrival is mostly the partitions'. The top's leaves stood
13.7 ps after that flat mean at SS, and the flow's repair, which counts from
the top's own mean through the view, had left the path met. With 25 ps of
setup room for the link ports in repair, r24 passed all four runs. The
worst ends of r24 are the controller input ``mc6_rsp_id[3]`` (hold +3.6 ps
at FF) and the latch-to-lockup ends at 0.0 ps, where a latch borrows time.
The clk_core insertion, 581.7 ps, is within the 600 ps cap and 1.7 ps over
the 580 ps that the closure aimed at.

Cells
-----

The top's final stage counted 105,638 cells in r22, 108,670 in r23 and
105,219 in r24, without taps, against 90,042 in r21. By kind, as
``scripts/cell_kinds.py`` counts the final DEF, r24 holds 34,208 hold
buffers against 17,206 in r21, and r23 holds 33,202. r22, which had no
extra hold on the link ports, already came to about the same total as
r24, so most of the rise came with the rebuilt routes of r22, where the
repair after detailed routing added 8,376 hold buffers in one round; the
share of the 30 ps of extra hold was not built apart. The runs are
recorded in the table of ``runs/README.rst``. None of these figures was
made by the sign-off command; the sign-off runs of r24's database are in
the record of the release run.
