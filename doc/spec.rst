.. ==============================================================
.. spec.rst  Altona-MRT design specification
.. ==============================================================

================================================================
Altona-MRT design specification
================================================================

1 Design
========

Altona-MRT is the device-side CXL.mem request translator of a memory-expander
controller. It sits between the link layer of one x16 CXL link on the west and
eight DDR5 subchannel controllers on the east, one for each 32-bit subchannel
of four DIMMs. It accepts M2S requests and write lines, matches each host
address against four HDM decoders, removes the host interleave and sends the
request to one of eight channels. It answers writes with S2M NDR and returns
read lines as S2M DRS in request order. Errors are reported to the management
controller on the north edge.

The block is built as one top level and eight copies of one hardened channel
partition. All 20 SRAM macros are at the top. The kit is ASAP7, the core clock
runs at 1.0 GHz, and figures are at the SS corner (0.63 V, 100 C) unless
another corner is named. The names below are used in the RTL, the SDC and the
sign-off limits.

========================  ==================================================
Item                      Name
========================  ==================================================
Top level                 ``mrt_top``
Channel partition         ``mrt_chan``, instances ``u_chan_0`` to
                          ``u_chan_7``, channel 0 at the south
Modes                     ``func``, ``shift``
SDC clocks, partition     ``clk_core``, ``clk_ch``, ``clk_scan``
SDC clocks, top           ``clk_core``, ``clk_ch0`` to ``clk_ch7``
                          (forwarded), ``clk_mgmt``, ``clk_mgmt_fwd``,
                          ``clk_scan``
Sizing parameter          ``QUEUE_DEPTH`` of ``mrt_chan``
========================  ==================================================

The top holds the link port, the configuration registers and decoders, the tag
store, the write-line buffer, the read reorder buffer (ROB), the completion
and error paths, the management port, the clock and reset control and the scan
entry. Each partition holds the request queue of its channel, the write
gearbox, the retry loop, the in-flight table, the read assembly and the
controller port. The ports, registers and cycle rules seen from outside are
specified in the interface specification (``doc/interface.rst``).

2 Units
=======

The units are listed in data-flow order. The top runs on clk_core apart from
the management read-out on clk_mgmt. Each partition runs its west half on
clk_core and its east half on clk_ch.

====================  =========  ==============================================
Unit                  Level      Contents
====================  =========  ==============================================
Link ingress          top        input registers, Req and RwD header FIFOs of
                                 eight entries, credit return, one accept a
                                 cycle, RwD data into the write-line SRAMs
Configuration         top        configuration writes carried on M2S Req,
                                 applied at the range-match stage
HDM decoder           top        four decoders, range match, interleave
                                 removal with a pipelined divide by three,
                                 channel pick at a programmed granularity
Tag store             top        four 128x64 single-port banks with a
                                 128-bit free map each, one allocation and up
                                 to two lookups a cycle
Write-line buffer     top        64 lines in eight 64x64 two-port SRAMs, free
                                 map, one owed list for each partition linked
                                 through the lines, write-data scheduler
Dispatch              top        queue credits of each partition, dispatch
                                 registers, write-data broadcast
Reorder buffer        top        128 lines in eight 128x64 two-port SRAMs,
                                 slot allocation in request order, slot tables,
                                 return grant scheduler, two 256-bit collection
                                 trees, DRS in request order
Completion            top        two completion entries for each partition,
                                 round robin, tag lookup, NDR
Error and management  top        two error entries for each partition, error
                                 FIFO of 16 records on clk_core, read-out on
                                 clk_mgmt, north port
Clock and reset       top        clk_scan mux at the clk_core root, clk_mgmt
                                 divider, reset synchronizers, divider release
Request queue         partition  ``QUEUE_DEPTH`` headers, same-line match,
                                 age order, issue of the oldest ready entry
Write gearbox         partition  three write-data buffers of 512 bits filled
                                 in dispatch order, read as 256-bit beats on
                                 clk_ch
Retry loop            partition  holds each issued request through its
                                 refusal window and replays it
In-flight table       partition  32 entries by controller request id
Read assembly         partition  two 256-bit beats into a line, two line
                                 buffers on clk_core, line return after each
                                 grant
Channel clocking      partition  divide-by-2, clk_scan bypass of the divider,
                                 forwarded ``mc_clk``
====================  =========  ==============================================

3 Pipeline and latency
======================

