.. ==============================================================
.. release.rst  release note of Altona-MRT release 1.0
.. ==============================================================

================================================================
Altona-MRT release 1.0
================================================================

Release 1.0 of Altona-MRT is the CXL.mem request translator at full size, one
top level ``mrt_top`` with 20 SRAM macros and eight copies of the channel
partition ``mrt_chan``, in ASAP7 at 1.0 GHz. It holds the design, its bench
and checks, its constraints and layout flow, and the documents that chip
integration needs. The release is **not signed off**. Its full sign-off is
run r13, to which the verdicts of section 3 refer.

1 Contents
==========

The release is the repository at its release commit. Its folders are listed
below.

==================  ============================================================
Folder              Content
==================  ============================================================
``rtl/``            SystemVerilog of both levels, 40 files with one module
                    each, the SRAM wrappers, and in ``rtl/macros/`` the
                    project's simulation models of the three kit macros
``tb/``             self-checking top-level bench with twelve runs, among them
                    the sustained workload, the latency run and one run for
                    each reset and for shift
``model/``          Python reference model and the two Murphi models of the
                    controller port and the partition's issue pipeline
``tests/``          reference-model tests, test cases, the four-state reset and
                    clock-phase check, and the scan shift simulation
``constraints/``    SDC of both levels for the ``func`` and ``shift`` modes
``flow/``           layout stages, settings by stage, and the Python for
                    floorplan, pins, macros and the partition's abstract
``tools/``          make include, synthesis script and hooks of the tools
``scripts/``        the project's floorplan, threshold-voltage, flat timing,
                    clock and summed IR-drop checks
``signoff/``        sign-off configurations, locked limits and open items
``designs/``        design files of both levels for the sign-off command
``doc/``            design specification, interface specification, integration
                    notes, design review and this note
``runs/``           table of the runs and a record of each run that decided
                    something
==================  ============================================================

No built file is committed. ``make views`` builds the hand-off views of both
levels from a clean checkout, as listed below with the state of each after
run r12.

=========  =====================================  ===========================  =================
View       Files in ``build/LEVEL/``              ``mrt_chan``                 ``mrt_top``
=========  =====================================  ===========================  =================
GDS        ``6_final.gds``                        built, run r12               not built
LEF        ``views/LEVEL.lef``                    built, run r12               not built
Liberty    ``views/LEVEL_slow.lib``,              built, run r12               not built
           ``_typical.lib``, ``_fast.lib``
Netlist    ``6_final.v``                          built, run r12               not built
SPEF       ``6_final_slow.spef``,                 built, run r12, one          not built
           ``_typical.spef``, ``_fast.spef``      extraction in all three
SDC        ``constraints/LEVEL.func.sdc``,        committed                    committed
           ``LEVEL.shift.sdc``
=========  =====================================  ===========================  =================

Run r12 rebuilt the partition to GDS and views, and took the top through
detailed route with no router violation. The top's final stage then stopped,
because the top's grid in the channels between the partitions reaches the east
edge on M1, M2 and M6, and that stage accepts supply pins on M7 alone. The top
therefore has no final database, GDS, netlist, parasitics or views. The
integration notes (``doc/integration.rst``) say which of their figures rest
on which run.

2 Verification and layout results
==================================

The results recorded so far are listed below with their runs. None of them
is a sign-off of the delivered layouts.

=========================================  ==========================================  =====
Result                                     Figure                                      Run
=========================================  ==========================================  =====
Bench, twelve runs on the RTL              all pass                                    r05, r09
Throughput, reads in and out, writes in    1,000 in 1,000 core cycles each, limit      r05
                                           one a cycle
Request latency, read and write            14 core cycles, limit 18                    r09
Read latency, oldest read                  11 core cycles, limit 14                    r09
Retry loop                                 1 clk_ch cycle, limit 1                     r09
Mutants caught, partition                  30 of 30, bar 26                            r09
Mutants caught, top                        27 of 30, bar 26                            r09
Partition layout, SS and FF                setup 0.0 ps, hold +24.8 ps (SS) and        r12
                                           +6.4 ps (FF) in ``func``, no router
                                           violation
Partition full sign-off                    every check but mutants passed, on the      r06
                                           layout of run r04
Top layout at detailed route, SS and FF    setup 0.0 ps, hold +28.7 ps (SS) and        r12
                                           +10.4 ps (FF) in ``func``, no router
                                           violation
Top clk_core leaves at detailed route      448.0 to 519.1 ps at SS, partitions'        r12
                                           leaves 517.3 to 536.8 ps
=========================================  ==========================================  =====

The layout reports of both levels show a hold figure near -4.9 ns in shift,
-4,937.8 ps at the partition's clock mux and -4,852.5 ps at the top's
management clock mux (run r12). It is a clock-gating check that the timer
infers where a stopped divider meets the test clock, and at the partition the
sign-off command's own hold in shift was +15.1 ps (run r06). The top's report
also shows the response inputs ``mcN_rsp_id[3]`` of partitions 1, 6 and 7 up
to 0.5 ps short of hold in shift, read through the partition's timing view.
Flat timing, which judges both, has not run on the top.

The partition's full sign-off of run r06 judged the layout of run r04. The
partition was laid out again in run r10, with open pin bands and new hold
budgets, and rebuilt in run r12, so that verdict does not carry over to the
delivered layout. The bench's figures are taken on the RTL. The gate-level
runs of the top were not made.

3 Sign-off verdicts
===================

Only a SIGNOFF PASS of the sign-off command at every level, with the
project's own checks passing, signs the design off. The verdicts of release
1.0 are those of the full sign-off run r13, listed below.

==================================================  =================
Level or check                                      Verdict
==================================================  =================
``mrt_chan``, sign-off command                      see run r13
``mrt_top``, sign-off command                       see run r13
Flat timing across the hierarchy                    see run r13
Insertion, skew and clk_ch spread, flat             see run r13
IR drop of both levels added                        see run r13
==================================================  =================

``make signoff`` does not run the scan shift simulation or the four-state
reset and clock-phase check. CI runs them, on the partition's stitched
netlist and on the RTL. The shift simulation of the top's chains
(``make scan-shift-mrt_top``) is run by hand.

4 Open items
============

What is not met stands in ``signoff/pending``, one row for each item with its
figure and cause, and the runs that show it are recorded in ``runs/``. The
open items at this release are listed below by group.

==========================================  ================================================
Item                                        Reason
==========================================  ================================================
Every check of ``mrt_top`` that reads its   The top has no final database or GDS. Run r12
final database or GDS                       stopped at the final stage on the top's
                                            supply pins.
Flat timing, flat clock check and summed    These read both levels' final netlists,
IR drop                                     parasitics and sign-off reports, which the
                                            top does not have.
Views of the top                            Built from the top's final database, which
                                            does not exist yet.
Sign-off of the partition's layout of       Not run since the rebuild. The last full
run r12                                     sign-off judged the layout of run r04 (run
                                            r06).
Surviving mutants                           Six survivors have no bench check, two of
                                            the partition and four of the top, for the
                                            reasons that run r09 records. Both levels
                                            still meet their bars.
Top's size                                  41,106 cells at synthesis (run r03) against a
                                            ceiling of 34,000, inside the 51,000 that the
                                            size check allows (design specification,
                                            section 11).
CI time                                     About 50 minutes against the 20 that CI aims
                                            at, 37 of them in the mutant check (README).
==========================================  ================================================

The kit gives the SRAM macros a typical timing view only. Every timing figure
through an SRAM, at the top and in its views, is therefore an estimate, taken
with a 10% derate at every corner.
