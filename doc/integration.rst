.. ==============================================================
.. integration.rst  chip integration notes for Altona-MRT
.. ==============================================================

================================================================
Altona-MRT integration notes
================================================================

Altona-MRT is delivered as a hardened top level, ``mrt_top``, that contains
eight hardened channel partitions, ``mrt_chan``. The chip connects the link
layer to its west edge, eight subchannel controllers to its east edge, and the
management controller, the reset controller and the test controller to its
north edge. The notes below are the rules that the chip must keep around the
block. The ports themselves are specified in the interface specification.

1 Clocks
========

The chip drives two clocks into the block, and the block forwards two clocks
out. The clocks at the boundary are listed below.

=============  ===  ========  ============================================
Pin            Dir  Rate      Connection
=============  ===  ========  ============================================
``clk_core``   in   1.0 GHz   chip PLL, west edge at the die's centre line
``clk_scan``   in   100 MHz   test controller, west edge beside clk_core
``mcN_clk``    out  500 MHz   clk_ch of partition N, to controller N
``mgmt_clk``   out  250 MHz   clk_mgmt, to the management controller
=============  ===  ========  ============================================

The forwarded clocks are the clocks of their ports. Controller N and the
management controller run their side of the port on the forwarded clock they
receive, and the block times its ports against that clock at its pin. All
eight ``mcN_clk`` are in phase with each other and rise on a rising edge of
clk_core. Their state in reset and in shift is given in the interface
specification, section 12.

The port budgets give the outside path its share of each cycle, as listed
below. The outside share covers the path from the reference edge through the
outside register to the block's input pin, and from the block's output pin to
the outside register including its setup time. For hold, every outside path
must take at least 0 ps.

=========================  ==========================================  =======  ======
Ports                      Reference edge                              Outside  Cycle
=========================  ==========================================  =======  ======
``m2s_*``, ``s2m_*``       clk_core at the block's port registers, at  400 ps   1.0 ns
                           their mean arrival
``mcN_*``                  ``mcN_clk`` at the block's pin              900 ps   2.0 ns
``mgmt_err_*``             ``mgmt_clk`` at the block's pin             2.0 ns   4.0 ns
=========================  ==========================================  =======  ======

The link layer's registers must therefore be clocked near the block's
port-register arrival of clk_core. That arrival is planned near 550 ps after
the ``clk_core`` pin. The top's clock tree is not built yet, so the arrival is
not measured at either corner. It will be given with the top's timing views.

2 Controller rules
==================

Each controller must keep the following rules, on which the block's behaviour
depends.

* Controller i is reset by ``rst_core_n`` and by ``rst_ch_n[i]``. After
  either reset it holds no request and sends no response for any request
  from before the reset.
* While ``rst_core_n`` is asserted, and until the second rising edge of
  ``mcN_clk`` after the release, the ``mcN_`` outputs are not defined. The
  controller is in reset then and ignores them. The partition presents no
  request and takes no response before the fifth rising edge (interface
  specification, section 12.2).
* It drives ``mcN_req_refuse`` to 1 in every cycle that follows a cycle in
  which it could not accept a request, in reset or not. It therefore refuses
  through the first cycle in which it can accept, and a request presented
  before that cycle is replayed. A request that it does not refuse is taken
  as accepted.
* While it can accept, it asserts ``mcN_req_refuse`` only in the cycle after
  a read or a write's first beat. The block ignores a refusal that follows a
  write's second beat or an idle cycle.
* When it refuses a write's first beat, it drops the second beat that follows.
* It keeps the response rules of the interface specification, section 6.2,
  among them the two beats of a read as consecutive transfers.
* It keeps the write poison with the line and returns it with
  ``mcN_rsp_poison`` when the line is read.

Read throughput holds at one line a core cycle while the controllers' read
time stays within the margin that the design specification gives in section 4.

3 Link layer credit rules
=========================

The link layer is reset with ``rst_core_n``. When the reset ends it holds its
full credits, as the interface specification gives in section 3.1, and the
block returns each later credit as one pulse. The link layer sends a transfer
only when it holds a credit for that port, and it never relies on ready alone.
A Req and an RwD may be sent in the same cycle.

To keep one transfer a cycle, eight credits must cover the whole credit loop.
With an empty FIFO the block returns a credit about three cycles after the
transfer, so the link layer has about five cycles to turn a returned credit
into a new transfer.