The request latency target is 18 core cycles with the queue empty, and the
read latency target is 14 core cycles for the oldest read. Their measuring
points are defined in the interface specification, section 7. A stage on
clk_ch counts as two core cycles, because a clk_ch register captures on
alternate clk_core edges.

The request pipeline is planned as follows for a write, which is the longer
case. Cycle k ends with the k-th clk_core edge after the transfer is presented
at the west port.

===========  ========  =======================================================
Cycle        Clock     Stage
===========  ========  =======================================================
1            clk_core  west input register
2            clk_core  ingress arbitration, RwD data written to the
                       write-line SRAMs
3            clk_core  decoder range match, CfgWr written
4 to 5       clk_core  matched decoder's fields taken, interleave removal and
                       divide by three
6            clk_core  device address, channel pick, tag and slot allocation
7            clk_core  tag SRAM write, dispatch register, write-line SRAM read
8            clk_core  header in the partition input register, SRAM data
                       registered
9            clk_core  write data in the partition input register, queue
                       entry written
10           clk_core  queue select, bypassed when the queue is empty
11 to 12     clk_ch    east output register, including the wait for the
                       clk_ch edge
===========  ========  =======================================================

The pipeline uses 12 of the 18 cycles. The six spare cycles are kept for the
write-data broadcast, which follows the divide by three and the tag write and
runs from the SRAM columns about 300 um north and south to partitions 0 and
7. Stages may move, but the sum stays within 18.

The read pipeline is planned as follows, from the clk_ch edge that presents
the last data beat at the east port.

===========  ========  =======================================================
Cycles       Clock     Stage
===========  ========  =======================================================
2            clk_ch    east input register
1            clk_core  line buffer written, ``rd_req`` register
1            clk_core  ``rd_req`` registered at the top
1            clk_core  grant register, ``rd_gnt`` sent
1            clk_core  ``rd_gnt`` registered in the partition
1            clk_core  low half in the partition's return register
1            clk_core  high half in the return register, low half in the
                       root register of its collection tree
1            clk_core  high half in its root register, low half written to
                       the ROB
1            clk_core  high half written to the ROB
1            clk_core  ROB read
1            clk_core  DRS output register
===========  ========  =======================================================

The read pipeline uses 12 of the 14 cycles. The two spare cycles cover the
case in which the partition that holds the head line returns another line
first. The grant scheduler never grants one partition in two consecutive
cycles, so the head line then follows two cycles later. The DRS tag lookup
takes two cycles and runs beside the ROB write and read.

The retry loop has one clk_ch cycle. ``mc_req_refuse`` is not registered in
the partition. It selects the replay at the input of the east output register
directly, so a refusal presented in clk_ch cycle n+1 sends the replay in cycle
n+2. The path has the 2.0 ns clk_ch period less the 900 ps input budget and
the 50 ps uncertainty.

4 Throughput
============

The block accepts one request or one write line and returns one DRS a core
cycle. The capacity of each shared resource is compared below with the demand
at that rate, with 3-way interleave spreading the requests evenly over the
eight channels.

========================  =================================  ====================
Resource                  Capacity                           Demand at full rate
========================  =================================  ====================
West port accept          1 request or write a core cycle    1 a core cycle
Write-data bus            1 line a core cycle                1 a core cycle
                                                             (all writes)
Tag store                 1 allocation and 2 lookups a       1 allocation, 1 DRS
                          cycle                              and 1 NDR lookup
Controller port, reads    1 a clk_ch cycle, 1 per 2 core     1 per 8 core cycles
                          cycles
Controller port, writes   1 line per 2 clk_ch cycles, 1 per  1 per 8 core cycles
                          4 core cycles
Partition line return     1 line per 2 core cycles           1 per 8 core cycles
Collection trees and ROB  1 line a core cycle                1 a core cycle
DRS                       1 line a core cycle                1 a core cycle
========================  =================================  ====================

One request a core cycle spread over eight channels gives each channel one
request every eight core cycles, which is one every four clk_ch cycles. A
channel takes a read every clk_ch cycle and a write line every two, so it runs
at a quarter of its read rate and half its write rate. The tag store serves
one allocation and two lookups a cycle because two lookups occupy at most two
of the four banks and leave the allocation two. A write of 512 bits enters the
partition in one core cycle and leaves as two 256-bit beats on clk_ch. The
west port, the collection trees and the DRS port run at their full rate, and
so does the wd bus when all requests are writes. The other resources keep a
margin.

