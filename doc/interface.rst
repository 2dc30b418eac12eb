.. ==============================================================
.. interface.rst  ports, registers and cycle rules of Altona-MRT
.. ==============================================================

================================================================
Altona-MRT interface specification
================================================================

Altona-MRT is seen from outside through the link port on the west edge, eight
controller ports on the east edge and the management port on the north edge.
The link port runs on clk_core. Each controller port runs on the clk_ch of its
partition and the management port on clk_mgmt, and the block forwards each of
these clocks with its port. A valid/ready port transfers at a rising edge of
its clock at which valid and ready are both 1. The sender holds valid and every
field unchanged until that edge. A pulse output is 1 for one cycle of its
clock for each event that it counts.

1 Top-level ports
=================

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of ``mrt_top`` are listed below. Resets are
active low and assert asynchronously.

==============  ===  =====  ===================================================
Port            Dir  Width  Description
==============  ===  =====  ===================================================
``clk_core``    in   1      core clock, 1.0 GHz
``clk_scan``    in   1      scan clock, 100 MHz, used in shift only
``rst_core_n``  in   1      core reset, resets the whole block
``rst_mgmt_n``  in   1      management reset
``rst_ch_n``    in   8      bit i resets channel i
``scan_en``     in   1      scan enable, shifts the chains while 1
``scan_mode``   in   1      selects the shift mode while 1
``scan_in``     in   16     chain inputs
``scan_out``    out  16     chain outputs
==============  ===  =====  ===================================================

1.2 M2S Req
-----------

The M2S Req port runs on clk_core. It carries reads and configuration writes.

====================  ===  =====  =============================================
Port                  Dir  Width  Description
====================  ===  =====  =============================================
``m2s_req_valid``     in   1      transfer valid
``m2s_req_ready``     out  1      ready, registered
``m2s_req_opcode``    in   3      opcode (section 3.3)
``m2s_req_addr``      in   46     host address bits 51 to 6 (port bit 0 is
                                  address bit 6), or the payload of a
                                  configuration write
``m2s_req_tag``       in   16     host tag, returned unchanged
``m2s_req_credit``    out  1      pulse, one Req credit returned
====================  ===  =====  =============================================

1.3 M2S RwD
-----------

The M2S RwD port runs on clk_core. It carries writes with their whole line.

====================  ===  =====  =============================================
Port                  Dir  Width  Description
====================  ===  =====  =============================================
``m2s_rwd_valid``     in   1      transfer valid
``m2s_rwd_ready``     out  1      ready, registered
``m2s_rwd_opcode``    in   2      opcode (section 3.3)
``m2s_rwd_addr``      in   46     host address bits 51 to 6
``m2s_rwd_tag``       in   16     host tag, returned unchanged
``m2s_rwd_data``      in   512    line data, bit 0 is byte 0 bit 0
``m2s_rwd_poison``    in   1      write poison
``m2s_rwd_credit``    out  1      pulse, one RwD credit returned
====================  ===  =====  =============================================

1.4 S2M NDR and DRS
-------------------

The S2M ports run on clk_core. NDR completes a write or a configuration write,
and DRS returns a read line.

====================  ===  =====  =============================================
Port                  Dir  Width  Description
====================  ===  =====  =============================================
``s2m_ndr_valid``     out  1      completion valid
``s2m_ndr_ready``     in   1      ready
``s2m_ndr_tag``       out  16     host tag of the completed request
``s2m_drs_valid``     out  1      read data valid
``s2m_drs_ready``     in   1      ready
``s2m_drs_tag``       out  16     host tag of the read
``s2m_drs_data``      out  512    line data
``s2m_drs_poison``    out  1      the line is poisoned
====================  ===  =====  =============================================

1.5 Management
--------------

The management port runs on clk_mgmt and is timed against ``mgmt_clk`` at its
pin.

====================  ===  =====  =============================================
Port                  Dir  Width  Description
====================  ===  =====  =============================================
``mgmt_clk``          out  1      forwarded clk_mgmt, 250 MHz
``mgmt_err_valid``    out  1      error record valid
``mgmt_err_ready``    in   1      ready
``mgmt_err_data``     out  32     error record (section 11)
====================  ===  =====  =============================================

1.6 Controller port N
---------------------

Controller port N (N = 0 to 7) belongs to partition N and runs on its clk_ch.
It is timed against ``mcN_clk`` at its pin. The partition's ports carry the
same names with the prefix ``mc_`` in place of ``mcN_``, and the top wires them
straight through.

=====================  ===  =====  ============================================
Port                   Dir  Width  Description
=====================  ===  =====  ============================================
``mcN_clk``            out  1      forwarded clk_ch, 500 MHz
``mcN_req_valid``      out  1      request beat valid
``mcN_req_write``      out  1      1 for a write beat, 0 for a read
``mcN_req_second``     out  1      1 on the second beat of a write
``mcN_req_id``         out  5      controller request id
``mcN_req_addr``       out  31     channel line address (section 5)
``mcN_req_data``       out  256    write data, line bits 255 to 0 on the first
                                   beat and 511 to 256 on the second, 0 on a
                                   read
