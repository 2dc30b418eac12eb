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
north edge. These notes give the rules that the chip must keep around the
block and the figures that it needs to place, feed, clock and time it. The
ports themselves are specified in the interface specification.

Every figure names the run that made it (``runs/``). The layouts delivered
are those of run r24, in which both levels were built to GDS and views from
one checkout, and which the release run rebuilt from a clean checkout.
Figures are at the SS corner (0.63 V, 100 C) unless another corner is named.

1 Clocks
========

1.1 Clock pins
--------------

The chip drives two clocks into the block, and the block forwards two clocks
out. The clocks at the boundary are listed below.

=============  ===  ========  ==================================================
Pin            Dir  Rate      Connection
=============  ===  ========  ==================================================
``clk_core``   in   1.0 GHz   chip PLL, west edge at y = 373.404 um on M4
``clk_scan``   in   100 MHz   test controller, west edge at y = 373.200 um on
                              M6, used in shift only
``mcN_clk``    out  500 MHz   clk_ch of partition N, to controller N
``mgmt_clk``   out  250 MHz   clk_mgmt, to the management controller
=============  ===  ========  ==================================================

The test controller holds ``clk_scan`` low in the functional mode, because the
functional constraints time the block with ``clk_scan`` at 0. ``clk_core``
and ``clk_scan`` each meet a BUFx4 of the block beside the root clock mux
(``clk_scan`` from run r35), and each ``mcN_clk``
leaves through a buffer of the top in the controller port strip, as its data
do (run r33).

1.2 What the chip delivers at clk_core
--------------------------------------

The block is timed with ``clk_core`` at its pin and no source latency. The
constraints take a 50% duty cycle, and the clock-gate latches are open while
the clock is low, so the chip's tree must keep the duty cycle near 50%. The
margin for duty-cycle error was not measured. The constraints allow 30 ps of
setup uncertainty and 8 ps of hold uncertainty on clk_core, which must cover
the jitter of the chip's PLL and tree at the pin. Every input, ``clk_core``
included, was timed as driven by a ``BUFx4_ASAP7_75t_L``, so the chip's driver
must give a transition at the pin no slower than that cell into the pin's
load. At the top's pin that is 37.8 ps into 9.1 fF at SS and 19.3 ps into
9.3 fF at FF, on the sign-off command's extraction (run r24).

The block's own insertion delay is listed below, from the top's
``clk_core`` pin to the leaves at the tree's estimate on the routed wires,
midway between the early and late clock paths. The partition's clk_ch
figures from its own pin are timed one mode and corner a session on its
routed database.

=====================================  ===============  ===============  =====
Leaves                                 SS               FF               Run
=====================================  ===============  ===============  =====
Top clk_core leaves, 13,443            526.9 ps mean,   311.5 ps mean,   r39
                                       508.4 to 566.4   300.7 to 336.8
Partition clock pins, 8                342.5 ps mean,   219.5 ps mean,   r39
                                       335.6 to 347.6   215.1 to 222.8
Partition clk_core leaves, 6,241 in    527.2 ps mean,   325.5 ps mean,   r39
each, all eight                        519.0 to 533.3   320.5 to 329.3
                                       (partitions'     (partitions'
                                       means)           means)
clk_mgmt leaves, 38                    506.3 ps mean    294.4 ps mean    r39
Partition clock pins in shift, from    348.3 ps mean    222.0 ps mean    r39
``clk_scan``
Partition clk_ch leaves, from the      248.3 ps func,   135.4 ps func,   r32
partition's pin                        245.8 ps shift   135.8 ps shift
=====================================  ===============  ===============  =====

The top's leaves, the partitions' clk_core leaves and clk_mgmt are the flat
clock check on the flow's extraction (run r39, ``make check-clocks``), and
the partition clock pins are the flow's final report. The flat check gives
a clk_core insertion of 566.4 ps against the 600 ps cap, with 58.0 ps of
skew over all leaves, a clk_ch insertion of 596.5 ps against 710 ps with
19.8 ps of skew, and 13.6 ps between the clk_ch means of the eight
partitions. The top's mean leaf stands 0.3 ps before the partitions' at SS
and 14.0 ps before them at FF. Both clock ports meet one BUFx4 of the block
beside the root clock mux. In shift the partition's clock mux takes the test
clock through delay cells that match the divider, so its clk_ch registers
and ``mc_clk`` stand at one latency from the pin in both modes (run r32).