The write-data credit loop must return a buffer to each partition once every
eight core cycles. A buffer frees when its write is accepted.
The loop is counted in the table below, with no refusal.

======  ==================================================================
Cycles  Step
======  ==================================================================
1       ``wd_credit`` register in the partition
1       credit registered at the top
1       scheduler picks the partition, write-line SRAM read
1       SRAM data registered
1       data in the partition input register
1       queue select of the waiting write
2       first beat in the east output register (clk_ch)
2       second beat, in whose cycle the write is accepted
10      loop, no refusal
======  ==================================================================

Each refusal adds two clk_ch cycles, which is four core cycles, and a write
after a read can wait one more clk_ch cycle for the write-start rule. Two
buffers carry a loop of 16 cycles, which one refusal and one such wait
already use up. Three buffers carry a loop of 24 cycles, which covers two
refusals of each write at the full rate, so the partition has three.

The table sizes leave the margins below.

==================  ===========================================================
Table               Margin
==================  ===========================================================
Tags, 512           The queues and in-flight tables hold at most
                    8 x (24 + 32) = 448 requests, which leaves 64 tags for the
                    top's pipeline and for answers waiting for their lookup.
                    At ``QUEUE_DEPTH`` 28 the sum is 480.
ROB slots, 128      A slot is allocated in cycle 6 and its request leaves in
                    cycle 12. The slot frees when its line enters the DRS
                    output register, 12 cycles after the last beat, so it is
                    held 18 cycles plus the controller's read time. One read
                    a core cycle is carried while that time stays within
                    128 - 18 = 110 ns.
Request ids, 32     At one request every 8 core cycles a channel carries a
                    controller round trip of 32 x 8 = 256 ns. At its peak read
                    rate of one a clk_ch cycle it carries 64 ns.
Write lines, 64     One write a core cycle is carried while a line is held at
                    most 64 cycles from its acceptance to its push on the
                    wd bus, of which the pipeline itself takes 7.
==================  ===========================================================

5 Memories
==========

Each SRAM is a kit macro behind a project wrapper, and all 20 stand in the
top region. The macros are listed below.

=====================  ====================  =====  =============  ==========  ====================
Use                    Macro                 Count  Size (um)      Area (um2)  Ports
=====================  ====================  =====  =============  ==========  ====================
Tag store              fakeram7_128x64       4      16.72 x 21.60  361.2       one read or write
Write lines            fakeregfile_64x64     8      8.36 x 28.00   234.1       one read, one write
Reorder buffer         fakeregfile_128x64    8      8.36 x 33.60   280.9       one read, one write
=====================  ====================  =====  =============  ==========  ====================

The macros take 5,564 um2 in all. A tag bank holds 128 entries of 64 bits, and
the four banks hold the 512 tags with the bank given by index bits 8 and 7.
The write-line buffer and the ROB store a 512-bit line as one 64-bit word in
each of their eight macros. The ROB writes the low half of a line into four
macros and the high half into the other four a cycle later, so it writes one
line a core cycle. Reads are synchronous, with the data valid in the cycle
after the read enable. The tag macro gives its read data 218 ps after the
clock.

Each macro has its signal pins on M4 along one edge. The macros are placed
with that edge facing west, toward the link port. The kit gives the macros a
typical timing view only, so timing figures through them are
estimates, and sign-off applies a 10% derate to them.

6 Clocking
==========

The block has four clocks. The functional clocks are synchronous, and the
paths between them are timed as an ordinary synchronous path.

==========  ========  ================================  ===========================
Clock       Period    Source                            Drives
==========  ========  ================================  ===========================
clk_core    1.0 ns    chip PLL, west edge               top, partition west halves,
                                                        all SRAMs
clk_ch      2.0 ns    divide-by-2 in each partition     partition east halves,
                                                        ``mc_clk``
clk_mgmt    4.0 ns    divide-by-4 at the top            management read-out,
                                                        ``mgmt_clk``
clk_scan    10.0 ns   test controller, west edge        every scanned register in
                                                        shift
==========  ========  ================================  ===========================

clk_core and clk_scan enter on the west edge at the die's centre line, and a
mux under ``scan_mode`` selects between them at the root. One trunk of LVT
clock buffers on M7, balanced by hand, runs north and south along the
partition column. It feeds the eight partition clock pins, and through a tree
below its taps the top's registers and the 20 SRAM clock pins. Each partition
builds its clk_core tree, its divider and a clk_ch tree below the divider.
The insertion delay is split as follows.