``mcN_req_poison``     out  1      write poison on both beats, 0 on a read
``mcN_req_refuse``     in   1      refuses the refusable beat of the previous
                                   cycle
``mcN_rsp_valid``      in   1      response beat valid
``mcN_rsp_ready``      out  1      ready
``mcN_rsp_id``         in   5      id of the answered request
``mcN_rsp_write``      in   1      1 for a write done, 0 for a read data beat
``mcN_rsp_data``       in   256    read data beat
``mcN_rsp_poison``     in   1      read data poisoned
=====================  ===  =====  ============================================

2 Partition ports
=================

The ports of ``mrt_chan`` are listed below. Its controller port is the port of
section 1.6 with the prefix ``mc_``. The west-edge ports run on clk_core unless
the table gives another clock. The parameter ``QUEUE_DEPTH`` sets the queue
size.

=====================  ===  =====  ========  ==================================
Port                   Dir  Width  Clock     Description
=====================  ===  =====  ========  ==================================
``clk_core``           in   1                partition clock, carries clk_scan
                                             in shift
``div_run``            in   1      clk_core  the divider runs while 1,
                                             changes at the same clk_core
                                             edge as ``rst_core_sync_n``,
                                             0 while ``scan_mode`` is 1
``rst_core_sync_n``    in   1      clk_core  synchronized core reset from the
                                             top
``rst_ch_n``           in   1      none      channel reset, synchronized
                                             inside the partition
``scan_en``            in   1                scan enable
``scan_mode``          in   1                shift mode
``scan_in``            in   2                chain inputs
``scan_out``           out  2                chain outputs
``dsp_valid``          in   1      clk_core  dispatched request valid
``dsp_cmd``            in   1      clk_core  0 read, 1 write
``dsp_addr``           in   31     clk_core  channel line address
``dsp_tag``            in   9      clk_core  tag index, used by writes
``dsp_slot``           in   7      clk_core  ROB slot, used by reads
``dsp_credit``         out  1      clk_core  pulse, one queue entry freed
``wd_valid``           in   1      clk_core  this partition's line is on the
                                             write-data bus
``wd_data``            in   512    clk_core  write-data bus, shared by the
                                             four partitions of one half
                                             of the column
``wd_poison``          in   1      clk_core  write poison, shared
``wd_credit``          out  1      clk_core  pulse, one write-data buffer
                                             freed
``rd_req``             out  1      clk_core  pulse, one more line held
``rd_gnt``             in   1      clk_core  pulse, take one line
``rd_valid``           out  1      clk_core  return beat valid
``rd_data``            out  256    clk_core  return beat data
``rd_slot``            out  7      clk_core  ROB slot of the line
``rd_poison``          out  1      clk_core  the line is poisoned
``cpl_valid``          out  1      clk_core  write completion valid
``cpl_tag``            out  9      clk_core  tag index of the write
``cpl_err``            out  1      clk_core  1 when the write was flushed by
                                             the channel reset
``cpl_credit``         in   1      clk_core  pulse, one completion entry freed
``err_valid``          out  1      clk_core  error event valid
``err_code``           out  8      clk_core  kind in bits 7 to 5, id in bits
                                             4 to 0 (section 11)
``err_credit``         in   1      clk_core  pulse, one error entry freed
``mc_*``                                     controller port (section 1.6)
=====================  ===  =====  ========  ==================================

3 Link port
===========

3.1 Ready and credits
---------------------

``m2s_req_ready`` and ``m2s_rwd_ready`` are registered. They are 0 while the
core domain is in reset and while ``scan_mode`` is 1, and 1 at all other
times, so flow is controlled by credits alone. The link layer sends a transfer
only when it holds a credit for that port, and each transfer spends one. A
transfer without a credit is outside this specification.

The link layer holds 8 Req credits and 8 RwD credits when ``rst_core_n`` ends,
and the block sends no pulses for these first credits. ``m2s_req_credit``
pulses once for each Req header that leaves the Req header FIFO.
``m2s_rwd_credit`` pulses once for each RwD header that leaves the RwD header
FIFO while a free write line is reserved for the next transfer. Credits owed
while no line is free are counted and returned as lines free, at most one
pulse a cycle. Each RwD credit held by the link layer therefore stands for a
FIFO entry and a reserved write line.

3.2 Accept order
----------------

Requests are accepted into the decoder pipeline one a cycle, in the order in
which they arrived at the port. A Req and an RwD that arrive in the same cycle
are ordered Req first. This accept order is the order that every later rule
refers to.

3.3 Opcodes
-----------

The opcodes of the two M2S ports are listed below.