4 Reset sequencing
==================

The reset inputs are active low, assert asynchronously and are synchronized
inside the block. Each stays low for at least 16 clk_core cycles while
clk_core runs. For ``rst_ch_n[i]`` the width has a further reason. The
partition takes the pin through a two-stage synchronizer on clk_core, so its
clk_ch logic enters reset four or five clk_core cycles after the pin falls
and leaves it as long after the pin rises. The controller takes the pin on
``mcN_clk`` with a delay of its own. The pin must stay low until both have
taken it, so that their resets overlap. A pulse that reaches only the partition
frees ids that the controller still holds, whose old responses could then
answer new requests. A pulse that reaches only the controller drops a
response that the partition still waits for, and the partition takes the
next read's low half as the missing high half. The controller must take a
pulse of 16 clk_core cycles, which is 8 ``mcN_clk`` cycles.

================  ===========================================================
Reset             Chip connection
================  ===========================================================
``rst_core_n``    chip reset, also resets the link layer and every controller
``rst_ch_n[i]``   channel reset, also resets controller i
``rst_mgmt_n``    management reset, also resets the management controller
================  ===========================================================

The three resets need no order between them. A channel held in reset while
the core runs keeps its requests queued until it is released.

Shift is entered and left with ``rst_core_n`` asserted. The chip asserts
``rst_core_n`` before ``scan_mode`` rises, and releases it after
``scan_mode`` has fallen and clk_core runs again. The link layer and the
controllers are then reset together with the block. The clock mux at the
clk_core root has no glitch protection, which is harmless because all
registers and dividers are held in reset across the change.

5 Scan
======

The block is specified for scan shift only. The chip's test controller drives
``scan_mode``, ``scan_en`` and ``scan_in[15:0]`` on the north edge, reads
``scan_out[15:0]`` there, and drives ``clk_scan`` on the west edge. The
sixteen chains shift at 100 MHz while ``scan_mode`` and ``scan_en`` are both
1. Their routing through the top and the partitions is given in the design
specification, section 10.

Each chain inverts its pattern when it holds an odd number of flops. The
length and polarity of each chain are delivered with the netlist. The top's
chains are not stitched yet, so their lengths and polarities are not known.
Chain k ends in chain k % 2 of partition k / 2, whose lengths are listed
below with a lockup latch each, which does not invert.

=================  ===================  =======
Partition chain    Length (run r04)     Inverts
=================  ===================  =======
0                  3,427 flops          yes
1                  3,426 flops          no
=================  ===================  =======

6 Hand-off views
================

Both levels are delivered as the views listed below. The partition's views
serve analysis of the top, and the top's GDS contains the eight partitions.

``make views`` builds them from a clean checkout, in ``build/mrt_chan/`` and
``build/mrt_top/`` (the final database, ``6_final.gds``, ``6_final.v`` and
``6_final_CORNER.spef``, and the abstract and timing views in ``views/``).
In this pass only the partition's views are built, since the top is not yet
routed.

================  ===========================================
View              Content
================  ===========================================
GDS               layout of ``mrt_top`` and of ``mrt_chan``
LEF               abstract of each level
Liberty           timing model of each level for the slow,
                  typical and fast corners
Netlist           routed Verilog netlist of each level
SPEF              parasitics of each level, for each corner
SDC               constraints of each level for ``func`` and
                  ``shift``, in ``constraints/``
================  ===========================================

The kit's SRAM macros have a typical timing view only. Liberty figures
through an SRAM are therefore estimates.

7 Power and IR drop
===================

The block's IR-drop limit is 3% of 0.63 V on each rail, 18.9 mV, shared as
1% inside each partition and 2% in the top. The top's share is counted from
its M7 straps, which run north to south across the whole die. The chip feeds
the block through those straps from the chip's grid above, and the drop in the
chip's grid down to the M7 straps is outside the block's 3%. The analysis
takes 3 mW for each two-port SRAM and 2 mW for each single-port SRAM. The
limits of each level are listed below.

=============  =======  ============
Level          Limit    Worst drop
=============  =======  ============
``mrt_chan``   6.3 mV   not measured
``mrt_top``    12.6 mV  not measured
=============  =======  ============

The sign-off check of the routed partition could not run in run r04, because the bench did not build there, and the top
is not routed.