=========================================================  ======
Segment                                                    Budget
=========================================================  ======
Trunk to a partition pin, up to about 370 um               300 ps
Top tree below the trunk taps, to top registers and SRAMs  250 ps
Partition clk_core tree from its pin                       250 ps
Divider, stop gate and scan mux, LVT                       140 ps
Partition clk_ch tree over the east half                   160 ps
=========================================================  ======

The planned arrivals follow from the segments and are held against the caps of
600 ps for clk_core and 710 ps for clk_ch.

===================================  ===============  =======  ======  ======
Leaves                               Path             Arrival  Cap     Margin
===================================  ===============  =======  ======  ======
clk_core, partition registers        300 + 250        550 ps   600 ps  50 ps
clk_core, top registers and SRAMs    300 + 250        550 ps   600 ps  50 ps
clk_ch, partition registers          300 + 140 + 160  600 ps   710 ps  110 ps
===================================  ===============  =======  ======  ======

All clk_core leaves of the block, top or partition, and all SRAM clock pins
land near 550 ps, so paths from the top into a partition see no planned skew.
The clk_ch leaves land about 50 ps later than the clk_core leaves. The
divider, its stop gate and the scan mux sit at the partition's clock pin and
take 140 ps before the clk_ch tree starts, and the clk_ch tree spans only the
east half, so the two add to 300 ps against the 250 ps of the full clk_core
tree. Removing the offset would take the whole 50 ps clk_core margin, or
squeeze the clk_ch tree to 110 ps. The offset is kept and paid for on the
core-to-ch paths, which carry 50 ps of extra hold requirement, while the
ch-to-core paths lose 50 ps of their 1.0 ns setup time.

The skew limit is 100 ps within each domain, over the top and all eight
partitions together, and the mean clk_ch arrival of the eight partitions may
spread by at most 100 ps. The trunk is balanced so that all eight partition
pins see the same delay, which keeps that spread to the differences between the
partitions' own trees.

Clock cells are LVT. Logic is mapped to RVT and LVT, and SLVT enters only
where timing repair needs it, within 28% of the cells of each level. The
divider path relies on LVT to meet its 140 ps.

All eight dividers leave reset on one clk_core edge through ``div_run``, which
the top registers and sends to the partitions with equal latency. clk_ch
therefore rises on the same clk_core edge in all eight partitions, and each
partition forwards its clk_ch on ``mc_clk``. The top defines ``clk_ch0`` to
``clk_ch7`` on the ``mcN_clk`` ports. clk_mgmt is a divide-by-4 of the
clk_core root, taken straight from a register, and is forwarded on
``mgmt_clk`` as ``clk_mgmt_fwd``. The controller and management ports are
timed against these forwarded clocks at their pins, and the west ports against
the mean clk_core arrival at their port registers.

In ``shift`` the root mux selects clk_scan, and each partition feeds its
clk_ch tree from its clock pin past the divider. All scanned registers then
run on clk_scan.

7 Resets and modes
==================

Each clock domain has its own reset, and the reset inputs assert
asynchronously. Registers use synchronous reset, because no ASAP7 scan flop
has an asynchronous one. The reset synchronizers and the dividers are the
only registers outside the scan chains.

================  ============================================================
Reset             Structure
================  ============================================================
``rst_core_n``    Synchronized at the top with asynchronous assertion, then
                  registered as ``rst_core_sync_n`` and sent to the partitions.
                  It resets the whole block. The dividers stop and restart
                  together through ``div_run``, and the clk_ch and clk_mgmt
                  domains stay in synchronous reset for four of their cycles
                  after their clocks restart.
``rst_ch_n[i]``   Synchronized inside partition i on clk_core for both
                  assertion and release. One registered signal drives all
                  registers that keep or hand over state, so no state changes
                  in mid-cycle. It resets the partition's clk_ch logic, and the
                  chip resets controller i with it. The divider runs on.
``rst_mgmt_n``    Synchronized at the top on clk_mgmt. It resets the management
                  read-out only.
================  ============================================================

``scan_mode`` holds every reset synchronizer asserted. Leaving ``shift`` is
therefore an ordinary reset release, and the dividers restart through
``div_run`` on one clk_core edge, as they do after ``rst_core_n``. The
dividers are not scanned. The outcomes of each reset and of leaving shift, as
seen at the ports, are specified in the interface specification, section 12.

