.. ==============================================================
.. r33_top_port_strip.rst  controller port strip and top hold repair
.. ==============================================================

r33 Controller port strip, port buffers and hold repair
=======================================================

Run r33 rebuilt the top at commit 71672a5 on the partition of run r32 with
the flow's hold repair of that commit. It answers four misses of the top on
the layout of r24: the controller ports had no wire and no buffer of the
top's (sign-off parasitics and electrical, 4,504 nets and 4,506 ports), the
latch of the DRS output clock gate took its clock 95 ps before the port
registers' mean (port skew), 20 clock pins of the reorder buffer saw more
than 60 ps of clock slew at TT, and the top carried 34,208 hold buffers.
The reference is commit 0ce8306 rebuilt on this machine, whose cells and
flow figures equal those of r24.

Changes
-------

- Port strip. The partitions stand 3.24 um west of the die's east edge, and
  the link port strip of the top region (``PORT_STRIP`` in
  ``flow/macros.py``) gives up that width, so the die keeps its outline. The
  strip's rows start 0.54 um east of the column and end 0.54 um short of the
  edge (``pdn(east_strip_gap)``, ``pdn(east_keepout)``), with a tap at the
  east end of each. One M5 strap pair in the middle of the strip joins
  their rails to the channels' M6 straps. Global placement leaves the strip
  empty; ``buffer_ports`` then places a buffer at each controller port,
  ``mcN_clk``'s with its data, and legalization puts them in the strip. The
  ports stand at the heights and on the layers of their partition pins.
- ``clk_core`` meets a BUFx4 beside the root mux (``clock(port_buffer)``).
- Each SRAM clock pin takes a copy of the nearest ungated register leaf
  buffer, on that leaf's input, 3 um west of the pin
  (``clock(sram_leaf_reach)``), in place of hanging on the leaf net.
- The DRS output register loads through one clock gate for each 16-bit
  slice and one for the tag and poison bits (RTL, ``rtl/mrt_rob.sv``).
- Hold repair takes the tool's option to pad only the ends short of the
  margin, and leaves out the clock gating check that the timer infers at
  the divided clock's mux while it runs (run r31 found 23,600 buffers spent
  on ends that met hold while the repair chased that check).

A first build of the strip failed: the tap stage's 2 um halo round the
partitions cut each strip row to its last 0.65 um, 2,736 rows of one buffer
each, and 4,488 port buffers were legalized west of the column, where their
wires to the port crossed the column; global routing then reported up to
606% of the tracks asked for near the column's east edge (GRT-0116). The
strip's rows are now made after the taps.

Results
-------

The top's cells by kind (``scripts/cell_kinds.py`` on the routed DEF):

===============  ==========  ==========
Kind             0ce8306     r33
===============  ==========  ==========
logic            30,482      31,057
registers        13,483      13,515
clock            512         740
repeaters        27,760      30,970
hold buffers     34,208      7,043
taps             13,055      15,813
placed           119,500     99,138
===============  ==========  ==========

The repeaters include the 4,505 port buffers. The flow's final figures and
the project's checks on the r33 layout are listed below.

==========================================  ===============  ===============
Figure                                      0ce8306          r33
==========================================  ===============  ===============
Flow setup, every scene                     0.0 ps           0.0 ps
Flow hold, func SS / FF                     +26.5 / +10.2    +19.1 / +8.8
Router violations                           0                0
Clock slew at TT, worst clock pin           69.7 ps, 31      47.5 ps, 0
(flow's extraction), pins over 60 ps
Floorplan check, controller port strip      FAIL (0 of       PASS (4,504 of
                                            4,504)           4,504)
Top leaves against partitions' at SS / FF   level / -17      -21.9 / -30.6 ps
Flat setup, func SS                         0.0 ps           -32.5 ps
Flat hold, func FF / shift FF               +3.6 / +3.6      -15.3 / -17.1 ps
==========================================  ===============  ===============

The flat misses are two. At SS the retry loop's path from
``mc7_req_refuse`` misses setup by 32.5 ps: it passes 246 ps of hold cells
that the partition put on that input for the 50 ps of extra hold that its
settings had kept since r11 against the wrong view, and the top's two
buffers add 42 ps of the strip. At FF the link outputs miss hold by up to
15.3 ps (``s2m_drs_data``), since the top's leaves now stand 30.6 ps before
the partitions', from which flat timing takes the mean arrival. Run r34
takes both.

Not run on the r33 layout: the sign-off command's checks (a run of its
parasitics, electrical, clocks, slack, routing, ir and grid checks was
stopped after 30 minutes in the first timing job, since the top's
functional timing jobs still carried the multicycle paths that run r27
rewrote), and the flat clock check.
