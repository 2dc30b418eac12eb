.. ==============================================================
.. release.rst  release note of Altona-MRT release 1.0
.. ==============================================================

================================================================
Altona-MRT release 1.0
================================================================

Release 1.0 of Altona-MRT is the CXL.mem request translator at full size, one
top level ``mrt_top`` with 20 SRAM macros and eight copies of the channel
partition ``mrt_chan``, in ASAP7 at 1.0 GHz. It holds the design, its
testbench and checks, its constraints and layout flow, and the documents
that chip integration needs. The release is **not signed off**: the top's
timing through the partition's timing view misses hold in shift mode, its
static drop exceeds its share at eight SRAMs, and its ports wired straight
to the partitions' pins have neither wire nor buffer of the top's, as
section 4 says. The figures of this note come from the release run r25, one
``make signoff`` from a clean checkout of the release commit afff0cc, whose
top sign-off run was cut off, and for the top's checks that it did not
reach from run r24 on the same layout (``runs/r25_release.rst``).

State after release 1.0
=======================

No later release has been made. Run r39 (``runs/r39_replay_gaps.rst``)
changed the controller port's later replays to gaps of two or three clk_ch
cycles from a pseudo-random bit, so that a controller that accepts in one
clk_ch cycle of any period up to 2,048 cycles takes every request, held
the link port's readies, credits and valids at 0 from the core reset
synchronizer's output, so that they stay low after shift while
``rst_core_n`` is 0, and set the partition's west input hold budget to
-25 ps in both modes. The partition
gives SIGNOFF PASS with its figures recorded. The top's whole run passed
every check that it ended, its gate-level shift runs included, and was
stopped in its audit of the functional constraints after 3 hours 44
minutes, so the top has no verdict from r39 (section 4). The
figures below stay those of release 1.0.

1 Contents
==========

The release is the repository at its release commit. Its folders are listed
below.

==================  ============================================================
Folder              Content
==================  ============================================================
``rtl/``            SystemVerilog of both levels, one module a file, the SRAM
                    wrappers, and in ``rtl/macros/`` the project's simulation
                    models of the three kit macros
``tb/``             self-checking top-level testbench with twelve runs, among
                    them the sustained workload, the latency run, one run for
                    each reset and for shift; the starve run ends with
                    controllers that refuse in one clk_ch phase
``model/``          Python reference model and the two Murphi models of the
                    controller port and the partition's issue pipeline
``tests/``          reference-model tests, test cases, the four-state reset and
                    clock-phase check, and the scan shift simulation
``constraints/``    SDC of both levels for the ``func`` and ``shift`` modes
``flow/``           layout stages, settings by stage, and the Python for
                    floorplan, pins, macros and the partition's abstract
``tools/``          make include, synthesis script and hooks of the tools
``scripts/``        the project's floorplan, threshold-voltage, flat timing,
                    clock and summed IR-drop checks, and report aids
``signoff/``        sign-off configurations, locked limits and open items
``designs/``        design files of both levels for the sign-off command
``doc/``            design specification, interface specification, integration
                    notes, design review and this note
``runs/``           table of the runs and a record of each run that decided
                    something, with ``signoff.csv``
==================  ============================================================

No built file is committed. ``make views`` builds the hand-off views of both
levels from a clean checkout, and ``make views-readback`` reads them back:
each LEF and Liberty file in the open place-and-route tool and each GDS in
the layout viewer's module. The views are listed below.

=========  =====================================  ==========================================
View       Files in ``build/LEVEL/``              Note
=========  =====================================  ==========================================
GDS        ``6_final.gds``                        the top's holds the partitions' layouts and
                                                  the SRAMs as empty cells
LEF        ``views/LEVEL.lef``                    abstract of each level
Liberty    ``views/LEVEL_slow.lib``,              written one corner a session, without the
           ``_typical.lib``, ``_fast.lib``        clock port's driving cell
Netlist    ``6_final.v``                          routed netlist without fill and taps
SPEF       ``6_final_slow.spef``,                 one extraction, the kit's single rule set
           ``_typical.spef``, ``_fast.spef``