8 Floorplan
===========

The outline is a rectangle. The partitions stand in one column against the
east edge, each one square, with channel 0 at the south and 5 um channels
between them. The top region lies west of the column. The link ports are on
the west edge, the controller ports on the east edge, and management, resets
and test on the north edge. Partitions route M1 to M6, and the top routes to
M7.

The first sizes follow from the cell estimates and the partition utilization
of 58%. They assume a mean placed cell of about ten sites (0.146 um2, with a
site of 0.054 x 0.270 um). A partition of 23,000 cells then needs
23,000 x 0.146 / 0.58 = 5,790 um2, a square of 76 um. The mean cell area is
replaced by the measured one at the first synthesis, and the sizes with it.

=================  ================  ==========================================
Region             First size (um)   Content
=================  ================  ==========================================
Partition          76 x 76           top interface on the west edge, controller
                                     port on the east edge, clk_core logic in
                                     the west half, clk_ch logic in the east
                                     half
Partition column   76 x 643          8 x 76 + 7 x 5 = 643
Top region         70 x 660          link port, SRAMs, decoders, spine
Die                150 x 660         column height and a margin set the height
=================  ================  ==========================================

The top region is arranged by data flow. The west port pins sit in the middle
300 um of the west edge beside the ingress and egress registers. The write-line
and ROB SRAMs stand in two columns centred on the die's horizontal centre line,
with the tag banks and the decoders beside them. A spine between the SRAMs and
the partition column carries the dispatch buses, the write-data broadcast and
the two collection trees north and south, and it branches east into each
partition's west edge. The 2:1 stages of the collection trees stand at the
partition boundaries. The top region is sized by the column's height rather
than by its contents. Its 17,000 cells take about 2,480 um2 and the SRAMs
5,564 um2 of its 46,200 um2, and the rest serves the spine's routing.

The pins of each edge are counted from the port lists. Pins on a vertical edge
use the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), and pins on
the north edge use M5. Pins are placed at least two tracks apart.

==================  =====  ================================  ===============
Edge                Pins   Layers                            Slots used
==================  =====  ================================  ===============
Partition, west     864    about 490 on M4, 374 on M6        62% M4, 75% M6
Partition, east     563    M4                                71%
Die, west           1199   M4, in the middle 300 um          38%
Die, east           4504   M4, 563 beside each partition     71%
Die, north          79     M5                                5%
==================  =====  ================================  ===============

On the 76 um partition edge M4 has 1,583 tracks, which gives 791 slots at
two tracks apart. M6 has 1,187 tracks. The partition's M6 straps run east to
west in VDD and VSS pairs, 0.288 um wide with 0.096 um between them, one pair
every 5.4 um. With spacing each pair blocks 12 tracks, and the 14 pairs on the
edge block 168, which leaves 1,019 tracks and about 500 slots. The west edge
therefore offers about 1,290 slots for its 864 pins, two thirds of them, and
neither layer is filled beyond three quarters. The die's east pins sit on M4
straight east of their partition's pins, so the wires between them are a few
microns long. The west edge is checked again once the partition is measured.

9 Power grid and IR drop
========================

Each partition has M1 and M2 rails on its rows, M5 straps north to south and
the M6 straps above, and its supply pins are its M6 straps. The top region
uses the same M1, M2, M5 and M6 pattern, and M7 straps run north to south
across the whole die, over the partitions' M6 straps. The SRAMs connect their
M4 supply pins to the M5 straps. The supply is fed from above through the M7
straps.

The IR-drop limit is 3% of 0.63 V on each rail, 18.9 mV. The drops of the two
levels add at a partition's cells, so the limit is shared. The split is given
below, with the SRAM powers that the analysis takes.

=============  =======  =======  ==========================================
Level          Share    Drop     Measured from
=============  =======  =======  ==========================================
mrt_chan       1%       6.3 mV   its M6 strap pins to its cells
mrt_top        2%       12.6 mV  the M7 straps to its cells, SRAMs and the
                                 partitions' M6 strap pins
=============  =======  =======  ==========================================

The analysis takes 3 mW for each two-port SRAM and 2 mW for each single-port
SRAM, 16 x 3 + 4 x 2 = 56 mW in all, about 89 mA at 0.63 V. All SRAMs are at
the top, so this current loads the top's share only.

10 Scan
=======

