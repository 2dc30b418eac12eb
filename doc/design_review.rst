.. ==============================================================
.. design_review.rst  plan review findings and their fixes
.. ==============================================================

================================================================
Altona-MRT design review
================================================================

Each row below is a fault found by working a concrete case through the plan
before design work. The DR rows come from the first review and the R2 rows
from a second reading of the fixed plan. The R3 row comes from the review of
the spine after the top's first global route. Every fix is part of the
design specification, and the last column names the run or check that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A read sent in clk_ch cycle n is refused in n+1 while a write's first
       beat goes out in n+1. In n+2 the read's replay and the write's second
       beat both need the port.
     - serious
     - A write's first beat waits for a cycle that carried nothing
       refusable, and a second beat is never refused.
     - ``model/chan_port.m``, ``model/chan_pipe.m``, bench ``+test=mixed``
   * - DR-02
     - With ``s2m_ndr_ready`` held low, 32 writes on each of the eight
       channels finish together. Completions had no back-pressure, so they
       were overwritten and their tags were lost.
     - serious
     - Completions and error events travel on credits, two top entries for
       each partition. A finished write keeps its in-flight entry, and
       ``mc_rsp_ready`` holds off the controller.
     - bench ``+test=full``
   * - DR-03
     - After ``rst_ch_n[3]`` flushes 32 reads and frees their ids, a kept
       read reuses id 0, and the controller answers it with the response it
       still held for the old id 0.
     - serious
     - The controller holds nothing after ``rst_core_n`` or its
       ``rst_ch_n`` (integration rule). A response for an id not in use is
       dropped and reported.
     - bench ``+test=rst_ch``, ``+test=errors``
   * - DR-04
     - ``div_run`` was a scanned register that the shift pattern left at 1,
       and ``scan_mode`` fell on different core edges at partitions 600 um
       apart, so half the dividers started a cycle late.
     - serious
     - ``scan_mode`` holds every reset synchronizer asserted, so leaving
       shift is a reset release through ``div_run``. Port valids and readies
       are 0 in shift.
     - ``tests/xstate``, ``tests/scan_shift``, bench ``+test=shift``
   * - DR-05
     - A MemWrPtl was answered with NDR and wrote nothing, so a later read of
       the line returned stale data without poison.
     - serious
     - The partial write is stored as a whole line with poison and reported.
       A byte-enable store would need a memory that the block does not have.
     - bench ``+test=errors``, ``model/mrt_ref.py``
   * - DR-06
     - A request to decoder 0, interleaved 3 ways, is in the divide stages
       when a CfgWr one cycle behind it changes decoder 0. Whichever single
       stage the CfgWr writes at, it either alters the request ahead or
       misses a request behind.
     - serious
     - A request reads every field of its decoder once at the range match and
       carries them. The CfgWr writes at the range match.
     - bench ``+test=config``, ``model/mrt_ref.py``
   * - DR-07
     - ``rst_core_n`` asserted while the link layer still held credits, and
       the port, valid with credits only, took transfers into logic in reset.
     - serious
     - M2S is valid/ready with credits. Ready is 0 in reset and in shift, and
       1 from the first cycle after reset.
     - bench ``+test=rst_core``, ``+test=shift``
   * - DR-08
     - The divider, stop gate and scan mux took 191 ps with RVT cells, so the
       clk_ch insertion reached 741 ps against the 710 ps cap.
     - serious
     - The divider path uses LVT cells for 140 ps, and the clk_ch tree spans
       only the east half, 160 ps. clk_ch leaves land near 600 ps.
     - ``scripts/check_clocks.tcl`` and ``scripts/flat_timing.tcl``, run on
       the partition of run r04 alone; the routed top is not measured yet
   * - DR-09
     - Top registers were clocked at the trunk taps, 300 ps, while partition
       leaves land at 550 ps. The 250 ps of clk_core skew needed about 4,800
       hold buffers on paths from the top into the partitions.
     - serious
     - Top registers and SRAMs get 250 ps of tree below the taps, so all
       clk_core leaves land near 550 ps.
     - ``scripts/check_clocks.tcl`` and ``scripts/flat_timing.tcl``, run on
       the partition of run r04 alone; the routed top is not measured yet
   * - DR-10
     - 1,180 west-edge pins on alternating M4 and M6 left about 90 pins
       without an M6 slot once the power straps were counted.
     - serious
     - Read lines return as two 256-bit beats on two half-width trees, which
       brings the edge to 864 pins against about 1,290 slots.
     - ``scripts/check_floorplan.py``
   * - DR-11
     - The DRS and NDR lookups can need the same single-port tag bank in one
       cycle.
     - minor
     - The DRS lookup wins and the NDR lookup waits a cycle.
     - bench ``+test=mixed``, ``+test=workload``
   * - DR-12
     - ``rd_req`` was a level with no data valid, so a three-cycle grant loop
       could grant one held line twice and write garbage into the ROB.
     - serious
     - ``rd_req`` pulses once for each held line. The top grants no more than
       requested and never one partition in consecutive cycles, and
       ``rd_valid`` qualifies every beat.
     - bench ``+test=starve``, ``+test=full``
   * - DR-13
     - With clk_core entering on the north edge, partition 0's pin lay 610 um
       down the trunk, 312 ps with RVT buffers against 300 ps.
     - minor
     - clk_core and clk_scan enter on the west edge at the die's centre line.
     - ``scripts/check_floorplan.py``; ``scripts/check_clocks.tcl`` once the
       top is routed
   * - DR-14
     - The read latency table counted the clk_ch input register as one core
       cycle.
     - minor
     - Every clk_ch stage counts as two core cycles. The read latency,
       counted as the specification defines it, is 11 of the 14 cycles.
     - bench ``+test=latency``
   * - DR-15
     - Nothing kept SLVT within 28% of the cells although the clock budgets
       need fast cells.
     - minor
     - Clock cells are LVT and logic is RVT and LVT. SLVT is used only by
       timing repair.
     - ``scripts/check_vt.py``
   * - R2-1
     - A request sent while the controller is still leaving reset counts as
       accepted, and the read data never comes.
     - serious
     - The controller drives ``mc_req_refuse`` to 1 in every cycle that
       follows a cycle in which it could not accept, so it refuses through
       the first cycle in which it can accept (integration rule).
     - ``model/chan_port.m``, bench ``+test=rst_ch`` with the controller
       leaving reset later
   * - R2-2
     - ``rst_ch_n`` asserting asynchronously in logic that must keep state
       can lose a request.
     - serious
     - The partition synchronizes both assertion and release of ``rst_ch_n``
       on clk_core and drives all that logic from one registered signal.
     - bench ``+test=rst_ch``, sign-off check crossings
   * - R2-3
     - Reads that the controller keeps refusing replay in every cycle, so no
       cycle is free of a refusable beat and a waiting write never starts.
     - serious
     - When the oldest ready entry is a write, no younger request issues
       until its first beat has been sent.
     - bench ``+test=starve``, ``model/chan_pipe.m``
   * - R2-4
     - With all eight partitions returning at once, grants that do not favour
       the oldest read break the 14-cycle read latency.
     - serious
     - The ROB keeps the channel of each slot and grants the head slot's
       partition first.
     - bench ``+test=starve``
   * - R2-5
     - A request that matched no decoder had no defined outcome.
     - serious
     - A missed read returns a poisoned DRS in order through a slot completed
       at the top. A missed write frees its line and returns NDR. Both report
       an error.
     - bench ``+test=errors``, ``model/mrt_ref.py``
   * - R3-1
     - The top's first global route overflowed on 12% of the die, up to 143%
       at the spine mouth near (37.6, 400.1) um (run r08). At the cut between
       ``u_chan_4`` and ``u_chan_5``, 2,373 spine wires met 1,805 tracks
       within the spine's reach, east of the ROB column and on M7 over the
       partitions, 131%. All eight 265-bit beat buses ran to the ROB
       memories, and the write data crossed that cut twice, to the outer
       pair's copy and from the inner pair's copy.
     - serious
     - Each collection tree is a chain in each half of the column with a link
       at each partition's row, so one low and one high bus per half reaches
       the root, and the write data has one copy for each half, which drives
       its four partitions. Register stages and latency are unchanged. The
       worst cut falls to 1,393 wires, 77%, and the top region must be at
       least 78.0 um wide to keep every cut below 75% (specification,
       section 8).
     - bench, all twelve runs (run r09); top global route, 26 congested
       cells against 253 before (run r11), and the routed top with no
       router violation (run r12)

A row stays open until the run in its last column passes. The measured
partition placed the 864 west-edge pins of DR-10 in 1,329 slots (run r02).