SDC        ``constraints/LEVEL.func.sdc``,        committed
           ``LEVEL.shift.sdc``
=========  =====================================  ==========================================

The kit gives the SRAMs a typical timing view only, and no layout. Every
timing figure through an SRAM, at the top and in the top's views, is an
estimate, taken with a 10% derate at every corner.

2 Results
=========

The main results of the release run are listed below.

=========================================  ==========================================
Result                                     Figure
=========================================  ==========================================
Bench, twelve runs on the RTL, both        all pass; coverage 99.8% of lines at the top, 100% at the partition
levels
Throughput, reads in and out, writes in    1,000 in 1,000 core cycles each, limit one
                                           a cycle
Request latency, read and write            14 core cycles, limit 18
Read latency, oldest read                  11 core cycles, limit 14
Retry loop                                 1 clk_ch cycle, limit 1
Mutants caught, partition                  30 of 30, control 18 of 20
Mutants caught, top                        29 of 30, control 18 of 20
Gate-level runs, both levels               24 of 24 at each level
Partition, sign-off timing                 setup 0.0 ps, hold +1.4 ps worst, both modes, SS, TT and FF
Top, sign-off timing on the partition's    setup 0.0 ps; hold -37.2 ps at FF in shift at the controller response inputs, +10.1 ps worst in ``func`` (FF, at a clock gate)
view
Flat timing, both levels, both modes, SS   setup 0.0 ps, hold +3.6 ps worst (FF)
and FF
clk_core insertion and skew, flat          581.7 ps and 52.5 ps at SS, caps 600 and 100 ps
clk_ch insertion, skew and spread, flat    604.2, 17.7 and 12.7 ps at SS, caps 710, 100 and 100 ps
IR drop, partition / top                   0.231% / 2.96% on VDD and 3.14% on VSS, at
                                           the write-line buffer's SRAMs (run r24)
Power, partition                           8.27 mW on the sustained workload at TT
Cells, partition / top routed              28,557 / 119,500, taps included
Scan shift, 2 and 16 chains                every chain flushes
Four-state reset and clk_ch phase check    passes
=========================================  ==========================================

The layout tool's own reports of both levels show a hold figure near
-4.8 ns in shift. It is a clock-gating check that the layout tool's timer
infers at the clock muxes where a stopped divider meets the test clock; the
sign-off command's timer does not infer it, and the flat timing check lists
it apart.

3 Sign-off verdicts
===================

Only a SIGNOFF PASS of the sign-off command at every level, with the
project's own checks passing, signs the design off. The verdicts of release
1.0 are listed below.

==================================================  ==========================================
Level or check                                      Verdict
==================================================  ==========================================
``mrt_chan``, sign-off command, whole run           SIGNOFF PASS
``mrt_top``, sign-off command, whole run            no verdict: cut off after more than 70
                                                    minutes, before its routing and clock
                                                    checks ended; the run of r24 on the same
                                                    layout misses slack, ir, parasitics and
                                                    electrical, and did not end either. On the
                                                    same layout rebuilt, the routing check
                                                    fails with 9,161 end-of-line keep-out
                                                    markers at the partitions' west pins (run
                                                    r28), and the clock slew at TT reaches
                                                    69.7 ps at 31 clock pins against 60 ps on
                                                    the flow's extraction (run r33); the clock
                                                    check itself was not run on it
Project's own checks on the routed databases        PASS, but the summed IR drop, not run without
                                                    the top's sign-off report
``signoff run --release``                           not run, since the top does not pass
==================================================  ==========================================

4 Open items and known weaknesses
=================================

What is not met stands in ``signoff/pending``, one row for each item with
its figure and cause. The items below are open at this release, or are
weaknesses that a check does not show.

==========================================  ================================================
Item                                        State and reason
==========================================  ================================================
Top's hold through the partition's view,    -37.2 ps at FF, -24.0 ps at SS, 2,120 ends; flat
shift mode                                  timing passes the same inputs at +3.6 ps. The
                                            view is written from the functional
                                            constraints, whose clk_ch latency through the
                                            divider it applies in shift too (integration
                                            notes, section 8.3).