The west port budgets count from the mean arrival of clk_core at the block's
registers, near 530 ps after the pin. The link layer's registers
must therefore be clocked at the chip's arrival at the ``clk_core`` pin plus
that mean arrival, at the slow and at the fast corner. Timed through the
partition's view, the mean is that of the top's own registers, 526.9 ps at
SS and 311.5 ps at FF; timed flat, it is that of every register of both
levels, 527.1 ps and 322.6 ps (run r39, ``make check-clocks``, 13,443 top
leaves and 49,928 partition leaves). The block meets its budgets against
both, because its repair keeps 25 ps of setup room and 30 ps of extra hold
at the link ports for the difference (design specification, section 6).

1.3 Port budgets and forwarded clocks
-------------------------------------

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
must take at least 0 ps. Any delay that the chip puts between ``mcN_clk`` or
``mgmt_clk`` and the outside registers counts inside the outside share.

=========================  ==========================================  =======  ======
Ports                      Reference edge                              Outside  Cycle
=========================  ==========================================  =======  ======
``m2s_*``, ``s2m_*``       clk_core at the block's port registers, at  400 ps   1.0 ns
                           their mean arrival
``mcN_*``                  ``mcN_clk`` at the block's pin              900 ps   2.0 ns
``mgmt_err_*``             ``mgmt_clk`` at the block's pin             2.0 ns   4.0 ns
``scan_in``, ``scan_out``  clk_core at the mean arrival, functional    400 ps   1.0 ns
                           mode
``scan_*``                 clk_scan at the chain registers' mean       4.0 ns   10.0 ns
                           arrival, shift mode
=========================  ==========================================  =======  ======

The constraints define ``clk_ch0`` to ``clk_ch7`` as clk_core divided by 2
on the ``mcN_clk`` pins, and ``clk_mgmt_fwd`` as clk_mgmt on ``mgmt_clk``.
Setup uncertainty is 50 ps on the clk_ch clocks and 100 ps on the management
clocks, and hold uncertainty is 8 ps on all of them.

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
  as accepted. A controller that can accept only in one clk_ch cycle of a
  fixed period of at most 2,048 cycles, such as every second or every fifth,
  still takes every request (interface specification, section 6.1). Longer
  periods are not supported.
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
With an empty header FIFO and a free write line, a Req credit pulse is taken
at the second clk_core edge after its transfer and an RwD credit pulse at the
fourth, so the link layer must use a returned credit within six cycles (Req)
or four (RwD).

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

The chip connects each reset as listed below.

================  ===========================================================
Reset             Chip connection
================  ===========================================================
``rst_core_n``    chip reset, also resets the link layer and every controller
``rst_ch_n[i]``   channel reset, also resets controller i
``rst_mgmt_n``    management reset, also resets the management controller
================  ===========================================================

The three resets need no order between them. A channel held in reset while
the core runs keeps its requests queued until it is released. The
constraints bound the path from ``rst_core_n`` and ``rst_mgmt_n`` to the
first synchronizer stage by one clk_core cycle, and from each ``rst_ch_n``
pin to its partition by two, so the chip's own reset paths need only reach
the pins.

The first edges at which each port can be used after a reset ends are
listed below. Edge 1 is the first edge of the named clock that samples the
pin at 1, and the interface specification, section 12.2, gives the full
sequence.

================  =========  ============================================================
Reset             Clock      First use
================  =========  ============================================================
``rst_core_n``    clk_core   ``m2s_*_ready`` 1 from edge 4, first transfer accepted at
                             edge 5. ``mcN_clk`` first rises at edge 4, and the controller
                             port works from edge 12, the fifth rising edge of
                             ``mcN_clk``. ``mgmt_clk`` first rises at edge 5, and the
                             oldest record may be presented from edge 21.
``rst_ch_n[i]``   clk_core   the clk_ch logic of partition i works from edge 4 or 5,
                             whichever is a rising edge of ``mcN_clk``
``rst_mgmt_n``    mgmt_clk   the read-out works from edge 4 and may present the oldest
                             record from edge 5
================  =========  ============================================================