==========  ======  =========  =================================================
Port        Code    Name       Meaning
==========  ======  =========  =================================================
Req         0       MemRd      read a line
Req         1       MemRdData  read a line, handled as MemRd
Req         7       CfgWr      configuration write (section 4)
Req         2 to 6  reserved   section 10
RwD         0       MemWr      write a line
RwD         1       MemWrPtl   partial write (section 10)
RwD         2, 3    reserved   section 10
==========  ======  =========  =================================================

3.4 Responses
-------------

NDR and DRS are valid/ready ports without credits, and each carries at most
one response a cycle. NDR answers each write, each CfgWr and each request
with a reserved opcode. The NDR of a write that matches a decoder follows the
controller's answer to the write, or its flush by a channel reset. DRS answers
each read with its line and poison bit.
The DRS line is the line of the read, bits 255 to 0 from the controller's
first read beat and bits 511 to 256 from its second.

4 Configuration registers
=========================

The block has four HDM decoders, each with three registers. They are written
by CfgWr on M2S Req, and they cannot be read. The payload is
``m2s_req_addr``, split as follows.

============  ============================================================
Port bits     Field
============  ============================================================
45 to 44      decoder index, 0 to 3
43 to 42      register, 0 BASE, 1 SIZE, 2 CTRL, 3 reserved
23 to 0       register value for BASE and SIZE
22 to 0       register value for CTRL
============  ============================================================

Payload bits 41 to 24, and bit 23 of a CTRL write, are ignored. A write to
register 3 changes nothing and is still answered. The register fields are
given below. All fields reset to 0 on ``rst_core_n``, so the decoders start
disabled.

========  ==========  ===================  =====================================
Register  Bits        Field                Meaning
========  ==========  ===================  =====================================
BASE      23 to 0     ``base``             host address bits 51 to 28 of the
                                           range start (256 MiB units)
SIZE      23 to 0     ``size``             range size in 256 MiB units, 0 is
                                           empty
CTRL      0           ``enable``           1 enables the decoder
CTRL      4 to 1      ``iw``               interleave ways (table below)
CTRL      7 to 5      ``ig``               host interleave granularity,
                                           256 B << ig for ig 0 to 6, 7
                                           matches nothing
CTRL      10 to 8     ``cg``               channel granularity, 64 B << cg
CTRL      22 to 11    ``dpa_base``         device address bits 39 to 28 of
                                           the range's device base
========  ==========  ===================  =====================================

The ``iw`` codes are listed below. The other codes match nothing.

=====  ====  ===  =================
iw     Ways  k    Divide by three
=====  ====  ===  =================
0      1     0    no
1      2     1    no
2      4     2    no
3      8     3    no
8      3     0    yes
9      6     1    yes
10     12    2    yes
=====  ====  ===  =================

A CfgWr is answered with an NDR that carries its tag. It takes effect for
every request accepted after it and for none accepted before it, in the accept
order of section 3.2. Requests pass the decoder pipeline in that order. A
request is compared with the decoder ranges as it enters the range-match
stage, and the other fields of its matched decoder are taken at the edge at
which it leaves that stage and are carried with it. A CfgWr writes its
register at the edge at which it enters the range-match stage, which is never
earlier than the edge at which the request ahead of it leaves that stage. A
register written at an edge is not seen by what that edge captures, so a CfgWr
affects every request behind it and none ahead of it.

5 Address decode
================

5.1 Arithmetic
--------------