Top's static drop                           2.96% on VDD and 3.14% on VSS against 2%, at
                                            the eight fakeregfile_64x64 SRAMs of the
                                            write-line buffer, each taken at 3 mW; no
                                            standard cell drops 2%. The SRAMs' joins to
                                            the top's grid were not analysed before the
                                            release.
Top's ports wired to partition pins         The 4,504 east ports lie on their partitions'
                                            pins, so the top has no wire on those nets
                                            and the extraction gives them no parasitics,
                                            and the sign-off command finds no buffer of
                                            the top's at 4,506 ports, the partition's own
                                            buffers standing behind its pins; clk_core
                                            drives the root clock mux directly (run r13).
Top's record of figures                     not made: no sign-off run of the top ended
                                            on this layout in the release run, its deck
                                            check taking about 55 minutes and its audit of
                                            the constraints more than 70 on one core.
Flat timing on the flow's extraction        The flat check reads the flow's extraction, one
                                            rule set for every corner, and not the sign-off
                                            command's, with the maximum RC at SS and the
                                            minimum at FF; on the worst setup paths into
                                            partition 7 the two differ by about 21 ps.
Top's DRC sampled                           The sign-off deck runs on 270 of the top's
                                            1,350 windows, drawn at random, and found
                                            nothing in them.
Mutant survivors                            Top (run r39): the round robin of the return
                                            grants (mutant 24), and ``grant_write_q`` of
                                            partitions 5 and 6 loaded inverted in
                                            alternate cycles (90, 103); partition:
                                            ``err_valid`` and ``cpl_valid`` not held at 0
                                            in shift (93, 97), and ``taken[4]`` stuck at
                                            0 in the queue's ``depend_taken`` (108). The
                                            starve run's same-line rounds catch the top's
                                            91 since commit c66e399; they failed on the
                                            ``taken[4]`` fault applied by hand, but the
                                            sign-off command's mutant survives them, and
                                            the difference was not analysed.
West hold budgets                           The input budget is -25 ps in both modes, the
                                            worst figure that the top's tree supported on
                                            the sign-off extraction of run r38 (-16.5 ps,
                                            shift) less 5 ps and rounded down. On the
                                            flow's extraction of run r39 the tree supports
                                            5.4 ps (func) and 2.5 ps (shift) at the
                                            inputs and -8.2 ps and -5.3 ps at the outputs
                                            against -20 ps. The check on the
                                            sign-off extraction of r39 was not run,
                                            because the top's sign-off run was stopped
                                            before it wrote its report.
Partition utilization                       59.2% routed against 58% with 1% either way
                                            (run r39, project's floorplan check): the
                                            -25 ps input budget added 599 hold buffers,
                                            and the partition's outline is fixed at
                                            88.56 um square by its die-area goal
                                            (``signoff/pending``).
Dividers after shift                        The partitions' divider-run registers and the
                                            management one are scan flops, like the
                                            reset copies, so after shift they hold chain
                                            data until the first clk_core edge, and a
                                            divider may take one step while
                                            ``rst_core_n`` is still 0. Found by reading
                                            the RTL; the gate-level shift runs and the
                                            four-state check of run r39 pass, and no
                                            check drives the chains to that state.
Hold buffers                                14,768 at the top and 3,701 in each partition
                                            (run r39); the share of the link ports' 30 ps
                                            of extra hold was not built apart.
Cells                                       The block holds 332,162 cells routed, 1.65
                                            times the 201,000 planned; the top 42,867 at
                                            synthesis against an estimate of 17,000 (run
                                            r39, design specification, section 11).
clk_core balance at FF                      The top's leaves stand 14.0 ps before the
                                            partitions' at FF and 0.3 ps at SS (run r39),
                                            and the trunk's routed delay moves by 15 to
                                            18 ps between layouts (runs r22 to r24).
==========================================  ================================================
