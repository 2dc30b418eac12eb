.. ==============================================================
.. r09_bench_latency_mutants.rst  latency points and mutant survivors
.. ==============================================================

r09 Latency measuring points and mutant survivors
=================================================

The bench of r05 reported a request latency of 14 core cycles and a read
latency of 11, while a trace of the RTL stage by stage gave 13 and 12. The
interface specification, section 7, counted from the edges that present the
transfers, and the trace followed it. The bench meant the same points, but
its controller model read the cycle counter after the clk_ch edge had
advanced it, which added one cycle to the request figure and took one from
the read figure, so its figures rested on the order of simulator events.

The design specification, section 3.1, now defines each latency once. It
runs from the edge at which the block takes the transfer in to the edge at
which the receiver takes the transfer out. The request latency ends at the
``mcN_clk`` edge at which the controller takes the first beat, and the read
latency starts when the last read data beat is taken at the pin and ends
with the DRS transfer. A clk_ch edge counts as the clk_core edge that it
falls on. Counted so, a request takes one cycle more and a read one cycle
less than between the presenting edges, 14 and 11, the numbers that the
bench printed before for the wrong reason. The bench now takes the
simulation time of the four transfers and divides by the clock period, so
no counter is read. A bench-only trace module (``tb/mrt_tb_trace.sv``)
prints the stage registers that hold each request and each read line after
every clk_core edge and counts the same edges. The sign-off command's bench
may not reach inside the design, so only ``make latency-trace`` binds the
trace in. It runs the latency run in the simulator and fails when the two
counts differ, which was seen once with the trace started one edge late.

The trace of the read that waits for the grant, and of its line, follows.

::

    TRACE read tag 1714: edge 0, west input register
    TRACE read tag 1714: edge 8, input register of partition 0
    TRACE read tag 1714: edge 11, ready queue entry of partition 0, grant register of partition 0
    TRACE read tag 1714: edge 12, ..., east output register, valid at pin of mc 0
    TRACE read tag 1714: edge 14, mc0_clk edge, controller 0 takes the first beat, request latency 14
    TRACE read return of channel 0: edge 0, mc0_clk edge, last data beat taken
    TRACE read return of channel 0: edge 10, DRS output register, valid at pin
    TRACE read return of channel 0: edge 11, DRS transfer taken, read latency 11
    stage trace: request latency 14 for reads, 14 for writes, read latency 11

The figures follow. The bench's figures are those of the sign-off command's
bench check of both levels, and the trace's those of ``make
latency-trace``.

==================================  ============  ===========  =====
Latency                             Bench         Stage trace  Limit
==================================  ============  ===========  =====
Request latency, read               14            14           18
Request latency, write              14            14           18
Read latency, oldest read           11            11           14
Head read among eight returns       11            not traced   14
==================================  ============  ===========  =====

The first mutant runs of this pass, on the bench of r07, gave the
survivors below. Each was read in the RTL of the mutated level, and the
check that answers it was added to the bench from the specification.

=====  =====  ========  =============================  ==============================
Level  Draw   Number    Mutant                         Check added
=====  =====  ========  =============================  ==============================
chan   all    2         slot of a flushed read on id   channel 2 reset six times with
                        5 forced to 0                  a read on every id, at slot
                                                       offsets that set and clear
                                                       each slot bit of each id
chan   all    20        bit 3 of the slot of a         as above
                        flushed read on id 18 stuck
                        at 1
chan   all    14, 22    a waiting entry's id written   a read waits in each queue
                        to another entry (12 to 4,     entry for an older read that
                        9 to 8)                        is refused, and must issue
                                                       before a younger read once
                                                       that read is accepted
chan   ctrl   100       release pointer of the         all write lines and buffers
                        write-data buffers follows     filled after the channel
                        the issue pointer              resets, 64 + 24 writes taken
chan   ctrl   108       clk_ch start-up count on       ``mcN_rsp_ready`` and
                        every core cycle               ``mcN_req_valid`` 0 at the
                                                       second to fifth ``mcN_clk``
                                                       edges after a core reset
chan   ctrl   92, 95    partition's ``err_valid``      none, see below
                        and ``cpl_valid`` not held
                        at 0 in shift
top    all    24        round robin of the return      none, see below
                        grants skips partition 2
top    all    28        clock-gate enable of one       none, see below
                        write-data copy stuck at 1
top    ctrl   90, 102   ``grant_write_q`` of           none, see below
                        partitions 5 and 6 loaded
                        inverted in alternate cycles
=====  =====  ========  =============================  ==============================

The two flushed-read mutants survived because in the reset of channel 0 id
5 held a write, and the read on id 18 had slot 29, whose bit 3 is set, as a
trace in the simulator showed. The wait-id mutants survived because each
wait on a stale id in the hazard run ended when a later request with that id
was accepted, which only delayed the waiting read. In the new rounds
nothing else uses the stale id, and the read never issues. The bench also took 24
queue entries where the specification sets 28, and now takes 28. The
hazard run waited out 1,000 refusals in each queue depth, although no write
can start while the refused read replays, and now ends them after 50. It
takes 26,277 core cycles instead of 113,825, and the twelve runs take
15.5 s together in the sign-off command's simulator, against 25.5 s in the
first run of this pass.

The mutant figures before and after follow.

=========  ==============  ==============  ==============  ==============  ==========
Level      All, before     All, after      Control,        Control,        Bar
                                           before          after
=========  ==============  ==============  ==============  ==============  ==========
mrt_chan   26 of 30        30 of 30        16 of 20        18 of 20        26 and 14
mrt_top    28 of 30        27 of 30        18 of 20        17 of 20        26 and 14
=========  ==============  ==============  ==============  ==============  ==========

At the top the second run counted two more survivors, mutant 6 (the reset
value of one bit of the grant delay) and mutant 106 (the line-free flag of
partition 2 kept through a core reset). The first run had proved both
equivalent and drawn others in their place. In the second run that analysis
ended when the machine ran out of memory and killed its yosys process,
which held 20 to 26 GB, so the top's figures after are 27 of 30 and 17 of
20. Counting the first run's proofs they are 28 of 30 and 18 of 20, as
before, because no check of this pass reaches the top's other survivors.

::

    note: survivors were not tried for differences that no output uses: yosys exited with -9

Six survivors have no bench check. The partition's ``err_valid`` and
``cpl_valid`` reach only the top's completion and error units, which
``scan_mode`` holds in reset, and the interface specification states the
valids in shift for the top's ports only, so no port of the bench shows
them. The round robin among partitions that do not hold the head slot
changes only when their lines enter the ROB. The DRS order is fixed by the
slots, and no limit of the specification bounds that order, so a check
would need a cycle model of the grant scheduler. The clock-gate enable
loads a write-data copy that the partitions read only with ``wd_valid``.
``grant_write_q`` mutated this way holds the correct value after each clk_ch
edge. In a simulation without delays the port's clk_ch registers take the
value that a clk_core register takes at the same edge, so no RTL bench
sees the inverted value of the other cycles, while the hardware would. The
equivalence analysis of the top's survivors did not run in the first top
run either, whose proof ended with the message below, so none of the top's
four was proved.

::

    note: survivors were not tried for equivalence: yosys exited with -9

The runs of this pass were ``signoff run`` with ``--only
lock,design,bench,mutants`` for each level before and after, one at a
time, and ``--only lock,design,bench`` for each level, which passed with
15 and 16 items. Gate-level runs, coverage and the full sign-off were not
run in this pass.