The host address of a request is HPA = ``{m2s_req_addr, 6'b0}`` or
``{m2s_rwd_addr, 6'b0}``, 52 bits. It is decoded in the following steps.

1. Decoder d matches when ``enable`` is 1, ``iw`` and ``ig`` are valid codes,
   ``size`` is not 0, and base <= HPA[51:28] < base + size, compared in 25
   bits. When several decoders match, the lowest d wins.
2. offset = HPA - (base << 28), and g = 8 + ig.
3. DPA = (((offset >> (g + k)) / 3) << g) | offset[g-1:0] for 3, 6 and 12
   ways, and DPA = ((offset >> (g + k)) << g) | offset[g-1:0] for the other
   ways. Then dpa_base << 28 is added modulo 2^40, so a range that runs
   past the top of the device space wraps to device address 0.
4. The channel is DPA[8+cg : 6+cg].
5. The channel line address is DPA[39:6] with the three channel bits taken
   out and the higher bits moved down by three, which is
   {DPA[39:9+cg], DPA[5+cg:6]}. The second part is empty when cg is 0.

The decoder does not check the interleave position of a host address. The
way bits above the granule, and the remainder of the division by three, are
dropped unchecked, so a host granule that belongs to another way of the set
aliases to a line of this device. The host sends the device only the granules
of its own way.

A request that matches no decoder has no device address, channel or channel
line address. It reaches no controller, and its outcome is given in
section 10.

5.2 Worked example
------------------

Decoder 1 is programmed for a 12 GiB host range at 4 GiB, interleaved 3 ways
at 512 B, with 256 B channel granularity and a device base of 1 GiB. Decoder 0
is disabled. The three CfgWr payloads are listed below.

========  ========================  =============================================
Register  ``m2s_req_addr``          Fields
========  ========================  =============================================
BASE      ``46'h1000_0000_0010``    base 0x010
SIZE      ``46'h1400_0000_0030``    size 0x030
CTRL      ``46'h1800_0000_2231``    enable 1, iw 8, ig 1, cg 2, dpa_base 0x004
========  ========================  =============================================

A MemRd to the host address 0x1_0000_2A40 is then decoded as follows.

=================================  ================================================
Step                               Value
=================================  ================================================
``m2s_req_addr``                   46'h0000_0400_00A9
HPA[51:28]                         0x010, inside 0x010 to 0x03F, decoder 1
offset                             0x2A40
g, k                               9, 0
offset >> 9                        21
21 / 3                             7, remainder 0
offset[8:0]                        0x040
DPA                                ((7 << 9) | 0x040) + 0x4000_0000 = 0x4000_0E40
channel, DPA[10:8]                 6
channel line address               {DPA[39:11], DPA[7:6]} = {0x8_0001, 2'b01}
                                   = 0x20_0005
=================================  ================================================

The read goes to controller 6 with ``mc6_req_addr`` = 0x20_0005. The device's
512 B granule that holds this line maps to channels 6 and 7, four lines each.
The device's next granule, at host address 0x1_0000_3000, maps to channels 0
and 1.

6 Controller port
=================

6.1 Requests
------------

The controller port uses fire and refuse. The cycles below are clk_ch cycles.
A refusable beat is a read, or the first beat of a write.

* A beat presented in cycle n is refused when ``mc_req_refuse`` is 1 in cycle
  n+1. A refusal in the cycle after a beat that is not refusable, or after an
  idle cycle, is ignored.
* A refused request is replayed with the same id, address, data and poison,
  first in cycle n+2, and again after each later refusal until it is
  accepted. Each attempt is early or late. The first attempt, and an attempt
  that comes three cycles after the previous one, are early. A replay two
  cycles after an early attempt is early or late as a pseudo-random bit of
  the partition decides, and it is always late when the cycle before it
  carried a late attempt. A refused early attempt is replayed two cycles
  after it, and a refused late attempt three cycles after it. The gaps of two
  and three cycles therefore follow no period, and the attempts of one
  request reach every clk_ch phase of a controller that can accept in only
  one cycle of any period up to 2,048 cycles. Longer periods are not
  supported. A request that is not refused in the cycle after an attempt is
  accepted.
* A write is two beats in consecutive cycles. The first carries the header and
  line bits 255 to 0, and the second has ``mc_req_second`` 1 and carries bits
  511 to 256 with the id and address of the first. The second beat always
  follows the first, even when the first is refused, and the whole write is
  then replayed.
* A write's first beat is sent only after a cycle that carried nothing
  refusable, which is an idle cycle or a write's second beat. A replay
  therefore never meets a second beat.
* Replays go out before new requests. No new request is presented in the
  cycle after a late attempt, nor in the cycle before an attempt that comes
  three cycles after the previous one. Two refused attempts in consecutive
  cycles are replayed in the same order.
* Nothing is issued while all 32 ids of the channel are in use, or while the
  channel is in reset, with one exception. A write whose first beat left in
  the last cycle before a channel reset sends its second beat in the first
  cycle of the reset, so the controller never sees half a write.

A request is in its refusal window from the cycle in which the partition's
queue selects it, at least one cycle before its first beat, to the end of the
cycle after its last beat, replays included. Section 9 uses the window to
order requests to one line.

The example below shows a refused read and a refused write. The two reads are
to different lines.

=====  ==============================  ======  ===================================
Cycle  Request beat                    Refuse  Outcome
=====  ==============================  ======  ===================================
0      read, id 4                      0
1      read, id 5                      1       read id 4 refused
2      read, id 4 (replay)             0       read id 5 accepted
3      idle                            0       read id 4 accepted
4      write, first beat, id 6         0       the write may start, cycle 3 was
                                               idle
5      write, second beat, id 6        1       write id 6 refused, the controller
                                               drops this beat
6      write, first beat, id 6         0       the replay may start, cycle 5
       (replay)                                carried a second beat
7      write, second beat, id 6        0       write id 6 accepted
8      read, id 7                      0
=====  ==============================  ======  ===================================

In cycle 9 a write's first beat may not be sent, because cycle 8 carried a
read.

The example below shows a read to a controller that can accept only in
cycles 0, 5, 10 and so on, and therefore refuses in every cycle that follows
any other cycle. The replay in cycle 3 is early.

=====  ==============================  ======  ===================================
Cycle  Request beat                    Refuse  Outcome
=====  ==============================  ======  ===================================
0      idle                            0
1      read, id 4                      0
2      idle                            1       read id 4 refused
3      read, id 4 (replay)             1       ignored, cycle 2 was idle
4      idle                            1       read id 4 refused again
5      read, id 4 (replay)             1       ignored, cycle 4 was idle
6      next request, or idle           0       read id 4 accepted
=====  ==============================  ======  ===================================

Had the replay in cycle 3 been late, cycles 4 and 5 would carry no new
request, and the next attempts would come in cycles 6 and 8, and then in
cycle 10 or 11.

6.2 Responses
-------------

The response port is valid/ready. The controller answers each accepted request
once, by id, in any order, and never answers a refused one. An accepted read
may be answered from the cycle after its beat, the cycle in which the
controller does not refuse it. A read is answered by two read data beats,
bits 255 to 0 and then bits 511 to 256, as consecutive transfers with no other
response between them. A write is answered by one beat with ``mc_rsp_write``
1, whose data and poison are ignored.

``mc_rsp_ready`` is registered. It is 1 while one of the partition's two line
buffers is free or while a read has its low half in a line buffer, because
the high half then has room, and 0 otherwise. It is also held at 0 while the
partition's error queue is not empty, since each beat can raise one error
event, and while reads flushed by a channel reset still wait for a line
buffer. The low half of a pair that is dropped (id not in use, or wrong kind,
section 6.3) holds a line buffer until its high half, like any low half.
Ready is back-pressure only. The controller holds its response until ready is
1, and no response is lost. Ready follows these conditions one clk_ch cycle
late, and while a low half waits for its high half with no other buffer free
it can be 0 in every second cycle.

A read with ``mc_rsp_poison`` 1 on either beat is returned with DRS poison 1
and gives one code 10 record for the line. The obligations of the controller
itself are listed in the integration notes, section 2.

6.3 Request ids
---------------

An id is taken when a request is first issued and stays with it through its
replays. A read's id is freed when its second data beat has been taken into a
line buffer, and a write's id when its completion is sent to the top. Which
free id a request takes is free. A response whose id is not in use, or whose
kind does not match the request's, is dropped and reported (section 11). Two
read beats for such an id are reported once, on the low half, and the high
half is dropped with it. The transfer that follows a low half is taken as its
high half whatever its id and kind, because the two beats of a read must be
consecutive transfers (integration notes, section 2). A controller that puts
another response between them corrupts that line, and the pairing of the
beats after it.

7 Latency
=========

The latency limits of the block are listed below. The transfers at which
each latency starts and ends, the conditions under which it is taken, and the
counting of clk_ch edges in core cycles are defined in the design
specification, section 3.1.

=====================================  =========================================
Latency                                Limit
=====================================  =========================================
Request latency                        18 core cycles
Read latency                           14 core cycles
Retry loop, refusal to replay          1 clk_ch cycle, replay in cycle n+2
=====================================  =========================================

8 Partition west port
=====================

8.1 Credits
-----------

Each transfer between the top and a partition spends a credit, and each
credit returns as one pulse. The credit counts are listed below. They restart
when ``rst_core_n`` ends, and ``rst_ch_n`` changes none of them.

===========  ===================  ===============  ===============  ================
Credit       Held by              Start count      Spent by         Returned by
===========  ===================  ===============  ===============  ================
Dispatch     top, each partition  ``QUEUE_DEPTH``  ``dsp_valid``    ``dsp_credit``
Write data   top, each partition  3                ``wd_valid``     ``wd_credit``
Completion   partition            2                ``cpl_valid``    ``cpl_credit``
Error        partition            2                ``err_valid``    ``err_credit``
===========  ===================  ===============  ===============  ================

8.2 Dispatch and write data
---------------------------

``dsp_valid`` is 1 for one cycle for each request, with its fields. A queue
entry is freed when the first beat of its request is issued, and
``dsp_credit`` rises at the clk_core edge after the clk_ch edge that presents
that beat. A refused request replays from the retry loop and does not come
back into the queue.

``wd_valid`` of one partition is 1 for one cycle for each line sent to it, with
the line on the shared ``wd_data`` and ``wd_poison``. The top sends at most one
line a cycle over the shared bus. The k-th line sent to a partition belongs to
the k-th write dispatched to it. A line can reach the partition before the
header of its write, when the header waits at the top for a queue credit, and
the partition fills its buffers in arrival order.

The three write-data buffers form a ring with an issue pointer and a release
pointer. A write issues only once its line is in the buffer at the issue
pointer, and the buffer is kept for replays until the write is accepted,
which is when its first beat is not refused. The release pointer then moves
on, and ``wd_credit`` rises two clk_core edges after the clk_ch edge that ends
the first beat's refusal cycle. A channel reset releases the buffer of every
write that has issued and is not yet accepted, and ``wd_credit`` pulses once
for each. When several buffers are owed, ``wd_credit`` pulses once a cycle.

8.3 Line return
---------------

Each line in a line buffer gives one ``rd_req`` pulse. A ``rd_gnt`` pulse in
cycle g takes one line, which leaves as two beats in the cycles below. Which
held line a grant takes is free, and ``rd_slot`` names it. The top
grants a partition no more lines than it has requested, and never in two
consecutive cycles.

=====  ==========  ============  ============================================
Cycle  ``rd_gnt``  ``rd_valid``  Beat
=====  ==========  ============  ============================================
g      1           0
g+1    0           0
g+2    any         1             line bits 255 to 0, with ``rd_slot`` and
                                 ``rd_poison``
g+3    any         1             line bits 511 to 256, with ``rd_slot`` and
                                 ``rd_poison``
=====  ==========  ============  ============================================

``rd_data``, ``rd_slot`` and ``rd_poison`` are 0 in each cycle in which
``rd_valid`` is 0, and the top writes only valid beats.

8.4 Completions and error events
--------------------------------

``cpl_valid`` is 1 for one cycle for each finished write, with its tag index in
``cpl_tag``, and only with a completion credit. ``err_valid`` is 1 for one
cycle for each error event, with ``err_code``, and only with an error credit.

9 Ordering and shared resources
===============================

The table below gives, for every place where two requests can meet on one
address or one resource, the outcome, or states that the order is free.

==========================  ==================================================
Where requests meet         Outcome
==========================  ==================================================
Req and RwD in one cycle    The Req is accepted first (section 3.2).
One line, one channel       Requests take effect at the controller in accept
                            order. A request waits while an older request to
                            its line is in the queue or in its refusal window
                            (section 6.1). Two requests are to one line when
                            they have the same channel and the same channel
                            line address, so two host addresses that decode
                            to one device line, aliases of section 5.1
                            included, are ordered too.
Other lines, one channel    A request may pass older requests to other lines.
                            Reads may pass writes.
Writes of one partition     Writes are accepted by the controller in dispatch
                            order, which is their accept order (section 3.2),
                            because their lines arrive in that order.
Oldest ready entry a write  No younger request issues until the write's first
                            beat has been sent. Replays already waiting still
                            go out. A write that waits for an older request to
                            its line becomes ready in the cycle after that
                            request's refusal window ends, and a younger
                            request selected in that cycle still issues
                            first, once.
Different channels          Order is free.
CfgWr and requests          The CfgWr applies to every request accepted after
                            it and to none before it.
DRS                         DRS leaves in the accept order of reads, decode
                            misses and flushed reads included.
NDR                         Order is free.
Tag store banks             A bank serves one access a cycle. The DRS lookup
                            wins its bank, an NDR lookup to the same bank
                            waits one cycle, and an allocation takes a bank
                            that no lookup uses. The only visible effect is
                            a later NDR.
Return trees                The top grants one line a cycle. It grants first
                            the partition of the ROB head slot, as the head
                            stood in the previous cycle, whenever that
                            partition has a line requested and was not
                            granted in the previous cycle. The head slot is
                            the oldest slot whose line has not entered the
                            DRS output register, and the slot of a read that
                            matched no decoder gives no priority. The other
                            partitions are granted in round robin.
Write-data bus              One line a cycle, to a partition holding a
                            write-data credit. Lines reach each partition in
                            its dispatch order of writes. The order between
                            partitions is free.
Request ids                 An id belongs to one request from its first issue
                            until it is freed (section 6.3). Responses return
                            in any order.
Error records               Records of the request path (codes 1 to 4) keep
                            the accept order of their requests, and the
                            records of one partition's events (codes 5, 9 and
                            10) keep the order of the events. Any other order
                            between records is free.
==========================  ==================================================

10 Special requests
===================

The outcome of each request that is not an ordinary read or write is given
below, together with the error record that it causes (section 11).

============================  ============================  ===================  ======
Case                          Answer to the host            Memory               Record
============================  ============================  ===================  ======
Read matches no decoder       DRS in read order, data 0,    unchanged            1
                              poison 1
Write matches no decoder      NDR                           unchanged, the       2
                                                            write line is freed
MemWrPtl                      NDR once the partition has    whole line written   3
                              completed the write           as sent, poison 1
Reserved Req opcode           NDR                           unchanged            4
Reserved RwD opcode           NDR                           unchanged, the       4
                                                            write line is freed
CfgWr to register 3           NDR                           unchanged            none
Write with poison 1           NDR                           line written,        none
                                                            poison passed on
Read answered with poison     DRS poison 1                  unchanged            10
============================  ============================  ===================  ======

A read that matches no decoder takes a tag and a ROB slot like any read. It
is not dispatched, and its slot is completed at the top. A MemWrPtl that
matches no decoder is handled as a write miss and gives record 2 only, not
record 3. A request with a reserved opcode gives record 4 only, whatever its
address, so a reserved RwD opcode never gives record 2. A later read of a
line written by MemWrPtl returns poison, because the controller keeps the
write poison with the line. Requests flushed by a channel reset are covered in
section 12.

11 Management port and error records
====================================

Error records wait in a FIFO of 16 records on clk_core and are read out on the
management port, one record for each transfer. After each transfer
``mgmt_err_valid`` is 0 for one clk_mgmt cycle, so the port carries at most one
record every two clk_mgmt cycles. Each record is 32 bits, laid out as follows.

=========  ============  ======================================================
Bits       Field         Meaning
=========  ============  ======================================================
31 to 28   source        0 to 7 partition, 8 top
27 to 24   code          event (table below)
23 to 16   sequence      counts the records that enter the FIFO, modulo 256,
                         from 0 after ``rst_core_n``
15 to 0    info          host tag, id or count (table below)
=========  ============  ======================================================

The codes are listed below. A partition reports its events on ``err_code``
with the kind given in the table, and the top turns each into a record with
the partition's number as its source.

====  ======================================  =======  ============  ===========
Code  Event                                   Source   Kind          Info
====  ======================================  =======  ============  ===========
1     read matched no decoder                 top                    host tag
2     write matched no decoder                top                    host tag
3     MemWrPtl written as a poisoned line     top                    host tag
4     reserved Req or RwD opcode              top                    host tag
5     response id not in use                  channel  3'b001        id
6     write flushed by a channel reset        channel                host tag
9     response kind does not match            channel  3'b010        id
10    read data poisoned by the controller    channel  3'b100        id
15    records lost while the FIFO was full    top                    lost count
====  ======================================  =======  ============  ===========

The top derives the code of a partition record from the kind by priority.
Bit 7 of ``err_code`` gives code 10, otherwise bit 6 gives code 9, and
otherwise the code is 5. A dropped response reports kind 3'b001 or 3'b010
alone, whatever its poison.

An id in the info field fills bits 4 to 0, and the higher bits are 0. A record
that finds the FIFO full is lost and counted, and lost records take no sequence
number. This holds for partition records too, whose error credits return
whether or not the record is kept. As soon as the FIFO has room, a code 15
record with the count, saturating at 65,535, is pushed and the count
restarts. Each error event therefore appears either as a record of its own or
in the count of a later code 15 record.

12 Resets and shift
===================

12.1 Each reset alone
---------------------

Each reset acts on its domain as described below. A reset input may assert
at any time.

===============  ===========================================================
Reset            Effect
===============  ===========================================================
``rst_core_n``   Resets the whole block, the decoders included. All
                 requests in the block are dropped without an answer. The
                 dividers stop, with ``mcN_clk`` and ``mgmt_clk`` held low,
                 and restart together when the reset ends. The partitions'
                 clk_ch registers stop with their clock, so the ``mcN_``
                 outputs are not defined until the second rising edge of
                 ``mcN_clk`` after the release (section 12.2). The lost
                 count restarts at 0. The link layer restarts its credits
                 (section 3.1), and the chip resets the controllers with it.
``rst_ch_n[i]``  Resets the clk_ch logic of partition i, and the chip resets
                 controller i with it. ``mcN_clk`` of the channel keeps
                 running. Each request of the channel that has issued a beat
                 and has no response yet is completed toward the host with
                 an error. A read returns a DRS with data 0 and poison 1 in
                 its read order, with no record. A read whose low half is in
                 a line buffer is completed in the same way, and its
                 half-filled line is discarded with no record, even when its
                 low half came poisoned. A write returns an NDR and a
                 code 6 record. It may or may not have reached memory, so a
                 later read of its line returns either that write's line or
                 the line before it, with a code 10 record only when the
                 returned line is poisoned. A write whose response arrived
                 before the reset completes without an error (``cpl_err``
                 0), also when its completion is sent after the reset.
                 Lines already complete in a line buffer return as usual.
                 Queue entries, and the write-data buffers of writes not yet
                 issued, are kept and issue after the reset.
``rst_mgmt_n``   Resets the management read-out. Records wait in the FIFO,
                 and a record that was presented but not taken stays in it.
                 A record taken at a rising edge of ``mgmt_clk`` that the
                 fall of ``rst_mgmt_n`` precedes by less than the pin's
                 delay to ``mgmt_err_valid`` may be presented again after
                 the reset.
                 Records that find the FIFO full are counted as lost.
                 ``mgmt_clk`` keeps running.
===============  ===========================================================

``rst_core_n`` clears the top's reset synchronizer at once. Its registered
copies, one for each top unit and one for each partition, fall at the first
clk_core edge after the pin falls, here called edge 1. The top's registers
take the reset at edge 2, and those of the partitions, which register their
copy once more, at edge 3. The link outputs are held at 0 by the
synchronizer itself. The last transfer that each port group can make, and
its state from then on, are listed below.

==================  ===================  =========================================
Port group          Last transfer        From then on
==================  ===================  =========================================
M2S Req and RwD     before the pin       ``m2s_*_ready`` and ``m2s_*_credit`` are
                    falls                0 at once, without a clock edge.
S2M NDR and DRS     before the pin       ``s2m_*_valid`` is 0 at once, without a
                    falls                clock edge.
Controller N        the last rising      ``mcN_clk`` rises for the last time at
                    edge of ``mcN_clk``  edge 1 at the latest and is low from
                                         edge 2 until the reset ends.
Management          before the pin       ``mgmt_err_valid`` is 0 at once,
                    falls                without a clock edge. ``mgmt_clk``
                                         rises for the last time at edge 1 at
                                         the latest and is low from edge 2
                                         until the reset ends.
==================  ===================  =========================================

``rst_mgmt_n`` also holds ``mgmt_err_valid`` at 0 at once. ``rst_ch_n[i]`` is
synchronized on clk_core for its assertion too, so the channel goes on for a
few cycles after the pin falls, and a request that it issues then is treated
like any other request of the channel. Counting the first clk_core edge after
the pin falls as edge 1, the clk_ch logic of partition i takes the reset at
edge 4 or 5, whichever is a rising edge of ``mcN_clk``. From that edge
``mcN_rsp_ready`` is 0. A response taken at that edge is dropped, and its
request is completed like the others of the channel. ``mcN_req_valid`` is 0
after that edge, apart from the second beat of a write whose first beat was
presented at the edge before (section 6.1).

The state of the valid, ready and credit outputs while each reset is asserted
and while ``scan_mode`` is 1 is listed below. Working means that the output
follows its protocol.

======================================  ==============  ===============  ==============  =============
Output                                  ``rst_core_n``  ``rst_ch_n[i]``  ``rst_mgmt_n``  ``scan_mode``
======================================  ==============  ===============  ==============  =============
``m2s_*_ready``, ``m2s_*_credit``       0               working          working         0
``s2m_*_valid``                         0               working          working         0
``mcN_req_valid``, ``mcN_rsp_ready``    not defined     0 for N = i,     working         0
                                                        apart from a
                                                        second beat
                                                        (section 6.1)
``mgmt_err_valid``                      0               working          0               0
======================================  ==============  ===============  ==============  =============

12.2 First cycle after a reset
------------------------------

``rst_core_n`` is released through a two-stage synchronizer and the
registered copies of section 12.1. Counting the first clk_core edge that
samples ``rst_core_n`` at 1 as edge 1, the synchronizer releases at edge 2 and
the copies at edge 3, so the top's registers leave reset at edge 4 and the
partitions' clk_core registers at edge 5. The first edges of each port group
are listed below.

==================  ===========================================================
Port group          After ``rst_core_n``
==================  ===========================================================
M2S Req and RwD     ``m2s_req_ready`` and ``m2s_rwd_ready`` are 1 from edge 4.
                    The first transfer, which is accepted, can take place at
                    edge 5.
S2M NDR and DRS     The ROB and the completion unit leave reset at edge 4.
                    ``s2m_*_valid`` stays 0 until a response is ready.
Controller N        Edge 4 is the first rising edge of every ``mcN_clk``.
                    ``mcN_rsp_ready`` is 0 from edge 4, and every
                    ``mcN_req_`` output is 0 from edge 6, the second rising
                    edge.
                    The clk_ch logic is held in reset for four clk_ch cycles
                    and works from edge 12, the fifth rising edge of
                    ``mcN_clk``.
Management          ``mgmt_clk`` first rises at edge 5. The read-out leaves
                    reset at edge 17, the fourth rising edge of ``mgmt_clk``,
                    and may present the oldest waiting record from edge 21.
==================  ===========================================================

Requests accepted before the clk_ch domains leave reset wait in the partition
queues.

After ``rst_ch_n[i]`` ends, counting the first clk_core edge that samples the
pin at 1 as edge 1, the clk_ch logic of partition i leaves reset at edge 4 or
5, whichever is a rising edge of ``mcN_clk``. From that edge it may present a
kept request and raise ``mcN_rsp_ready``. After ``rst_mgmt_n`` ends, counting
the first rising edge of ``mgmt_clk`` that samples the pin at 1 as edge 1, the
read-out leaves reset at edge 4 and may present the oldest waiting record
from edge 5.

12.3 Shift
----------

While ``scan_mode`` is 1 all scanned registers run on clk_scan, and
``mcN_clk`` and ``mgmt_clk`` carry clk_scan. Only the valids, readies and
credits of section 12.1 are held at 0. The data outputs carry the values
being shifted.
``scan_mode`` holds every reset synchronizer asserted. When it returns to 0
the block leaves reset as at the end of ``rst_core_n``, with the decoders
disabled and all eight clk_ch restarting in phase on one clk_core edge. The
link layer and the controllers are not reset by ``scan_mode``, so the chip
holds ``rst_core_n`` asserted across shift (integration notes, section 4).