Each reset and shift has a bench run of its own (``rst_core``, ``rst_ch``,
``rst_mgmt`` and ``shift``), which asserts it alone in mid-traffic and makes
an access in the first cycle after it ends. All four pass on the RTL (runs
r05 and r09). They were not run on the routed netlists of either level.

Shift is entered and left with ``rst_core_n`` asserted. The chip asserts
``rst_core_n`` before ``scan_mode`` rises, and releases it after
``scan_mode`` has fallen and clk_core runs again. The link layer and the
controllers are then reset together with the block. The clock mux at the
clk_core root has no glitch protection, which is harmless because all
registers and dividers are held in reset across the change.

5 Scan
======

The block is specified for scan shift only, and it has no capture mode. The
chip's test controller drives ``scan_mode``, ``scan_en`` and ``scan_in[15:0]``
on the north edge, reads ``scan_out[15:0]`` there, and drives ``clk_scan`` on
the west edge. In the functional mode ``scan_mode`` and ``scan_en`` are held
at 0. Shift mode is entered in the steps below, and left in the reverse
order.

1. Assert ``rst_core_n`` while clk_core runs (section 4).
2. Raise ``scan_mode``. The clk_core root then carries clk_scan, every reset
   synchronizer is held asserted, and the valids, readies and credits of the
   ports are held at 0 (interface specification, section 12.3).
3. Raise ``scan_en`` and run ``clk_scan`` at up to 100 MHz. The value of
   ``clk_core`` does not matter while ``scan_mode`` is 1.

After ``scan_en`` and ``scan_mode`` fall and clk_core runs, the release of
``rst_core_n`` restarts all eight dividers on one clk_core edge, as after an
ordinary reset.

Top chain k runs from ``scan_in[k]`` through chain k % 2 of partition k / 2,
then through the top's segment k, to ``scan_out[k]``. A lockup latch stands
at each change of clock domain, open while the launching clock is low, and
at each exit from a partition, open while the top's clock is high, since the
partitions' last flops launch before the top's leaves (run r22). No latch
inverts. ASAP7 scan flops have only an inverted output, so a chain inverts
its pattern when it holds an odd number of flops. The chains of run r24 are
listed below.

==================  =========  =================  =====  ========  =======
Top chains          Top flops  Partition chain    Flops  Latches   Inverts
==================  =========  =================  =====  ========  =======
0, 2, 4, 6, 8, 10   839        0, 3,427 flops     4,266  2         no
1, 3, 5, 7, 9       839        1, 3,426 flops     4,265  2         yes
11, 13              838        1, 3,426 flops     4,264  2         no
12, 14              838        0, 3,427 flops     4,265  2         yes
15                  838        1, 3,426 flops     4,264  3         no
==================  =========  =================  =====  ========  =======

Each partition chain runs through its clk_core flops and then, after its
lockup latch, through its clk_ch flops. The top segment of chain 15 begins
with the top's 34 management flops, which a lockup latch of their own
follows. The shift simulation (``tests/scan_shift``) shifts a pattern
through every chain of the routed netlists of both levels, and every chain
flushes (run r25).

6 Outline and pins
==================

6.1 Top level
-------------

The top is a rectangle. The partitions stand in one column 3.24 um west of
the east edge, channel 0 at the south, with a strip of the top's rows
between the column and the edge that holds a buffer for each controller
port. The top's own logic and the 20 SRAMs lie west of the column. The
outline of run r34 is listed below.

======================  ================================================
Item                    Value (um)
======================  ================================================
Die                     179.28 x 746.82
Core                    1.08 to 179.28 in x, 1.08 to 745.74 in y
Partition column        x = 87.48 to 176.04
Controller port strip   rows x = 176.58 to 178.74, ports at x = 179.28
Partition ``u_chan_i``  origin (87.48, 1.152 + 93.696 i), orientation R0
Channels                5.136 between partitions
Horizontal centre line  y = 373.41
Routing layers          M1 to M7
======================  ================================================

The block uses M1 to M7, so the chip may route over it on M8 and M9 only. The
pins of each edge are listed below by layer (run r24).

=====  =====  =====  =====  =====  =====  ===================================
Edge   Pins   M4     M5     M6     M7     Extent (um)
=====  =====  =====  =====  =====  =====  ===================================
West   1,199  659           540           y = 223.45 to 523.36
North  79            43            36     x = 2.60 to 89.20
East   4,504  2,296         2,208         563 beside each partition
South  none
=====  =====  =====  =====  =====  =====  ===================================

