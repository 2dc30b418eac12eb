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

The RTL is frozen at commit 996ee4e, the last change to ``rtl/``, which
merges the return beats along the partition column. From there on an RTL
change needs a reason from a report, a review row or a failing test, named
in its commit and its run record. Coverage runs in CI from the freeze on.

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
                                 through the lines, write-data scheduler,
                                 write-data register and a copy of it for
                                 each half of the column
Dispatch              top        queue credits of each partition, dispatch
                                 register and a copy of it beside each
                                 partition
Reorder buffer        top        128 lines in eight 128x64 two-port SRAMs,
                                 slot allocation in request order, slot tables,
                                 return grant scheduler, a beat register for
                                 each partition, two 256-bit collection trees
                                 that merge the beat registers along each
                                 half of the column into one root register
                                 each, DRS in request order
Completion            top        two completion entries for each partition,
                                 round robin, tag lookup, NDR
Error and management  top        two error entries for each partition, error
                                 FIFO of 16 records on clk_core, read-out on
                                 clk_mgmt, north port
Clock and reset       top        clk_scan mux at the clk_core root, clk_mgmt
                                 divider, reset synchronizers, a copy of the
                                 synchronized core reset for each unit and
                                 each partition, divider release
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

Every partition output is registered at the top before any logic. The
dispatch header reaches each partition from a copy of the dispatch register
for that partition (run r03). The write data reaches the four partitions of
each half of the column from one copy of the write-data register, and the
collection trees merge the return beats along the column, as section 8
derives from the wires that cross each partition row.

3 Pipeline and latency
======================

The requirements limit the request latency to 18 core cycles with the queue
empty, and the read latency to 14 core cycles for the oldest read. This
section defines where each latency starts and ends, lists the stages that fill
it, and gives the measured figures.

3.1 Measuring points
--------------------

Each latency runs from a transfer into the block to a transfer out of it, and
each end is the clock edge at which that transfer is taken at the block's pin.
The two ends of each latency are listed below.

=======  ================================  ====================================
Latency  Starts at                         Ends at
=======  ================================  ====================================
Request  the clk_core edge at which the    the rising edge of ``mcN_clk`` at
         west port takes the request,      which the request's first beat is at
         with ``m2s_req_valid`` and        the controller pin, which is the edge
         ``m2s_req_ready`` 1, or           that ends the clk_ch cycle in which
         ``m2s_rwd_valid`` and             ``mcN_req_valid`` is 1 with the beat,
         ``m2s_rwd_ready`` 1, and a        and at which the controller takes it
         credit held by the link layer
Read     the rising edge of ``mcN_clk``    the clk_core edge at which the DRS
         at which the controller's last    transfer of the line is taken, with
         data beat of the line is taken    ``s2m_drs_valid`` and
         at the pin, with                  ``s2m_drs_ready`` 1
         ``mcN_rsp_valid`` and
         ``mcN_rsp_ready`` 1
=======  ================================  ====================================

A latency is the number of clk_core edges after its starting edge, up to and
including its ending edge. clk_ch is clk_core divided by two, and every rising
edge of clk_ch and of ``mcN_clk`` falls on a rising clk_core edge. A clk_ch
edge is counted as the clk_core edge that it falls on, so a clk_ch cycle
counts as two core cycles. The controller port is timed against ``mcN_clk``
at its pin, and a beat that the partition launches at one rising edge of
``mcN_clk`` is taken by the controller at the next, which ends the request
latency.

The request latency is taken with the partition's queue empty, no other
request in the block, every credit available and no refusal. The read latency
is taken with the read the oldest in the ROB and ``s2m_drs_ready`` held at 1.

3.2 Request pipeline
--------------------

Reads and writes pass the same request stages, and a write's line travels
beside its header. The stages are listed below by the edge that loads them,
counted from the starting edge of section 3.1 as edge 0.

==========  ========  =======================================================
Edge        Clock     Stage
==========  ========  =======================================================
0           clk_core  west input register
1           clk_core  accept register, RwD data written to the write-line
                      SRAMs
2           clk_core  decoder range match, CfgWr written
3           clk_core  matched decoder's fields taken, first stage of the
                      divide by three
4           clk_core  second stage of the divide by three
5           clk_core  device address and channel pick into the dispatch
                      head register, a write's line to the write-data
                      scheduler
6           clk_core  tag and slot allocation, tag SRAM write, dispatch
                      register, scheduler pick and write-line SRAM read
7           clk_core  dispatch register copy beside the partition, SRAM
                      data in the write-data register
8           clk_core  partition input register, write-data register copy
                      for the half of the column
9           clk_core  queue entry and its ready flag written, line in a
                      write-data buffer of the partition
10 or 11    clk_core  grant register, loaded only at the clk_core edge in
                      the middle of a clk_ch cycle
11 or 12    clk_ch    east output register, ``mcN_req_valid`` at the pin
13 or 14    clk_ch    first beat taken by the controller, end of the
                      request latency
==========  ========  =======================================================

The request latency is 13 core cycles, or 14 when edge 10 is a rising edge of
clk_ch and the grant waits a cycle, which leaves four of the 18 cycles spare.
The dispatch header and the write data each cross the partition column in two
register stages, because a single stage over about 700 um of the column
missed timing by 94 ps (run r02). The dispatch header passes a register near
the SRAMs and a copy beside each partition. The write data passes the
write-data register and a copy for each half of the column, which stands
near it at the centre and drives its half, about 300 um to the outermost
partition, within the 330 um that the partition's west input budget allows
for. A write's line leaves the scheduler in the cycle after decoding when
its partition holds a write-data credit and owes no older line, so it reaches
the partition with its header.

