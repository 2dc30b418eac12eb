.. ==============================================================
.. r27_signoff_speed.rst  top sign-off timing jobs and the port multicycles
.. ==============================================================

r27 Top sign-off timing jobs and the controller-port multicycles
================================================================

A whole sign-off run of the top took 5 h 0 min on another machine, and its
``func`` timing jobs took about five times the ``shift`` ones. The top's
functional constraints set 16 multicycle paths at the controller ports,
each ``-from [get_clocks clk_core]`` and ``-through`` or ``-to`` about 300
partition pins. The timer seeds each arrival of a clock with the exceptions
that start from that clock, so every clk_core arrival at every register
carried the 16 exceptions, and every path that clk_core launches carried
them to its end. Shift mode has no multicycle path.

Change
------

The exceptions name the partition's controller-port pins and no clock
(``-through`` the output pins ``-to`` the clk_chN clock, ``-to`` the input
pins), which match the same paths, since every path through those pins
starts or ends at the view's clk_core pin. They are set only where the
partition is read through its timing view; flat, the port registers are on
clk_chN and take its cycle without an exception (commit cc124c5).

Results
-------

The sign-off command's timing jobs of the top on the layout of r24 rebuilt
(commit 0ce8306), from each job's start to its report, in minutes. The jobs
run one after another beside other work on a 15-core machine.

=============  =========  =========
Job            Before     After
=============  =========  =========
func SS        34.5       5.9
func TT        45.8       6.3
func FF        6.2        6.3
shift SS       6.3        7.0
shift TT       6.2        6.8
shift FF       5.8        7.9
=============  =========  =========

The func FF figure before is the time from its log's last restart. On the
port strip layout of r34a the same jobs took 7.5 to 16.7 minutes while two
layout runs and a CI run shared the machine. The top's early constraint
audit in CI, which includes the census of the 5,782 ports, took 465 s
(sdc check of ``make early-mrt_top``, CI trial of commit 7d969ac).

Not measured: the whole run's time with the new exceptions, and the slack
of each matched end before and after on one layout, which a run
compared on the rebuilt layout of r24 but whose tables were not kept.