West and north pins are 84 nm long on M4 and M5 and 70 nm on M6 and M7, at
least two tracks apart. Each east pin stands at the height and on the layer
of its partition's own pin, and meets one buffer of the top in the strip,
which drives the partition's pin or is driven by it. The pin
groups of the west and north edges are placed as listed below, from south to
north and from west to east.

=====  =====================================================  =================
Edge   Group                                                  Extent (um)
=====  =====================================================  =================
West   ``s2m_drs_*``                                          223.45 to 366.49
West   ``s2m_ndr_*``                                          366.86 to 371.39
West   ``clk_scan``, ``clk_core``                             373.20, 373.40
West   ``m2s_rwd_*``                                          375.42 to 507.86
West   ``m2s_req_*``                                          507.90 to 523.36
North  ``scan_out``, ``scan_mode``, ``scan_in``, ``scan_en``  2.60 to 39.80
North  ``mgmt_err_*``, ``mgmt_clk``                           41.04 to 78.88
North  ``rst_ch_n[7:0]``, ``rst_mgmt_n``, ``rst_core_n``      80.70 to 89.20
=====  =====================================================  =================

The top's abstract (``views/mrt_top.lef``) is built by ``make views`` and
was read back by the open place-and-route tool (run r24).

6.2 Channel partition
---------------------

The partition is a square of 88.56 um with a core of 86.40 um, routed on M1 to
M6 (run r24). Its pins are 1.0 um long and 24 nm wide on M4 or 32 nm
on M6, at least two tracks apart, and keep 1.5 um from the ends of each core
edge. The pins of each edge are listed below (run r24).

=====  =====  =====  =====  ==========================================
Edge   Pins   M4     M6     Groups from south to north (y, um)
=====  =====  =====  =====  ==========================================
West   864    441    423    ``rd_*`` 2.60 to 27.95, ``err_*`` and
                            ``cpl_*`` 28.05 to 30.44, scan, resets,
                            ``div_run`` and ``clk_core`` 30.48 to
                            31.25, ``dsp_*`` 31.40 to 36.18, ``wd_*``
                            36.30 to 85.93
East   563    287    276    ``mc_rsp_*`` 2.60 to 41.68, ``mc_clk``
                            41.94, ``mc_req_*`` 41.96 to 85.93
=====  =====  =====  =====  ==========================================

The partition's own wires keep out of the outer 0.8 um of its west and east
edges on every layer, and only pin metal lies there. On M4 and M6 each track
that carries no pin is blocked in that band by a shape one wire wide, so that
the top's wires meet the ordinary spacing at the pins (run r24).

7 Supply and IR drop
====================

7.1 Supply pins
---------------

The supply pins of both levels are their straps on the top layer of their
grid. The chip feeds the block through the top's M7 straps from M8 above. The
straps of run r24 are listed below.

============  =====  ==========  ==============  ======  ======  =====  =========================
Level         Layer  Direction   Count           Width   Gap     Pitch  Extent (um)
============  =====  ==========  ==============  ======  ======  =====  =========================
``mrt_top``   M7     vertical    17 VDD, 17 VSS  0.544   0.544   10.8   y = 1.071 to 745.749,
                                                                        VDD x = 4.168 to 176.968
``mrt_chan``  M6     horizontal  16 VDD, 16 VSS  0.288   0.096   5.4    x = 1.08 to 87.48,
                                                                        VDD y = 1.977 to 82.977
============  =====  ==========  ==============  ======  ======  =====  =========================

Widths, gaps and pitches are in um. The gap is the space between a VDD strap
and the VSS strap beside it, and the x and y figures are strap centres. The
VSS straps lie one width and one gap below or west of their VDD straps.
Below its straps each level has M5 straps and M1 and M2 rails, and the top
joins each partition's M6 straps from its M7 straps. The top's M1 and M2
rails and M6 straps in the channels between the partitions reach the east
edge, but the block's supply pins are its M7 straps alone, 17 for each rail
at the top and 16 on M6 at the partition (run r24), and the chip connects
the supply through them.

7.2 IR-drop budget
------------------

