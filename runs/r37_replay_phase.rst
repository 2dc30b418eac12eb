.. ==============================================================
.. r37_replay_phase.rst  replay phases, west hold budgets, one whole sign-off run
.. ==============================================================

r37 Replay phases, west hold budgets and the root mux's select net
===================================================================

A controller that can accept only in one clk_ch phase refused the same
request for ever, because every refused beat came back two clk_ch cycles
after it had left. With controller 3 busy in even cycles and 64 reads, half
to channel 3, 61 DRS were still missing after 6,000 core cycles. The
partition's west hold budgets (15 ps in, -6 ps out) rested on a 10 ps
balance between the top's leaves and the partition's that the top's tree
does not give at FF. Run r36 had also left one miss at the top: 346 ps of
slew at SS at the root clock mux's select pin. Run r37 changed the RTL, the
constraints and the flow once, rebuilt both levels and ran the whole
sign-off.

Changes
-------

- Replay (commit 2784426). A refused even attempt of a request (its
  second, fourth and so on) waits one cycle in a park register, so the
  attempts come in clk_ch cycles n, n+2, n+5, n+7 and so on, in both phases
  of two and every phase of three. No new request is taken in the cycle
  after an even attempt or in the parked cycle, and the queue matches new
  requests against the parked beat. The first replay stays at n+2.
- West budgets (22fe55c): input minimum 0 ps, output minimum -16 ps, in the
  partition's constraints and its sign-off configuration.
- Outline (870d4b6). The change added 42 registers and 28 um2, and the
  outline's estimate went one step up, to 89.64 um (die 8,035 um2 against
  the 7,843 um2 of the limits, top die 180.36 x 754.65 um). The core side is
  now held at 86.40 um, the outline of the RTL freeze.
- Select net (e26637c). A kept BUFx4 drives each select net of the root
  clock mux from beside its driver, after the tree stage's repair of
  case-held nets.
- Bench (056f9be, a62926e, bd64211). Controllers that refuse every beat
  presented in one phase of two or three, run at the end of the starve run,
  and a replay check that follows the new timing.
- Check (9aeb773, 5c35efd). ``make check-west-offsets`` measures the west
  budgets that the top's tree supports at FF (specification, section 6).

How the layout was reached
--------------------------

Each build ran both levels from synthesis with ``THREADS=8`` on 15 cores
(14 to 17 minutes each).

==========  ==========================  =============================================
Build       Content                     Outcome
==========  ==========================  =============================================
r37a        r36's RTL with the select   top electrical passes on its own (not judged
            net's buffer                further)
r37, first  the replay and budget       partition outline 89.64 um, die over the
            changes as well             limits: not used
r37         the outline held            signed off below
==========  ==========================  =============================================

Checks before the whole run, on the flow's extraction (r37):

================================================  ==========================
Check                                             Result
================================================  ==========================
Partition, sign-off slack, electrical, clocks,    PASS, hold +5.4 ps
sdc
Top, sign-off slack and electrical                slack 54 of 54; electrical
                                                  14 of 14 but for the stale
                                                  pending row of r36
Flat timing, func and shift, SS and FF            PASS, hold +20.0 / +6.1 ps
Flat clocks, SS                                   clk_core 537.5 ps, skew
                                                  57.9 ps; clk_ch 576.8 ps
West budgets, func, FF                            PASS: 0.9 ps in (u_chan_0
                                                  ``wd_valid``), -15.2 ps out
                                                  (u_chan_4 ``cpl_tag[6]``)
West budgets, shift, FF                           FAIL: -2.1 ps in, -12.2 ps
                                                  out against 0 ps
================================================  ==========================

Two whole runs stopped early. In the first, every bench run failed under
the sign-off command's simulator on the new replay check: its hold on the
next cycle lived in an associative array, and every lookup found an entry.
A register pair took its place (a62926e). In the second, the partition
passed and the top failed its design check at once: the bench had fifteen
runs, and the command allows twelve. The phase test moved to the end of
the starve run (bd64211); on the earlier replay timing, with the timing
check muted, its writes part ends with 24 of 48 NDR missing and its reads
part with 62 of 64 DRS missing.

Bench
-----

All twelve runs pass under the project's simulator and under the sign-off
command's. The latency run keeps the retry loop at one clk_ch cycle,
request latency 14 and read latency 11 core cycles, and the workload run
1,000 reads in, 1,000 DRS out and 1,000 writes in per 1,000 core cycles.
The phase part of the starve run takes 217, 229 and 895 core cycles for its
writes, reads and mixed parts, with 544 refusals by busy phase and up to 29
attempts of one request.

The whole run
-------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 6ee6d2e from
12:32 UTC.

The partition ended with SIGNOFF PASS (27 checks passed): hold +5.4 ps at
FF, setup slack 0 at every corner, power 8.31 mW, drop 2.22 mV (0.32%),
mutants 100% and control 85%, die 7,842.9 um2. The top's run passed every
check that it ended (design, bench 16 of 16, mutants, electrical, slack 54
of 54, corners, parasitics, grid, placement, power) and was still in its
constraint audits after about three hours, when the machine was shut down;
its verdict, its ir, macros and routing checks, and the project's checks on
the sign-off extraction were not reached. No record was taken of the top.
The west budgets were taken up again in run r38.