Each partition has two scan chains, and the top has sixteen. Top chain
k = 2p + j runs from ``scan_in[k]`` through the top's segment k and then
through chain j of partition p to ``scan_out[k]``. A lockup latch stands at
each crossing between the levels, so the skew between a top leaf and a
partition leaf costs no hold margin in shift. The chains shift at 100 MHz on
clk_scan.

ASAP7 scan flops have only a QN output, so each flop inverts and a chain
inverts its pattern when its length is odd. The shift simulation flushes a
pattern through each chain and checks each chain's output with its parity.
The chain lengths follow the measured register counts and are balanced within
each level.

.. Fill in from the first stitched netlist of each level.

=========================  ==================
Chains                     Length (flops)
=========================  ==================
Partition chains 0 and 1   to be measured
Top segments 0 to 15       to be measured
=========================  ==================

11 Sizes
========

The estimates are 23,000 placed cells for each partition and 17,000 for the
top, 8 x 23,000 + 17,000 = 201,000 placed in all and 40,000 unique. The locked
cell ceilings are twice each level's estimate. ``QUEUE_DEPTH`` moves the
partition's size most, because each entry adds its registers, its 31-bit
same-line comparator and its share of the age order. It is planned at 24 and
may be set from 16 to 28. After the first synthesis it is set to the value
that brings the partition nearest 23,000 cells.

.. Fill the measured column from the first synthesis report of each level,
   and give the QUEUE_DEPTH chosen from it.

=========================  ===========  ===============  ==================
Figure                     Estimate     Locked ceiling   First synthesis
=========================  ===========  ===============  ==================
mrt_chan cells             23,000       46,000           to be measured
mrt_top cells              17,000       34,000           to be measured
Placed cells in all        201,000                       to be measured
``QUEUE_DEPTH``            24           16 to 28         to be measured
=========================  ===========  ===============  ==================

12 Targets
==========

The targets of the requirements are listed below with the check that measures
each. A sign-off check is run by the ``signoff`` command on each level, and the
project's own scripts cover the targets that the command does not judge.
Timing is checked at SS, and hold also at FF.

===============================================  =================  ==================================================
Target                                           Value              Measured by
===============================================  =================  ==================================================
Setup uncertainty, clk_core / clk_ch / clk_mgmt  30 / 50 / 100 ps   sign-off checks sdc and slack, both levels
Hold uncertainty                                 8 ps               sign-off checks sdc and slack, SS and FF
Port budget, west                                400 ps             sign-off checks sdc, slack and clocks
Port budget, east                                900 ps             sign-off checks sdc and slack, against ``mcN_clk``
Port budget, north                               2.0 ns             sign-off checks sdc and slack, against ``mgmt_clk``
Insertion delay, clk_core / clk_ch               600 / 710 ps       ``scripts/check_clocks.tcl``
Skew in each domain                              100 ps             ``scripts/check_clocks.tcl``
Spread of clk_ch across partitions               100 ps             ``scripts/check_clocks.tcl``
Timing across the hierarchy                      no negative slack  ``scripts/flat_timing.tcl``
Request latency, queue empty                     18 core cycles     bench run ``+test=latency``
Read latency, oldest read                        14 core cycles     bench run ``+test=latency``
Retry loop, refusal to replay                    1 clk_ch cycle     bench run ``+test=latency``
Throughput, requests, writes and DRS             1 a core cycle     bench run ``+test=workload``, sign-off goals
SLVT share of cells                              28% at most        ``scripts/check_vt.py``
IR drop per rail, partition / top                1% / 2%            sign-off check ir on each level
IR drop per rail, levels added                   3%                 ``scripts/check_ir.py``
Partition utilization                            58%                ``scripts/check_floorplan.py``
Channels between partitions                      10 um at most      ``scripts/check_floorplan.py``
Cells, partition / top                           46,000 / 34,000    sign-off check size
                                                 at most
All eight clk_ch in phase after reset and shift  no X, one phase    ``tests/xstate``
Scan shift through every chain                   pattern flushed    ``tests/scan_shift``
===============================================  =================  ==================================================

13 Protocol models
==================

The controller-port protocol and the partition's issue pipeline were checked
before the partition RTL was written, with two Murphi models and the
explicit-state model checker rumur. ``model/chan_port.m`` models the messages
that cross the controller port of one partition, and a message that a state
does not expect is an error. ``model/chan_pipe.m`` models the partition's
issue pipeline one clk_ch cycle at a time, with its queue, write-data
buffers, issue register, refusal window and in-flight table. ``make model``
runs both outside CI and fails a model that takes more than five minutes.
The models, their checks and their results with four checker threads are
listed below.