The limit is 3% of 0.63 V on each rail, 18.9 mV, and the drops of the two
levels add at a partition's cells. The design specification, section 9,
shares it between the levels as listed below. The whole 3% is counted from
the M7 straps, so the chip's own grid and bumps have no share of it. The
drop from the chip's supply down to the M7 straps must be held within the
chip's own budget.

=============  =======  =======  =====================================  ===========================
Level          Share    Limit    Measured from                          Worst drop
=============  =======  =======  =====================================  ===========================
``mrt_chan``   1%       6.3 mV   its M6 strap pins to its cells         1.62 mV, 0.231% (run r24)
``mrt_top``    2%       12.6 mV  the M7 straps to its cells, SRAMs and  22.0 mV, 3.14% on VSS, and
                                 the partitions' strap pins             2.96% on VDD, at eight SRAMs
                                                                        (run r24)
Both added     3%       18.9 mV  the M7 straps to a partition's cells   not run
=============  =======  =======  =====================================  ===========================

The analysis takes 3 mW for each two-port SRAM and 2 mW for each single-port
SRAM, 56 mW for the 20 SRAMs. The partition drew 8.27 mW on the bench's
sustained workload (run r25). The whole block's power was not read out: the top's sign-off runs of r24 and
r25 did not end.

8 Hand-off views and timing models
==================================

8.1 Views
---------

Both levels are delivered as the views listed below. ``make views`` builds
them from a clean checkout in ``build/mrt_chan/`` and ``build/mrt_top/``.
The partition's views serve analysis of the top, and the top's GDS contains
the eight partitions. Run r24 built the views of both levels, and ``make
views-readback`` read each LEF and Liberty back into the open place-and-route
tool and each GDS into the layout viewer's module.

=========  ================================================================
View       Content
=========  ================================================================
GDS        ``6_final.gds`` of each level. The kit's SRAM macros have no
           layout, so the top's GDS holds them as empty cells.
LEF        ``views/LEVEL.lef``, the abstract of each level
Liberty    ``views/LEVEL_slow.lib``, ``_typical.lib`` and ``_fast.lib``
Netlist    ``6_final.v``, the routed netlist without fill and tap cells
SPEF       ``6_final_slow.spef``, ``_typical.spef`` and ``_fast.spef``
SDC        ``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc``
=========  ================================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction.

8.2 Timing models
-----------------

Each Liberty view is written from the routed database with its corner's
parasitics and propagated clocks, one corner in each session, so that no
corner takes another's clock-to-output times. The corners are listed below.

=========  =======  =======  ===========
View       Process  Supply   Temperature
=========  =======  =======  ===========
slow       SS       0.63 V   100 C
typical    TT       0.70 V   25 C
fast       FF       0.77 V   0 C
=========  =======  =======  ===========

The views are written from the functional constraints, so they model the
functional mode only. They are written without the driving cells that the
constraints otherwise put on every input, the clock port's included, because
the model would count that cell's delay into every arc and the chip's own
driver takes its place.

The partition's abstract keeps the exact shapes within 1.5 um of the west and
east edges and covers the rest of the block with obstructions. Its pin bands are open,
with the pins' own metal taken out of the obstructions, and the script that
writes it (``flow/abstract.py``) fails when any other shape lies in a band.
Where the partition's own wire runs on from a pin along the pin's track,
that wire is drawn as a second shape of the pin rather than as an
obstruction, since an obstruction that begins at the pin's end breaks the
end-of-line keep-out rules of M4 and M6 once the top's wire lies on the pin
(run r28).
The partition's abstract of run r24 passed that check.

The abstract also shows the partition's own cuts on V1 to V5 within 1.6 um of
the outline, taken from the routed vias, so that the top's router keeps its
cut spacing from them where it reaches a pin's inner end. A cut in a pin band
fails the same check. The top has been routed on it since run r21, and its
sign-off deck found no V5 spacing fault at the partitions' pins (runs r23
and r24).

The kit gives the SRAM macros a typical view only. The constraints derate
their delays by 10% at every corner, and every timing figure through an SRAM
is an estimate, at the top and in the top's views.

8.3 Timing through the views against flat timing
------------------------------------------------