3.3 Read pipeline
-----------------

The read return is listed below by the edge that loads each stage, counted
from the starting edge of section 3.1, at which the partition's east input
register takes the last data beat, as edge 0.

==========  ========  =======================================================
Edge        Clock     Stage
==========  ========  =======================================================
0           clk_ch    east input register
1           clk_core  line buffer written, ``rd_req`` register
2           clk_core  ``rd_req`` registered at the top
3           clk_core  request count of the partition
4           clk_core  grant register, ``rd_gnt`` sent
5           clk_core  ``rd_gnt`` registered in the partition
6           clk_core  low half in the partition's return register
7           clk_core  low half in the top's beat register, high half in the
                      return register
8           clk_core  low half in the root register of its collection tree,
                      high half in its beat register
9           clk_core  low half held one cycle, high half in the root
                      register of its tree
10          clk_core  DRS output register, ``s2m_drs_valid`` at the pin, both
                      halves written to the ROB
11          clk_core  DRS transfer taken, end of the read latency
==========  ========  =======================================================

The read latency is 11 core cycles, which leaves three of the 14 cycles
spare. A line that completes the head slot goes from the root registers
straight into the DRS output register, and a line behind the head waits in
the ROB until its slot reaches the head. The spare cycles cover the case in
which the partition that holds the head line returns another line first. The
grant scheduler never grants one partition in two consecutive cycles, so the
head line then follows two cycles later. Host tags are looked up in slot
order up to eight slots ahead of the head, so the DRS tag lookup adds no
cycle.

3.4 Measured latency
--------------------

The bench measures both latencies in its run ``+test=latency`` from the times
of the two port transfers of section 3.1, for a read and a write on each
channel, each sent once in each phase of clk_ch. A stage trace, bound into the
same run by ``make latency-trace``, prints for each of these requests the
stage registers that hold it after every clk_core edge and counts the same
edges. The bench's figure for the head read with all eight partitions
returning at once comes from its run ``+test=starve``, which the trace does
not cover. The figures of run r09 are listed below.

==================================  =====  ===========  =====
Latency                             Bench  Stage trace  Limit
==================================  =====  ===========  =====
Request latency, read               14     14           18
Request latency, write              14     14           18
Read latency, oldest read           11     11           14
Read latency, head read among       11     not traced   14
eight returns
==================================  =====  ===========  =====

The trace names registers inside the design, which the sign-off command's
bench runs may not do, so only ``make latency-trace`` binds it in. That run
fails when the trace and the bench disagree.

3.5 Retry loop
--------------

The retry loop has one clk_ch cycle, as measured by the bench (run r39).
``mc_req_refuse`` is not registered in the partition. It selects the replay
at the input of the east output register directly, so a refusal presented in
clk_ch cycle n+1 sends the replay in cycle n+2. The path has the 2.0 ns
clk_ch period less the 900 ps input budget and the 50 ps uncertainty.
A refused late attempt waits one more cycle in a park register and replays
in cycle n+3. Whether a replay is late is taken from bit 0 of a 16-bit
linear feedback shift register (x^16 + x^14 + x^13 + x^11 + 1, loaded with
ACE1 hex in the channel reset and stepped in every clk_ch cycle), and a
replay that directly follows a late attempt is late too, so that both park
and keep their order. The gaps of two and three cycles between later
attempts follow no period, and a request's attempts reach every clk_ch phase
of a controller that accepts in one cycle of any period up to 2,048 cycles
(interface specification, section 6.1); longer periods are not supported.
In the bench's starve run every request gets through controllers that
accept in one cycle of each period from 2 to 16,
with at most 72 attempts of one request in the sign-off command's bench
run (run r39). The queue matches a new request's line against the parked beat as against
the port and the refusal window.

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
margin. With 3-way interleave over the eight channels the bench's sustained
workload accepts 1,000 writes in each 1,000 core cycles of its write phase,
and accepts and returns 1,000 reads in each 1,000 cycles of its read phase
(run r05).

The write-data credit loop must return a buffer to each partition once every
eight core cycles. A buffer frees when its write is accepted. The loop is
counted in the table below from the partition's ``wd_credit`` register around
to the same register for the next write that the buffer holds, with no
refusal.

========  ================================================================
Cycles    Step
========  ================================================================
1         credit registered at the top
1         credit count and open flag of the write-data scheduler
1         scheduler picks the partition, write-line SRAM read
1         SRAM data in the write-data register
1         write-data register copy for the half of the column
1         line in the write-data buffer, queue entry ready
1 or 2    grant register, at the clk_core edge in the middle of a clk_ch
          cycle
1         first beat in the east output register (clk_ch)
4         the first beat's cycle and its refusal cycle, which carries the
          second beat, after which the write is accepted
1         buffer released, credit owed
1         ``wd_credit`` register in the partition
14 or 15  loop, no refusal
========  ================================================================