===============  =============================================  =========  =====
Model            Checks                                         States     Time
===============  =============================================  =========  =====
``chan_port.m``  No replay meets a second beat, every write     35,760     3.6 s
                 has its second beat, no id is held twice by
                 the controller, read beats of two ids never
                 interleave, and no response arrives for an id
                 not in flight unless injected as a fault.
                 Each id has one owner. From every state the
                 in-flight table can empty again.
``chan_pipe.m``  Each id has one owner. A read returns the      3,402,418  100 s
                 last write dispatched to its line. Requests
                 to one line are accepted in dispatch order,
                 and each write takes its own data buffer. The
                 oldest ready entry is overtaken at most once.
                 From every state the partition can drain.
===============  =============================================  =========  =====

Both models run at the smallest size at which their requests collide.
``chan_port.m`` has three controller ids, the two line buffers as built and
two channel resets, so that one id can be in its refusal window, one
replaying and one in flight, and a reset can fall during the flush of the
last one. ``chan_pipe.m`` has three ids, three queue entries, three lines, two
write-data buffers and two data values besides the initial 0. With two lines
the rule against starvation is never exercised, because a line that has just
left leaves an idle port cycle in which a waiting write starts. With four
lines the model explores 12.2 million states in 420 s, past the five-minute
limit, so it uses three.

The models leave out the following. ``chan_port.m`` has no queue, line
addresses or data, and no clk_core side of the partition. The top's line
grants, completion credits and returns of poisoned lines are single events
at any time, and ``rst_core_n`` appears only as the start state.
``chan_pipe.m`` has no channel reset, no poison and none of the top's fields.
Its response path is one event that frees an id, without line buffers,
two-beat reads or completion credits, because these only delay the freeing
of an id, which the controller may delay at will. Dispatch and write data
arrive at any time between clk_ch cycles, which covers every arrival pattern
on clk_core. Neither model has the 32 ids, the ``QUEUE_DEPTH`` entries or the
three write-data buffers of the design.

The rules as first written gave the four counterexamples below. Each was
closed by the rule named, and each is covered by a testbench run.

=====  ===============================================  ==========================================
Item   Counterexample                                   Rule that closes it
=====  ===============================================  ==========================================
C1     The partition leaves a channel reset first and   The controller refuses in every cycle
       issues a read while the controller is still in   that follows a cycle in which it could
       reset. The controller becomes ready and does     not accept (integration notes, section 2).
       not refuse in the next cycle, so the read
       counts as accepted but no controller holds it.
C2     A write's first beat leaves in the last cycle    The second beat leaves in the first cycle
       before the partition's channel reset, while      of the reset (interface specification,
       the controller still runs. No second beat        section 6.1).
       follows, and the controller takes half a
       write.
C3     A short ``rst_ch_n`` pulse reaches the           ``rst_ch_n`` stays low until both the
       partition but not the controller. The            partition and the controller have taken
       partition flushes a read and frees its id        it (integration notes, section 4).
       while the controller still holds it.
C4     A short pulse reaches the controller but not     As C3.
       the partition. The controller drops a read's
       high half, and the partition takes the next
       read's low half in its place.
=====  ===============================================  ==========================================

Where the rules were silent, the models fixed the outcome, and the interface
specification states each of these: ``mc_rsp_ready`` (section 6.2), stray
responses between the beats of a read (section 6.3), the refusal window
(section 6.1), the ring of write-data buffers (section 8.2) and the outcomes
of a channel reset (section 12.1). One further rule of the model concerns the
issue pipeline. The queue selects a request one clk_ch cycle ahead of the
port, without seeing that cycle's refusal, and a selected request that loses
its port cycle to a replay, a second beat or the write-start rule waits in
the issue register while nothing else is selected. The design meets the same
need through the rule that no younger request issues while the oldest ready
entry is a write that has not started (interface specification, section 9).

Each model was also run once with one rule removed and was seen to fail. With
the write-start rule removed, both models find the replay that meets a second
beat of a write. ``chan_pipe.m`` also fails when the queue passes over a write
that cannot leave in the next cycle, when the line match leaves out the beat
in its refusal window, and when a write need not be the oldest write in the
queue, and ``chan_port.m`` reports a deadlock when the controller need not
refuse while it cannot accept.