The sign-off command times the top with each partition as its Liberty view.
The project's flat timing check times the top with the partitions' routed
netlists in place. The three worst setup and the three worst hold paths of
the top's sign-off timing that cross a partition's boundary were timed
again in three ways, listed below in ps (run r24): by the sign-off command,
on the view with the flow's extraction, and flat with the flow's extraction
(``make flat-paths``, with ``FLAT_PATHS_VIEW=1`` for the view).

============================================  ======  =========  ==========  ======
Path                                          Check   Sign-off   View, flow  Flat
============================================  ======  =========  ==========  ======
``half_data[480]`` to u_chan_7 ``wd_data``    setup   +33.9      +12.9       +12.8
``half_data[1]`` to u_chan_7 ``wd_data``      setup   +34.8      +16.4       +16.3
``half_data[2]`` to u_chan_7 ``wd_data``      setup   +35.0      +12.0       +11.9
``mc7_rsp_id[3]`` into u_chan_7               hold    -37.2      -37.2       +4.0
``mc1_rsp_id[3]`` into u_chan_1               hold    -37.1      -37.0       +3.8
``mc6_rsp_id[3]`` into u_chan_6               hold    -36.9      -37.4       +3.6
============================================  ======  =========  ==========  ======

Since run r32 the partition's test clock passes delay cells that match the
divider, so the view holds in shift too. The same input and one output of
partition 7 read through the view and flat on the layout of run r34, at FF,
are listed below in ps (``make flat-paths``, the flow's extraction).

=============================================  ======  =========  =========  ==========  ==========
Path, FF                                       Check   func view  func flat  shift view  shift flat
=============================================  ======  =========  =========  ==========  ==========
``mc7_rsp_id[3]`` into u_chan_7                hold    +77.1      +27.4      +27.0       +26.0
u_chan_7 ``mc_req_addr[0]`` to its port        hold    +64.2      +90.4      +64.2       +90.4
u_chan_7 ``mc_req_addr[0]`` to its port        setup   +896.1     +920.1     +5,746.1    +5,770.1
=============================================  ======  =========  =========  ==========  ==========

In shift view and flat agree within 1.0 ps at the input. At the output
both modes show the same 26.2 ps, the common clock path inside the
partition that flat credits and a model cannot. At the input in func the
view credits the top's trunk (46.7 ps) through the clk_ch7 that the
constraints define on the port, while flat timing, whose input delay
counts from ``mc7_clk`` as a reference pin, credits none.

The setup paths are timed in ``func`` at SS and run from the top's
write-data registers (``u_req_path.u_wline_buffer.g_half[1]``) into
partition 7. On the same extraction the view and the flat design agree
within 0.1 ps: launch clock, the top's data path to the pin, the capture
clock at the partition's pin and the common-path credit (18.9 ps) are equal
row by row, and the view's setup arc (54.0 ps) equals the partition's
capture clock latency plus setup time less its data path from the pin. The
sign-off command extracts the top again with the maximum RC at SS, which
puts the clock at partition 7's pin 15.4 ps later and the data 4.3 ps
earlier, and so reads about 21 ps more slack. The flat check reads the
flow's extraction, which has one rule set for every corner, so it is the
less optimistic of the two on these paths and the more optimistic on paths
that the slower wires delay.

The hold paths are timed in shift at FF from the controller response
inputs. Launch clock, the port's input delay against ``mcN_clk`` and the
uncertainty (8 ps) are the same in the view and flat, and neither has a
common-path credit, since an input delay taken against a pin gets none.
The row that differs is the capture side. The view's hold arc at
``mc_rsp_id[3]`` is 52.4 ps, while the partition's own path from the pin
gives the equivalent of 13.2 ps (capture clock 115.6 ps after the pin, less
97.6 ps of data path, less a hold time of 4.8 ps). The view is written from
the functional constraints, where these registers take clk_ch through the
divider, about 39 ps later than the test clock reaches them in shift
through the clock mux alone. The view therefore applies to shift a latency
that only the functional mode has, and the top misses hold through it where
flat timing passes, up to run r32, which delays the test clock as the divider does.

The other causes that a view can carry were ruled out on these paths. The
views are written from constraints without the driving cells, one corner in
each session, so no arc holds a driver's delay or another corner's clock
to output. The derates and uncertainty are not counted twice, since the
view and flat setup figures agree. The slews and loads at the pins lie
inside the views' tables, since the setup arc moved by 1.8 ps between the
two extractions only.

Hold at the controller response inputs, from the top's clock port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition holds ``mc_rsp_*`` 35 ps longer than its own budget asks
(run r34). That figure was not derived from the path it covers: it was
set from the miss that r34a showed at FF in shift (14.5 ps through the
view, 15.7 ps flat, 12.2 ps in the sign-off command's run) with about
20 ps of room. The path is taken apart below on the layout of run r35,
flat at FF in shift, at ``mc7_rsp_id[3]`` (``make flat-paths``, the flow's
extraction; times in ps from the ``clk_scan`` edge at the top's port).

==============================================  ==========  ==========
Part of the path                                Early       Late
==============================================  ==========  ==========
``clk_scan`` port, its port buffer, root mux    51.2        66.5
Trunk to partition 7's ``clk_core`` pin         191.6       241.7
Test clock delay cells and the partition's      259.0       330.4
clock mux
Root of the ``mc_clk`` tree                     280.2       355.4
``mc7_clk`` at the top's port, through the      326.8       --
top's port buffer (11.1 ps)
Data at the port, external minimum delay 0      327.1       --
Top's input buffer, partition's input buffer,   441.6       --
hold cells (80.4 ps) to ``rsp_id_q[3]``
Capture clock at ``rsp_id_q[3]``                --          402.6
Uncertainty 8.0 ps, hold time 5.2 ps            --          415.7
==============================================  ==========  ==========

The slack is +25.9 ps; in the functional mode the same path reads
+28.3 ps, where the capturing register takes clk_ch through the divider
at 393.3 ps (late) and ``mc7_clk`` leaves at 320.0 ps (early), so the two
modes differ by 2.4 ps. The input delay is taken against the
``mc7_clk`` pin, so the launch and capture paths get no common-path
credit, although they share the clock from the top's port to the root of
the ``mc_clk`` tree: 75.2 ps of early-to-late difference, of which
50.1 ps lies in the top (port buffer, root mux and trunk) and 25.1 ps in
the partition. The partition's own budget (input delay 0 against its
``mc_clk`` pin) sees only its own 25.1 ps. The top adds its 50.1 ps and
gives back 25.2 ps through its two port buffers, which delay ``mc7_clk``
and the data alike in the data's favour, so that the partition must hold
these inputs about 25 ps longer than its budget asks, plus its repair
margin. The 35 ps of r34 covers that with about 10 ps to spare in both
modes. The refusal input ``mc_req_refuse`` bears the same 25 ps without
any extra hold and meets it by 1.1 ps (shift, FF), its own data path being
longer.

The top's repair did not see these ends because of the views it reads.
The sessions from the clock tree on (tree, global route, ECO and final
report) load the functional and shift modes at SS and FF in one session,
and take the partition's timing view from one list of macro views that
holds the slow view only, so at FF the partition has its SS delays. The
placement stages read each corner's view. Read with the slow view at FF,
the path above shows ``mc7_clk`` at the port at 419.9 ps instead of
329.8 ps and a slack of +94.1 ps instead of +26.9 ps through the fast
view (``make flat-paths`` with the view, r35): the slow clock-to-output
of ``mc_clk`` hides the miss, as it hid the 14.5 ps of r34a.

Since run r36 the sessions that hold several corners read the partition's
view of each corner, as the placement stages do, so the top's repair sees
these ends at FF with the partition's fast delays.

The partition keeps its own margin at both controller input groups, the
response inputs ``mc_rsp_*`` and the refusal input ``mc_req_refuse``, since
the shortfall above lies in the input delay's reference and not in the
top's layout: any top that reaches the partition's ``mc_clk`` pin through
a clock path of its own leaves launch and capture without common-path
credit. The extra hold of each group is derived from the path above:

=================================================  ==========
Part of the derivation, shift mode, FF             ps
=================================================  ==========
Early-to-late difference of the top's clock path   50.1
(port buffer, root mux, trunk), uncredited
Given back by the data's two port buffers          -25.2
(the top's and the partition's)
Needed beyond the partition's budget               24.9
Extraction difference at ``mc7_req_refuse``        1.8
between the flow and the sign-off command (r35)
Hold inside a block read flat against alone        4 to 6
Extra hold that repair keeps, both groups          35
=================================================  ==========

The refusal input meets the same 24.9 ps, and with no extra hold it read
+1.1 ps on the flow's extraction and -0.7 ps on the sign-off command's
(r35), its own data path being longer; it now gets the same 35 ps as the
response inputs (``flow/mrt_chan.cfg.tcl``, ``checks(hold_extra)``), so
that the 10 ps above the 24.9 ps cover the extraction difference and the
flat-against-alone difference. The link outputs' extra hold of 55 ps
(func) and 50 ps (shift), set in r34 from the gap between view and flat
timing at FF while the top's repair read the slow view in the fast scenes,
is not derived again in r36 and stays as it was.

8.4 Timing exceptions
---------------------

The exceptions in the top's constraints are listed below with their reasons.

========  ====================================  ==================================================
Mode      Exception                             Reason
========  ====================================  ==================================================
func      ``scan_mode``, ``scan_en`` and        The root mux passes clk_core, no shift path
          ``clk_scan`` held at 0                exists, and the test controller holds clk_scan
                                                low.
func      Multicycle of 2 (setup) and 1         The partition's timing view refers its
          (hold) through each partition's       controller port to its ``clk_core`` pin, while
          controller-port pins, named by the    its registers there launch and capture only on
          pins alone and set only where the     clk_ch edges. The flow checks on each partition
          partition is read through its view    that every register at that port is on clk_ch
                                                (297 start points and 565 end points, run r25).
func      clk_mgmt defined on the output of     The tree builder stops on a generated clock at
          the management clock mux              a register output.
func      ``rst_core_n`` and ``rst_mgmt_n``     Asynchronous inputs into reset synchronizers.
          bounded by 1.0 ns, hold not checked
func      ``rst_ch_n`` to each partition's pin  Synchronized inside the partition, and the pin
          bounded by 2.0 ns, hold not checked   of channel 0 lies across the die.
func      Multicycle of 2 (setup) from          Used only in shift, and between the north edge
          ``scan_in`` and to ``scan_out``       and the southern partitions they cross the die,
                                                about 700 um. With ``scan_en`` at 0 no register
                                                reads ``scan_in`` (the partition's equivalence
                                                proof).
shift     ``scan_mode`` held at 1,              The root mux passes clk_scan.
          ``clk_core`` at 0
shift     Resets bounded by 10 ns, hold not     Every reset synchronizer is held by
          checked                               ``scan_mode``.
========  ====================================  ==================================================

The partition's constraints add the case values of its own pins, the divided
clock clk_ch with the divider's clock pin as its source, and the bound on its
``rst_ch_n`` pin, each with its reason in ``constraints/``.

9 Open at hand-off
==================

The open items stand in ``signoff/pending`` with their figures, and the
release note (``doc/release.rst``) gives their state. Those that concern
the chip are listed below.

==========================================  ==============================================
Item                                        State
==========================================  ==============================================
Top's sign-off                              the whole run of r39 passed every check that
                                            it ended, the gate-level shift runs among
                                            them, and was stopped in its audit of the
                                            functional constraints, so the top has no
                                            verdict from r39
Partition's west hold budgets               -25 ps in and -20 ps out; on the flow's
                                            extraction of r39 the tree supports 2.5 ps
                                            at the inputs and -8.2 ps at the outputs
                                            (``u_chan_0``, ``scan_out[1]``, func), worst
                                            of both modes; a top built anew on
                                            these budgets must be checked with
                                            ``make check-west-offsets``
Flat timing                                 passes on the flow's extraction of r39 in
                                            both modes at SS and FF, hold +6.1 ps
                                            worst; the sign-off extraction of r38
                                            gave +5.4 ps
Dividers after shift                        the divider-run registers are scan flops,
                                            so a divider may take one step at the first
                                            clk_core edge after shift while
                                            ``rst_core_n`` is 0; the chip must not rely
                                            on ``mcN_clk`` staying low across the exit
                                            from shift
Top's DRC                                   the sign-off deck ran on a random draw of the
                                            die's windows and found nothing judged there
                                            (runs r24 to r38)
Top's static drop                           1.7541% on VDD against 2%, at the port
                                            strip's south end (run r38); passes
==========================================  ==============================================