A request's first refusal adds two clk_ch cycles, which is four core cycles,
and each later one two or three, which is four or six (interface
specification, section 6.1).
A write after a read can wait one more clk_ch cycle for the write-start rule.
Three buffers carry a loop of 24 cycles at one write every eight core
cycles, which covers the 15 cycles and one refusal of a write, 19 cycles.
When every write is refused twice, a write takes up to 25 cycles, and the
controller port carries at least one write every 14 core cycles for each
channel (attempts in clk_ch cycles n, n+2 and n+5 when the second attempt is
late, the second beat after the last,
and the next write's first beat after it), a rate at which two buffers
would serve. Two buffers would carry 16 cycles at the full rate, which a
single refusal exceeds, so the partition has three.

The table sizes leave the margins below.

==================  ===========================================================
Table               Margin
==================  ===========================================================
Tags, 512           The queues and in-flight tables hold at most
                    8 x (28 + 32) = 480 requests at ``QUEUE_DEPTH`` 28,
                    which leaves 32 tags for the top's pipeline and for
                    answers waiting for their lookup.
ROB slots, 128      A slot is allocated at edge 6 of section 3.2 and the
                    controller takes its read at edge 13 or 14. The slot
                    frees when its line enters the DRS output register, 10
                    edges after the last data beat is taken (section 3.3),
                    so it is held at most 8 + 10 = 18 cycles plus the
                    controller's read time. One read a core cycle is carried
                    while that time stays within 128 - 18 = 110 ns.
Request ids, 32     At one request every 8 core cycles a channel carries a
                    controller round trip of 32 x 8 = 256 ns. At its peak read
                    rate of one a clk_ch cycle it carries 64 ns.
Write lines, 64     One write a core cycle is carried while a line is held at
                    most 64 cycles from its acceptance to its read for the
                    wd bus, of which the pipeline itself takes 6 (section
                    3.2).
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
each of their eight macros. The low half of a returning line waits one
cycle in a register for its high half, and the ROB writes the two halves into
its eight macros together, one line a core cycle. Reads are synchronous, with the data valid in the cycle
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
inverters on M6 and M7, balanced by its shape, runs north and south along the
partition column to the eight partition clock pins, and a tree from the same
root reaches the top's registers and the 20 SRAM clock pins. Each partition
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

The partition's trees were built and routed in run r04. Their figures at SS,
from the partition's clock pin, are listed below against the plan's shares.

========  =========  ======  ==========
Domain    Insertion  Skew    Plan share
========  =========  ======  ==========
clk_core  192 ps     12 ps   250 ps
clk_ch    252 ps     5 ps    300 ps
========  =========  ======  ==========

clk_ch is generated at the clock mux, the first gate after the divider
register, with the divider register's clock pin as its source, so its latency
runs through the divider register alone. Generated from the ``clk_core`` port
at first, it also took clk_core through the test input of the mapped mux and
showed 449 ps of false skew (run r04). The clk_ch leaves land 60 ps after the
clk_core leaves, near the 50 ps planned. The divider is clocked about 190 ps
ahead of the mean clock arrival at the port registers, which leaves the
``div_run`` input only tens of picoseconds of setup (run r04).

The top's trunk is a binary tree of LVT inverters on M6 and M7 just west of
the partition column, with a level at the column's middle, one at each
quarter and one at each pair of partitions. It takes the root mux's output
through a BUFx16f beside the mux, ahead of the register tree's own buffers,
and repeaters keep every driven branch under 60 um: 21 cells from the mux to
each partition pin, an INVx13 at each level and INVx11 repeaters, with one
repeater added on the entry where the count would leave the clock inverted.
An inverter takes about 0.3 ps a micron of repeated M6 at SS against 0.4 for
a buffer, whose first stage is small (runs r18, r19). The top's registers
hang on a tree that the tree builder makes, and the SRAM clock pins on its
ungated leaves, each such leaf driven by a BUFx12f. Delay cells ahead of the
register tree bring its mean leaf to the partitions' mean leaf at the tree
plus an allowance, ``clock(trunk_allowance)``, at the slow corner on
estimated wires. The allowance is the difference between the tree's
estimate and the routed layout, measured on the present flow (run r35a,
which repeats r34 at the tree): the partitions' leaves came 34.5 ps later
routed than estimated (506.1 to 540.6 ps) and the top's mean 1.6 ps
earlier (562.8 to 561.2 ps), so the top is level once routed where it is
aimed about 36 ps after the partitions' estimate. One delay cell is about
24 ps at the tree; the allowance of 38 ps gives eight BUFx4 delay cells
ahead of the top's tree (runs r35 and r36). The root mux stands beside the
``clk_core`` port, at the west edge of the core and the middle of the die,
where the tree stage places it (run r36): left where placement put it, it
stood 45 um north of the port in a first build of r36, and the top's tree
came 37 ps later. Both clock ports, ``clk_core`` and ``clk_scan``, meet one
BUFx4 of the top beside the root mux, which drives the mux and nothing
else; in shift the management mux's test inputs take the same buffered
net. The flat design's figures at SS, from the ``clk_core`` pin, are listed
below (run r39, ``make check-clocks`` on the flow's extraction).

========  =====================  =========  ======  ======
Domain    Leaves                 Insertion  Skew    Cap
========  =====================  =========  ======  ======
clk_core  top, 508.4 to 566.4;   566.4 ps   58.0    600 ps
          partitions, 511.6 to
          543.8
clk_ch    partitions             596.5 ps   19.8    710 ps
========  =====================  =========  ======  ======

The partition pins are reached at 342.5 ps (flow's report of r39), and the
clk_ch means of the eight partitions spread by 13.6 ps. The top's mean leaf
stands 0.3 ps before the partitions' at SS (526.9 against 527.2 ps) and
14.0 ps before them at FF (311.5 against 325.5 ps): the delay cells lose
more of their delay from SS to FF than the trunk's inverters and the
partitions' trees, so the balance holds at SS only, and the partition's
west hold budgets are taken from the offsets at FF (below). clk_mgmt's 38
leaves stand at 506.3 ps at SS and 294.4 ps at FF (run r39). In shift,
clk_scan reaches the partition pins at 348.3 ps at SS and 222.0 ps at FF,
and the top's registers at 532.3 ps mean at SS (flow's report of r39).

The link ports' budgets count from the mean clk_core arrival at the block's
registers. Through the partition's timing view that mean is the top's own
registers', and flat it is every register's, mostly the partitions'. The
two differ by the balance above, by up to 24 ps at FF (run r22) and 14 ps
at SS (run r23). Repair therefore holds the link outputs 30 ps longer than
their budget and meets the link ports' setup with 25 ps to spare
(``checks(hold_extra)`` and ``checks(setup_extra)`` in the top's settings),
and both timings pass (run r24). Repair on the top's routed wires keeps
20 ps of hold (run r36): with each corner's partition view in the fast
scenes, paths into the partitions that the flow's extraction held at 10 ps
read 3.5 ps short at FF in the sign-off command's timing through the view,
whose extraction of the fast corner is its own (run r36b).

The partition's west ports are timed against the mean clk_core arrival at
its port registers. Of the 1,000 ps cycle the top keeps 700 ps for its
register's clock to output, the spine's wire and repeaters and the
collection link, and the partition 300 ps for its input or output register
and the buffers to the pin. The hold budgets follow from the offsets at FF
between the leaves of the top's registers that launch or capture each west
port and the partition's mean leaf, each leaf taken at its nominal arrival,
midway between early and late, as the mean is, on the sign-off command's
extraction. These offsets move by about 5 ps from one build of the top to
the next, so each budget is the worst figure that the tree supports in
either mode less 5 ps, rounded down to 5 ps. The shift mode takes the same
budgets against clk_scan, for the west ports and the chain ends. They are
given below with the figures of run r39 at FF (``make check-west-offsets``,
flow's extraction).

==================  =======  ===================================================
Budget              Value    Derivation at FF
==================  =======  ===================================================
Input, maximum      700 ps   top share of the cycle
Input, minimum      -25 ps   launching register's clock to output, 25.6 to
                             44.0 ps after the 5% early derate, less the
                             offset of its leaf before the partition's mean;
                             the least figure over every west input is
                             5.4 ps (``u_chan_7``, ``wd_valid``), and
                             2.5 ps at the same pin in shift
Output, maximum     700 ps   top share of the cycle
Output, minimum     -20 ps   capturing register's hold time, 3.2 to 9.0 ps,
                             plus the offset of its leaf after the
                             partition's mean; the largest sum over every
                             west output is 8.2 ps (``u_chan_0``,
                             ``scan_out[1]``), and 5.3 ps in shift
==================  =======  ===================================================

The top's tree is not balanced to the partitions at FF (section 6 above),
so these offsets are larger than at SS.
``make check-west-offsets`` times the top with its eight partitions flat at
FF in both modes (``scripts/west_offsets.tcl``), finds the registers of
each west port, and fails where the partition's constraints ask more than
the tree gives. With the 5% derate on the top register's leaf alone and no
credit for the clock path that it shares with the partition, the tree
would give only -17.3 ps at the inputs and -38.8 ps at the outputs in the
functional mode, and -21.3 ps and -37.7 ps in shift (run r39). On the
sign-off command's extraction the minimum RC at FF puts the partition's
mean leaf about 10 ps later than the flow's extraction does (run r38), and
the input budget was taken from those figures: -13.5 ps in the functional
mode and -16.5 ps in shift at ``u_chan_1`` ``dsp_valid`` (run r38). The
check on the sign-off extraction of run r39 was not run, because the top's
sign-off run was stopped before it wrote its report. The flat
timing check (``scripts/flat_timing.tcl``) times every boundary path with
both levels' own wires and clocks, so its figure, not these budgets, shows
whether hold holds across the boundary. The controller's response and
refusal inputs reach the die's east edge with no top cell between, and read
through the partition's timing view the top saw their hold 44 ps short
(run r11), because the view cannot take back the clock pessimism of the path
that ``mc_clk`` and the clk_ch tree share inside the partition. The
partition's hold repair therefore held these inputs 50 ps longer than their
budget asks (run r10). From run r34 it holds the response inputs
``mc_rsp_*`` 35 ps longer in both modes, and from run r36 the refusal input
``mc_req_refuse`` as well; the integration notes (section 8.3) take the
shift-mode path at FF apart and derive the 35 ps: 24.9 ps that the input
delay's reference leaves uncredited, and 10 ps for the differences between
extractions and between flat and view timing.

7 Resets and modes
==================

Each clock domain has its own reset, and the reset inputs assert
asynchronously. Registers use synchronous reset, because no ASAP7 scan flop
has an asynchronous one. The reset synchronizers and the dividers are the
only registers outside the scan chains.

================  ============================================================
Reset             Structure
================  ============================================================
``rst_core_n``    Synchronized at the top with asynchronous assertion. The
                  synchronizer loads one register for each top unit (request
                  path, ROB, completions, error records) and one for each
                  partition, which registers its copy once more, so no single
                  register drives the whole block (run r03). It resets the
                  whole block. The dividers stop and restart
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

The outline is a rectangle. The partitions stand in one column beside the
east edge, each one square, with channel 0 at the south. A strip of the
top's rows between the column and the east edge holds a buffer for each
controller port. The top region lies west of the column. The link ports are on the west edge, the controller ports
on the east edge, and management, resets and test on the north edge.
Partitions route M1 to M6, and the top routes to M7.

The partition core is sized so that its routed cells fill 58% of it. The
routed cell area is taken as the synthesized area, with each flop counted at
the size of its scan twin, grown by the share that the clock tree, the hold
buffers and the taps added in run r10 (12.4%). The side is rounded up to a
step of four rows (1.08 um). The top region takes the width that its SRAM
columns, their pin channels and the spine need, or that its cells need at
58%, whichever is wider.

The die outline of both levels, stated at RTL freeze (commit 996ee4e), and
its derivation are given below.

==================  =================================================  ===================
Quantity            Derivation                                         Value
==================  =================================================  ===================
Partition cells     synthesized 3,326.8 um2 and 499.6 um2 of scan       3,826.4 um2
                    twins (run r12)
Partition, routed   x 1.124, the growth measured in run r10             4,300.9 um2
estimate
Partition core      4,300.9 / 0.58 = 7,415 um2, side 86.11 um, up to    86.40 x 86.40 um
                    80 steps of 1.08 um
Partition die       core and a 1.08 um margin on each side             88.56 x 88.56 um,
                                                                       7,842.9 um2
Partition column    8 x 88.56 um and 7 channels of 5.136 um, the        88.56 x 744.43 um
                    pitch rounded to the 0.192 um pin grid
Top region          link port strip 16.76, SRAM columns 16.72, 8.36    86.40 um wide
                    and 8.36, two pin channels of 9, spine 13,
                    rounded up to 1.08 um steps with the core margin
Controller port     4,504 BUFx2 of 0.073 um2 at about six a            3.24 um wide
strip               micrometre of edge, about a fifth of the rows
Die                 top region, column and port strip, 1.08 um         179.28 x 746.82 um,
                    margins west, south and north                      133,890 um2
==================  =================================================  ===================

The channels between partitions are 5.136 um wide, against the 10 um that
the requirements allow. The routed partition fills 59.0% of its core (run
r12), within a point of the 58% planned. Its hold buffers sit mostly behind
scan flops (shift paths from one flop's output to the next flop's scan
input) and on the ``wd_data`` inputs, each of which feeds three write-data
buffers (run r10).

The controller port strip takes 3.24 um of the width that the link port
strip had at RTL freeze (20 um), so the die keeps its outline. Its rows
start 0.54 um east of the column, after the tap stage, whose halo round the
partitions would cut them to their last 0.65 um, and end 0.54 um short of
the die's edge, where the supply pins are M7 alone. Each row has a tap at
its east end, and one M5 strap pair in the middle of the strip joins the
rows' rails to the M6 straps that cross the channels between partitions.
Global placement leaves the strip empty. Each controller port, ``mcN_clk``
included, then gets a buffer there, on a short wire to the die's edge and
to the partition's pin at the same height and on the same layer (M4 or
M6), so that a forwarded clock and its data pass the same kind of cell.
Hold repair may add cells on these nets in the strip.

The top region is arranged by data flow. The west port pins sit in the middle
300 um of the west edge beside the ingress and egress registers. The write-line
and ROB SRAMs stand in two columns centred on the die's horizontal centre line,
with the tag banks and the decoders beside them. A spine between the SRAMs and
the partition column carries the dispatch buses, the write-data bus and the
return beats north and south, and it branches east into each partition's west
edge. The dispatch header passes a copy of its register beside each
partition. The write data passes one copy of its register for each half of
the column, which drives one bus past the four partitions of that half. Each
return beat is registered beside its partition, and each collection tree is a
chain in each half of the column, from the outer partition to the centre,
with a link at each partition's row that adds that partition's beat. The two
chains of a tree meet at its root register beside the ROB memories, so one
low and one high bus from each half reach the ROB. The chain's links are kept
as separate wires through synthesis, which otherwise joins beats of both
halves in one gate.

The SRAMs of one column stand 1.088 um (write-line) or 1.104 um (tag and
ROB) apart, four rows rounded up to the 48 nm grid of their pins. Each SRAM
has a halo of 2 um in the power grid and in the tap insertion. The halo
keeps the rows, with their taps and their M1 and M2 rails, 2 um from the
SRAM, so that no standard cell stands beside it without a rail. The M5 and
M6 straps run on over the halo and the SRAM, and the SRAM's grid joins its
M4 supply pins to the M5 straps. The halo is therefore a keep-out for
standard cells and their rails, and not a spacing between macros. Two
neighbouring SRAMs of a column stand in each other's halo, and the gap
between them holds no row, rail or cell, only the M5 straps that feed both.
The floorplan check holds the macros' outlines apart and every standard cell
clear of each macro and its halo. On the routed top of run r14 it finds 17
pairs of SRAMs in each other's halo, no overlap and no cell in a halo.

The width of the top region is set by the wires that run north and south
through it. They are counted at seven cuts, one through the channel between
each two neighbouring partitions. The cut between ``u_chan_3`` and
``u_chan_4`` lies on the die's horizontal centre line (y = 355.8 um). The cuts
2/3 (y = 266.5 um) and 4/5 (y = 445.0 um) pass through the write-line and ROB
columns, and the centre line also through the tag banks. The wires that cross
each cut are listed below bus by bus, for the RTL with the pair copies and the
trees merged at the ROB (before) and for the RTL described above (after).

======================================  =======  =========  ==========  ==========  ==========  =========  =======
Bus (wires of one copy)                 0/1      1/2        2/3         3/4         4/5         5/6        6/7
======================================  =======  =========  ==========  ==========  ==========  =========  =======
Return beats (265)                      265      530        1010 / 594  1060 / 530  1115 / 594  530        265
Write data (513)                        513      513        1026 / 577  513         1026 / 577  513        513
Dispatch (48 shared, 1 a partition)     49       50         51          52          51          50         49
Other partition signals and steering    29 / 31  58 / 62    103 / 93    132 / 124   103 / 93    58 / 62    29 / 31
Resets, scan, management and clocks     10       15         20          24          78          79         81
Link port data and headers              0        0          289         512         269         0          0
Total                                   866 /    1166 /     2499 /      2293 /      2642 /      1230 /     937 /
                                        868      1170       1624        1755        1662        1234       939
======================================  =======  =========  ==========  ==========  ==========  =========  =======

A net counts once at a cut when it has pins on both sides. The counts place
the top's central units on the centre line, a register that serves one
partition in that partition's row, and the merge of each 64-bit slice of the
ROB, and of the write-line buffer, beside its memory's data pins. The
partitions' ``rd_`` pins lie in the south part of their west edge and their
``wd_`` pins in the north part. Before the change every partition's beat bus
ran to the ROB memories, and at the cuts 2/3 and 4/5, where the two memories
of one 64-bit slice lie on both sides, every partition's bits of that slice
crossed as well. The write data crossed the cuts 2/3 and 4/5 twice, on its
way from the spine register to the outer pair's copy and from the inner
pair's copy to its two partitions. After the change one chain of each tree
crosses each cut, with the bits that a slice memory on the far side of the
cut needs. The other partition signals are 29 a partition (``rd_req``,
``rd_gnt``, ``dsp_credit``, ``wd_credit``, ``wd_valid``, completions, errors,
their credits, ``div_run`` and the core reset), and the steering wires that
the scheduler sends to the trees' selects. The link port's data and headers
are counted from the pin order of ``flow/pins.py``. The top's local nets
among its central units are not counted. All counts are estimates from the
RTL and the floorplan scripts, not from a routed run.

The vertical tracks at each cut are counted from the pitches of the kit's
technology LEF, 36 nm on M3, 48 nm on M5 and 64 nm on M7, over the 76.7 um of
the top region and the 84.2 um of the partition column. Each pair of M5
straps (120 nm wide, 72 nm apart, every 5.4 um) blocks 10 M5 tracks, and with
its stacked vias to the M2 rails 10 M3 tracks. Each pair of M7 straps (544 nm
wide, 544 nm apart, every 10.8 um) blocks 22 M7 tracks. The SRAMs block M1 to
M4 over their outlines, so M3 is lost there. The router holds back 25% of M3,
15% of M5 and 10% of M7. The partitions route M1 to M6, so M7 over the column
is free apart from the straps.

At the three cuts through the SRAM columns a spine wire reaches the tracks
west of the ROB column only by crossing the SRAM columns, over which M1 to M4
are blocked and M6 carries the SRAMs' own data to and from the link port.
The spine's reach there is the 16.2 um of the top region east of the ROB
column and M7 over the partition column, and the link port's data, which
runs west of the ROB column, is left out of the demand against it. At the
other four cuts the spine reaches the whole region. The usable tracks are
listed below.

=============  ========  ========  ==========  ==========  ============  ============
Cut            M3        M5        M7, region  M7, column  Whole region  Spine reach
=============  ========  ========  ==========  ==========  ============  ============
0/1, 1/2,      1492      1239      938         1025        4695          4695
5/6, 6/7
2/3, 4/5       1166      1239      938         1025        4368          1805
3/4            838       1239      938         1025        4041          1805
=============  ========  ========  ==========  ==========  ============  ============

The demand over the supply is listed below. Over the whole region it stays
at or below 60% at every cut, before the change as well, yet the first
global route of the top overflowed at the spine (run r08). Within the
spine's reach three cuts were over their supply before the change.

=============  ===================  ===================
Cut            Whole region         Spine reach
               (before / after)     (before / after)
=============  ===================  ===================
0/1            18% / 18%            18% / 18%
1/2            25% / 25%            25% / 25%
2/3            57% / 37%            122% / 74%
3/4            57% / 43%            99% / 69%
4/5            60% / 38%            131% / 77%
5/6            26% / 26%            26% / 26%
6/7            20% / 20%            20% / 20%
=============  ===================  ===================

Before the change the spine needed up to 1.3 times the tracks within its
reach, which agrees with the overflow of run r08. After it the worst cut,
4/5, is at 77%. Keeping every cut below 75% takes 17.5 um east of the ROB
column, so the top region must be at least 78.0 um wide, 1.3 um more than
now, which the 1.08 um step of the outline makes 78.8 um and a die 163.1 um
wide. The peak of run r08 at (37.6, 400.1) um lies, in the floorplan of
``flow/macros.py``, in the pin channel between the tag banks and the
write-line column at the north end of the tag banks, which this count does
not cover. The top's next global route shows whether it moves with the spine.

The pins of each edge are counted from the port lists. Pins on a vertical edge
use the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), and pins on
the north edge use the vertical layers M5 (48 nm pitch) and M7 (64 nm pitch).
Pins are placed at least two tracks apart and clear of the supply straps on
their layer. The pins of each edge and the share of its slots that they use
are listed below.

==================  =====  ====================================  ===============
Edge                Pins   Layers                                Slots used
==================  =====  ====================================  ===============
Partition, west     864    441 on M4, 423 on M6                  54% M4, 84% M6
Partition, east     563    287 on M4, 276 on M6                  35% M4, 55% M6
Die, west           1199   659 on M4, 540 on M6, in the middle   21% M4, 29% M6
                           300 um
Die, east           4504   2,296 on M4, 2,208 on M6, 563 beside  as the
                           each partition                        partition's
                                                                 east edge
Die, north          79     43 on M5, 36 on M7                    6% M5, 8% M7
==================  =====  ====================================  ===============

Pins keep 1.5 um from the ends of a partition's 82.08 um core edge, which
leaves 79.08 um. M4 carries no straps there and gives 1,647 tracks, or 824
slots at two tracks apart. The partition's M6 straps run east to west in VDD
and VSS pairs, 0.288 um wide with 0.096 um between them, one pair every
5.4 um, the pitch of the power grid. With a pin's clearance each pair blocks
about 15 tracks, and the 15 pairs along the edge leave 1,008 of the 1,235 M6
tracks, or 505 slots. The west edge therefore uses 864 of 1,329 slots, 65%,
with M6 filled beyond the three quarters first planned. The die's east pins
lie on the partitions' own pins, on the same layer and at the same height,
because the column stands flush with the east edge.

9 Power grid and IR drop
========================

Each partition has M1 and M2 rails on its rows, M5 straps north to south and
the M6 straps above, and its supply pins are its M6 straps. The top region
uses the same M1, M2, M5 and M6 pattern, and M7 straps run north to south
across the whole die, over the partitions' M6 straps. The SRAMs connect their
M4 supply pins to the M5 straps. The supply is fed from above through the M7
straps.

The SRAM columns of the top have straps of their own. The write-line SRAMs
and, since run r36, the reorder buffer's read-data SRAMs carry M5 straps of
0.216 um, one of each net every 2.16 um, with the kit's wide two-cut via at
each M4 pin and vias up to the M6 straps (runs r29 and r36). The
write-line column stands under a pair of the regular M7 pattern; the
read-data column, which the port strip of run r33 moved 3.24 um west and
out from under its pair, has an M7 pair of its own over its middle, as
long as the column (run r36). The single-port tag SRAMs meet the core's M5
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

The sign-off command runs its analysis at the typical corner and states
each drop as a share of that corner's supply, 0.70 V: the partition's
1.662 mV reads as 0.2374%, and the top's 14.4 mV of run r35 as 2.0549%.
Its limits of 1% and 2% are therefore 7.0 mV and 14.0 mV, looser than the
shares of 0.63 V above (6.3 mV and 12.6 mV). The summed check
(``scripts/check_ir.py``) takes the limit of the requirements, 3% of
0.63 V, 18.9 mV, for the drops of both levels added at each partition's
supply terminal in the top's analysis, and 1% of 0.63 V for the
partition alone.

The routed partition drops 1.662 mV in its own sign-off, 0.2374% of 0.70 V
and 0.26% of 0.63 V (run r36; 1.20 mV on VDD and 1.21 mV on VSS in run
r06). The top drops 12.475 mV on VDD, 1.7821% of 0.70 V, at a hold buffer
at the port strip's south end, and 8.86 mV on VSS (1.2661%) at write-line
slice 4, in its sign-off run of r36; in r35 it dropped 14.4 mV (2.0549%) at
the read-data SRAM ``u_rob.g_sram[2].u_low``, which its own straps and M7
pair took out of the lead. The drops of both levels added reach 12.475 mV
at the top's cells and 3.8 mV at a partition's, against 18.9 mV (r36,
``make check-ir``). The flow's own estimate (``make ir-estimate-mrt_top``,
which judges nothing) reads the read-data SRAMs at 11.6 mV against 17.4 mV
on the layout of r35, and write-line slice 4 at 16.8 mV on both.

10 Scan
=======

Each partition has two scan chains, and the top has sixteen. Top chain
k = 2p + j runs from ``scan_in[k]`` through chain j of partition p, which the
RTL joins to that port, and then through the top's segment k to
``scan_out[k]``. The segment starts beside the partition's scan output pin
with a lockup latch on clk_core, open in the low phase. The skew between a
partition leaf and a top leaf then bears only on the short hop from the pin
into the latch, whose hold is repaired with the other shift paths. Each
partition chain runs through its share of the clk_core flops and then of the
clk_ch flops, with a lockup latch at the change of clock, one in each chain.
The chains shift at 100 MHz on clk_scan.

ASAP7 scan flops have only a QN output, so each flop inverts and a chain
inverts its pattern when it holds an odd number of flops. The lockup latches
do not invert. The shift simulation flushes a pattern through each chain and
checks each chain's output with its parity. The chains are balanced within
each level. Their lengths are listed below.

========================  =====================================  ========
Chain                     Length                                 Inverts
========================  =====================================  ========
Partition chain 0         3,427 flops and a lockup latch (run    yes
                          r04)
Partition chain 1         3,426 flops and a lockup latch (run    no
                          r04)
Top segments 0 to 10      839 flops after a lockup latch (run    n/a
                          r16)
Top segments 11 to 15     838 flops after a lockup latch, with   n/a
                          a second latch after the 34
                          management flops of segment 15 (run
                          r16)
Top chains 0 to 15        4,264 to 4,266 flops and 2 lockup      1, 3, 5,
                          latches, 3 in chain 15 (run r16)       7, 9, 12,
                                                                 14
========================  =====================================  ========

11 Sizes
========

The estimates are 23,000 placed cells for each partition and 17,000 for the
top, 8 x 23,000 + 17,000 = 201,000 placed in all and 40,000 unique. The locked
cell ceilings are twice each level's estimate. ``QUEUE_DEPTH`` moves the
partition's size most, because each entry adds its registers, its 31-bit
same-line comparator and its share of the age order. It was planned at 24 and
may be set from 16 to 28, to the value that brings the partition nearest
23,000 cells.

The first synthesis gave 14,365, 18,096 and 20,283 cells at depths 16, 24 and
28, about 470 cells for each entry (run r01). The estimate lies beyond the
accepted range, so ``QUEUE_DEPTH`` is 28, the largest depth accepted and the
nearest to the estimate. The partition is then about 12% under its estimate,
with the full function of the plan.

The top came to 37,155 cells at its first synthesis (run r01) and to 41,106
with the register stages of run r03 (run r03). That is more than twice its
estimate of 17,000 and above the 34,000 of its locked ceiling, though inside
the 51,000, 1.5 times the ceiling, that the size check allows. The reorder
buffer with its collection trees holds about 16,000 of these cells (run r01),
which the estimate did not foresee. The changes of run r03, mainly the
register copies of the dispatch header, the write data, the partition outputs
and the core reset, added 3,951 more.

The counts of each level are listed below. Synthesis is counted before the
scan flop swap and layout buffers. Placed and routed counts include the
taps, and leave out fill.

===================  ========  =======  =============  =============  =============
Cells                Estimate  Ceiling  Synthesized    Placed         Routed
===================  ========  =======  =============  =============  =============
mrt_chan             23,000    46,000   20,511 (r39)   23,136 (r39)   28,358 (r39)
mrt_top              17,000    34,000   42,867 (r39)   84,138 (r39)   105,298 (r39)
Block, routed        201,000                                          332,162
===================  ========  =======  =============  =============  =============

The routed total is 8 x 28,358 + 105,298 cells. The routed cells of each
level are divided by kind below, as ``scripts/cell_kinds.py`` counts them in
the final DEF of run r39 (r38 in brackets): logic is every cell that
synthesis mapped, registers include the latches of the clock gates and the
scan lockups, clock cells are the trees, the trunk and their delay cells,
and repeaters are the buffers of slew, length and timing repair and the
port buffers.

==============  ===================  ===================
Kind            mrt_chan             mrt_top
==============  ===================  ===================
Logic           13,534 (13,406)      30,603 (31,030)
Registers       6,923 (6,907)        13,515 (13,515)
Clock           378 (214)            596 (906)
Repeaters       2,699 (2,710)        30,003 (28,450)
Hold buffers    3,701 (3,102)        14,768 (14,523)
Taps            1,123 (1,123)        15,813 (15,813)
Routed          28,358 (27,462)      105,298 (104,237)
==============  ===================  ===================

The top's taps follow its rows, most of them in the channels beside the
partition column, the SRAM columns and, since run r33, the controller port
strip along the east edge. Its repeaters drive the spine's long wires to
eight partitions and the link port's 300 um, and include a buffer on each
port. Its hold buffers have varied most from run to run: 32,971 in run r14,
17,206 in r21, 34,208 in r24, 6,261 in r35, 14,616 in r36, where repair
on the routed wires keeps 20 ps of hold instead of 10 ps (section 6), and
14,523 in r38 and 14,768 in r39. The partition's hold buffers grew by 599
in run r39 with the west input budget of -25 ps (section 6). The clock cells grew with the delay cells ahead of the top's
tree and the leaf copies of the SRAM clock pins (runs r19 to r35). The whole
block stands at 1.65 times the 201,000 cells planned. Neither level is padded
or cut to meet the estimates.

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
Request latency, queue empty                     18 core cycles     bench run ``+test=latency``, trace in
                                                                    ``make latency-trace``
Read latency, oldest read                        14 core cycles     bench run ``+test=latency``, trace in
                                                                    ``make latency-trace``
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
``chan_port.m``  No replay meets a second beat, every write     699,576    135 s
                 has its second beat, no id is held twice by
                 the controller, read beats of two ids never
                 interleave, and no response arrives for an id
                 not in flight unless injected as a fault.
                 Each id has one owner. From every state the
                 in-flight table can empty again, also under
                 a controller that accepts in only one clk_ch
                 cycle of 2, 3, 4 or 5.
``chan_pipe.m``  Each id has one owner. A read returns the      1,437,984  64 s
                 last write dispatched to its line. Requests
                 to one line are accepted in dispatch order,
                 each write takes its own data buffer, and
                 writes are accepted in dispatch order. A
                 replay, the parked beat and a second beat
                 never meet. The oldest ready entry is
                 overtaken at most once. From every state the
                 partition can drain.
===============  =============================================  =========  =====

Both models run at the smallest size at which their requests collide.
``chan_port.m`` has three controller ids, the two line buffers as built and
two channel resets, so that one id can be in its refusal window, one
replaying and one in flight, and a reset can fall during the flush of the
last one. ``chan_pipe.m`` has three ids, three queue entries, three lines, two
write-data buffers and two interchangeable data values, one of which the
memory holds at the start. With two lines the rule against starvation is never
exercised, because a line that has just left leaves an idle port cycle in
which a waiting write starts. A third data value takes the model to 9.4
million states and 413 s, past the five-minute limit.

The random bit that makes a replay late is a free choice in both models at
each replay that the rule does not force late, so the safety checks hold for
every sequence that the partition's shift register can give. The liveness
check shows only that some choice gets every request through. Progress under
the register's own sequence is shown by the bench's starve run, with
controllers that accept in one clk_ch cycle of every period from 2 to 16.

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

The models gave the five counterexamples below. Each was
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
C5     With every replay two cycles after its attempt,  Later attempts two or three cycles
       a controller busy in even cycles refuses one     apart, as a pseudo-random bit decides
       read in cycles 0, 2, 4 and so on for ever.       (interface specification, section 6.1).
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
A write that waits for an older request to its line becomes ready in the
cycle after that request's refusal window ends, and a younger request
selected in that cycle still issues first, once.

Each model was also run once with one rule removed and was seen to fail. With
the write-start rule removed, both models find the replay that meets a second
beat of a write. ``chan_pipe.m`` also fails when the queue passes over a write
that cannot leave in the next cycle, when the line match leaves out the beat
in its refusal window, and when a write need not be the oldest write in the
queue, and ``chan_port.m`` reports a deadlock when the controller need not
refuse while it cannot accept.
