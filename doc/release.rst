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
integration needs. The release is **not signed off**. Its sign-off runs are
those of run r12, to which the verdicts of section 3 refer.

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
levels from a clean checkout, as listed below with the run that built each.

=========  =====================================  ===========================  =================
View       Files in ``build/LEVEL/``              ``mrt_chan``                 ``mrt_top``
=========  =====================================  ===========================  =================
GDS        ``6_final.gds``                        run r12                      run r12, with the
                                                                               partitions' GDS
LEF        ``views/LEVEL.lef``                    run r12                      run r12
Liberty    ``views/LEVEL_slow.lib``,              run r12, one corner a        run r12, one
           ``_typical.lib``, ``_fast.lib``        session                      corner a session
Netlist    ``6_final.v``                          run r12                      run r12
SPEF       ``6_final_slow.spef``,                 run r12                      run r12
           ``_typical.spef``, ``_fast.spef``
SDC        ``constraints/LEVEL.func.sdc``,        committed                    committed
           ``LEVEL.shift.sdc``
=========  =====================================  ===========================  =================

The SRAMs have no layout in the kit and stand in the top's GDS as empty
cells. The integration notes (``doc/integration.rst``) say which of their
figures rest on which run.

2 Verification and layout results
==================================

The main results are listed below with their runs.

=========================================  ==========================================  =====
Result                                     Figure                                      Run
=========================================  ==========================================  =====
Bench, twelve runs on the RTL, both        all pass, coverage 99.8% and 100% of        r12
levels                                     lines
Throughput, reads in and out, writes in    1,000 in 1,000 core cycles each, limit      r12
                                           one a cycle
Request latency, read and write            14 core cycles, limit 18                    r09
Read latency, oldest read                  11 core cycles, limit 14                    r09
Retry loop                                 1 clk_ch cycle, limit 1                     r09
Mutants caught, partition                  30 of 30, control 18 of 20                  r12
Mutants caught, top                        28 of 30, control 17 of 20                  r12
Partition, sign-off timing                 setup 0.0 ps, hold +1.4 ps worst, both      r12
                                           modes, SS and FF
Top, sign-off timing on the partition's    setup -167.1 ps, hold -110.3 ps at SS in    r12
view                                       ``func``; shift not reached
Flat timing, both levels                   setup -37.2 ps (func SS), hold -33.8 ps     r12
                                           (func FF) and -34.6 ps (shift FF)
clk_core insertion and skew, flat          614.2 ps and 90.8 ps at SS, caps 600 and    r12
                                           100 ps
clk_ch insertion, skew and spread, flat    662.4, 20.0 and 15.0 ps at SS               r12
Scan shift, 2 and 16 chains                every chain flushes                         r12
Four-state reset and clk_ch phase check    passes                                      r12
=========================================  ==========================================  =====

The layout reports of both levels show a hold figure near -4.9 ns in shift.
It is a clock-gating check that the layout tool's timer infers at each
clock mux where a stopped divider meets the test clock; the sign-off
command's timer does not infer it, and the flat timing check lists it
apart.

3 Sign-off verdicts
===================

Only a SIGNOFF PASS of the sign-off command at every level, with the
project's own checks passing, signs the design off. The verdicts of release
1.0 are listed below.

==================================================  ==========================================
Level or check                                      Verdict
==================================================  ==========================================
``mrt_chan``, sign-off command, full run            FAIL on gatesim alone (run r12)
``mrt_top``, sign-off command                       not completed: the run was stopped after
                                                    its timing of ``func`` at SS and FF
                                                    (run r12)
Flat timing across the hierarchy                    FAIL (run r12)
Insertion, skew and clk_ch spread, flat             FAIL on clk_core insertion (run r12)
IR drop of both levels added                        not measured
Scan shift and four-state checks                    PASS (run r12)
==================================================  ==========================================

``signoff run --release`` was not run, since neither level passes.

4 Open items
============

What is not met stands in ``signoff/pending``, one row for each item with its
figure and cause, and the runs that show it are recorded in ``runs/``. The
main open items at this release are listed below.

==========================================  ================================================
Item                                        Reason
==========================================  ================================================
Flat clk_core insertion, 614.2 ps           The partition trunk runs 60 ps slower once
                                            routed than the estimate the tree was
                                            balanced to (runs r12, r13).
Flat setup and hold at FF                   Same cause: the partitions' leaves trail the
                                            top's by about 60 ps.
Top's timing on the partition's view        The view carries the partition's clock
                                            insertion and derates into its arcs and
                                            loses the clock pessimism along the trunk.
Partition's gate-level runs                 A check of the bench reads the controller
                                            port after the ``mcN_clk`` edge in netlists.
Top's netlist checks of r12                 The r12 netlist named trunk buffers and their
                                            nets alike; fixed, and run again (run r14).
Two DRC markers at the top                  V5 spacing at two partition pins' inner end.
Top's checks after its timing               Not reached before the session ended.
Top's size                                  43,041 cells at synthesis against an estimate
                                            of 17,000, inside the ceiling that the size
                                            check allows (design specification, 11).
CI time                                     28 minutes in two lanes on a clean clone,
                                            against the 20 that CI aims at, with one
                                            analysis of the top's mutant check lost for
                                            want of memory; about 45 to 50 minutes
                                            estimated with that check on one core
                                            (README).
==========================================  ================================================

The kit gives the SRAM macros a typical timing view only. Every timing figure
through an SRAM, at the top and in its views, is therefore an estimate, taken
with a 10% derate at every corner.
