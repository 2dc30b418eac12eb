# ==============================================================
# mrt_top.cfg.tcl  top-level layout settings by stage
# ==============================================================

# ==============================================================
# Floorplan
# ==============================================================
# The partition column sets the height. The top region west of it is as
# wide as the SRAM columns and their channels need, or as the top's cells
# need at 58%, whichever is wider.
set floorplan(utilization)  0.58
set floorplan(side_step)    1.08
set floorplan(core_margin)  1.08
set floorplan(site)         asap7sc7p5t
set floorplan(corners)      {slow}
# Rows of the top along the die's east edge, east of the partitions, for
# a buffer at each controller port: 4,504 ports, about six a micrometre
# of edge, whose BUFx2 cells fill about a fifth of the strip's rows. The
# link port strip of the top region gives up that width (um).
set floorplan(east_strip)   3.24

# ==============================================================
# Pins
# ==============================================================
# Link port on M4 and M6 in the middle 300 um of the west edge, every
# second track; management, resets and test on M5 and M7 on the north
# edge; controller ports continue the partitions' own pins on the east.
set pins(layers)            {M4 M6}
set pins(vertical_layers)   {M5 M7}
set pins(upper_share)       0.45
set pins(track_step)        2
set pins(edge_margin)       1.5

# ==============================================================
# Power grid
# ==============================================================
# M1 and M2 rails, M5 and M6 straps over the top region, M7 straps over
# the whole die that join the partitions' M6 pins and the SRAMs' M4 pins
# through M5. The M7 straps are the block's supply pins.
set pdn(rail_width)         0.018
# Straps: layer, width, spacing, pitch, offset from the core origin (um)
set pdn(straps)             {{M5 0.120 0.072 5.4  0.300}
                             {M6 0.288 0.096 5.4  0.513}
                             {M7 0.544 0.544 10.8 2.000}}
set pdn(grid_options)       {-pins M7}
set pdn(strap_options)      {}
# The kit's rules want M6 to M7 via cuts 45 nm apart, which the default arrays miss
set pdn(connects)           {{-layers {M1 M2}}
                             {-layers {M2 M5}}
                             {-layers {M5 M6}}
                             {-layers {M6 M7} -cut_pitch {0.34 0.08}}}
# The top's M5 straps stop 3 um short of the partition column, and its M6
# straps 3 um short of each partition and 1 um clear of it north and
# south, so that wires reach the partitions' M4 and M6 pins and the
# channels' M6 straps keep their vias to M7 away from the partitions'
# own: block, reach west (um), margin (um), column layers, block layers
set pdn(strap_keepout)      {mrt_chan 3.0 1.0 {M5} {M6}}
# The rows end 3 um short of the column too. The channels' M6 straps, and
# the port strip's rows and rails, stop 0.54 um short of the east edge, or
# they end there as supply pins (r12): width (um), layers
set pdn(east_keepout)       {0.54 {M1 M2 M6}}
# Rows of the controller port strip start this far east of the column
# (um), and one strap pair of their own joins their rails to the
# channels' M6 straps: layer, width, spacing (um)
set pdn(east_strip_gap)     0.54
set pdn(east_strip_straps)  {M5 0.312 0.192}
# The write-line grid trims the core straps 1.8 um east and west of each
# SRAM, the rows' 2 um less an M5 strap and its spacing, so that a core
# strap over the ends of the rails beside the column stays.
set pdn(macro_grids)        {
  partition_grid  {-cells mrt_chan -halo {0.0 0.0 0.0 0.0}}
                  {{-layers {M6 M7} -cut_pitch {0.34 0.08}}}
  write_line_grid {-cells fakeregfile_64x64 -halo {1.8 2.0 1.8 2.0}}
                  {{-layers {M4 M5}} {-layers {M5 M6}}}
  sram_grid       {-cells {fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}}
                  {{-layers {M4 M5}}}
  read_data_grid  {-instances {^u_rob\.g_sram.*} -halo {2.0 2.0 2.0 2.0}}
                  {{-layers {M4 M5}} {-layers {M5 M6}}}
}
# The write-line SRAMs draw about 12 mA each in the top's analysis. Fed
# by one core M5 strap with two small cuts at each M4 pin, and by M6
# runs of 3 um to the nearest M7 strap, they dropped 21 to 22 mV (r29).
# They get M5 straps of their own, a VSS or VDD strap every 1.08 um from
# 1.08 um inside the pin edge; at 0.216 um the straps take the kit's
# wide via, two bar cuts at each pin: grid, layer, width, spacing,
# pitch, offset from the macro (um)
set pdn(macro_straps)       {
  write_line_grid {{M5 0.216 0.864 2.16 1.08}}
  read_data_grid  {{M5 0.216 0.864 2.16 1.08}}
}
# The reorder buffer's read-data SRAMs, found by their instance names,
# get the same straps: fed by the core M5 straps alone, the one at
# u_rob.g_sram[2].u_low dropped 14.4 mV on VDD, 2.0549% of the 0.7 V that
# the sign-off command takes (r35)
# The flow's estimate of the static drop (flow/ir_estimate.tcl) gives
# each SRAM the power that the sign-off analysis took for it in r29: the
# 5.53 mW that the workload gave a write-line SRAM plus the power that
# the sign-off configuration adds for its kind (W); and it reads the drop
# against the supply that the sign-off command's percentages are taken
# against (V): 14.4 mV read as 2.0549% in r35
set pdn(macro_power)        {fakeram7_128x64 0.00753 fakeregfile_64x64 0.00853 fakeregfile_128x64 0.00853}
set pdn(ir_supply)          0.70
# With the columns 3.24 um further west for the port strip, the
# write-line column stands under a pair of the regular M7 pattern
# (VDD at 46.28 um), which an M7 pair of its own would meet. The read-data
# column (60.91 to 69.27 um) moved out from under the pair at 67.88 um
# that it stood under in r29, when its SRAMs dropped 8.6 to 9.0 mV, and
# gets an M7 pair of its own over its middle, as long as the column:
# instance name pattern, layer, width, spacing (um)
set pdn(column_straps)      {u_rob.g_sram* M7 0.544 0.544}

# ==============================================================
# Taps
# ==============================================================
set taps(cell)              TAPCELL_ASAP7_75t_L
set taps(distance)          25
set taps(halo)              2

# ==============================================================
# Scan flop swap
# ==============================================================
# The dividers and the reset synchronizers stay outside the chains
set scan(swap)              {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                             DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                             DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
                             DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
                             DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
                             DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L}
set scan(keep)              {*divider_state* *_sync.stage* *_hold.stage*}
set scan(enable)            scan_en

# ==============================================================
# Scan stitching
# ==============================================================
# Sixteen chains. Chain k runs from scan_in[k] through chain k % 2 of
# partition k / 2, as the RTL joins them, and then through the k-th band
# of the top's flops from the south to scan_out[k]. The bands are cut by
# height in equal counts, and inside a band the management flops come
# first. A DLLx1 lockup latch on the launching clock stands at each
# change of domain, and a DHLx1, open while the top's clock is high, at
# each exit from a partition, whose flops take the clock through its own
# tree ahead of the top's.
set scan(inputs)          {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set scan(outputs)         {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                            scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                            scan_out[8] scan_out[9] scan_out[10]
                            scan_out[11] scan_out[12] scan_out[13]
                            scan_out[14] scan_out[15]}
set scan(domains)           {clk_mgmt clk_core}
set scan(input_pin)         SI
set scan(output_pin)        QN
set scan(clock_pin)         CLK
set scan(strip_height)      3.0
set scan(never_last)        {*_sync.stage*}
set scan(lockup_cell)       DLLx1_ASAP7_75t_L
set scan(exit_lockup_cell)  DHLx1_ASAP7_75t_L
set scan(lockup_data_pin)   D
set scan(lockup_enable_pin) CLK
set scan(lockup_output_pin) Q
set scan(repeaters)         {BUF* INV* HB*}

# Partition chains
set scan(block_name)        u_chan_%d
set scan(block_chains)      2
set scan(block_input_pin)   scan_in
set scan(block_output_pin)  scan_out
set scan(block_domain)      clk_core

# Port buffers, added with the chains; clock ports are the tree's
set scan(clock_ports)       {clk_core clk_scan}
set scan(port_buffer)       BUFx2_ASAP7_75t_R
set scan(port_buffer_pattern) BUF*
# A hold buffer that repair puts on a port net counts as its buffer too
set scan(hold_buffer_pattern) HB*

# ==============================================================
# Checks
# ==============================================================
# Endpoints that set_max_delay alone bounds: first stages of the reset
# synchronizers and the partitions' channel reset pins behind
# asynchronous inputs. The scan outputs join them until the chains are
# stitched, as the partitions tie theirs low.
set checks(bounded_ends)    {{*_sync.stage\[0\]*} */rst_ch_n {scan_out\[*}}

# The link outputs' hold counts from the mean clk_core arrival at the
# block's registers, which flat is the partitions' (50,000 of 63,000
# leaves) and through the timing view the top's alone. The top's leaves
# stood 24.3 ps before that flat mean at FF, and the outputs missed hold
# by 12.9 ps in func and 13.9 ps in shift flat (r22); flat stood 45 to
# 56 ps worse than the view there at FF (r31). Hold repair holds the
# inputs 30 ps and the outputs 55 ps (func) or 50 ps (shift) longer than
# the budget asks: mode, clock, reference (the register nearest the
# mean), ports, and the extra hold of inputs and of outputs (ps).
set checks(hold_extra)      {
  func  {clk_core mean {m2s_* s2m_*} 30 55}
  shift {clk_scan mean {m2s_* s2m_*} 30 50}
}

# The same offset works the other way for setup: in r23 the top's leaves
# stood 13.7 ps after the flat mean at SS, and one link output missed
# setup flat by 14.5 ps (s2m_drs_data[243]), while the flow's repair
# against the top's own mean left it met. The routed trunk moved the
# partitions' leaves by 15 ps between r22 and r23, so either sign can come.
# Repair meets the link ports' setup with 25 ps to spare: mode, clock,
# reference, ports, the constraints' budget and the room (ps).
set checks(setup_extra)     {
  func  {clk_core mean {m2s_* s2m_*} 400 25}
}

# ==============================================================
# Placement
# ==============================================================
set place(routing_layers)   M2-M7
set place(clock_layers)     M4-M7
set place(clock_wire_layer) M5
# The top's cells fill about a quarter of the room between the macros,
# so a low target spreads them off the SRAM pin channels and the link
# port strip, where global routing crowds
set place(density)          0.40
set place(corners)          {slow}
set place(dont_use)         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
                             DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
set place(seed)             1

# Slew at the partitions' clock pins until the tree is built (ps)
set place(block_clock_pins) {u_chan_*/clk_core}
set place(block_clock_slew) 30

# ==============================================================
# Clock tree
# ==============================================================
# Repair sees both modes at the slow and the fast corner
set clock(modes)            {func shift}
set clock(corners)          {slow fast}

# Root mux, management divider, its inverter, any buffer that placement
# repair put after it, and the management mux in LVT at these drives
set clock(path_cells)       {DFFHQN DFFHQNx2_ASAP7_75t_L
                             INV    INVx3_ASAP7_75t_L
                             BUF    BUFx4_ASAP7_75t_L
                             OA222  OA222x2_ASAP7_75t_L}
set clock(source)           clk_core
set clock(test_source)      clk_scan
set clock(divider)          *u_mgmt_divider.divider_state*
set clock(divided)          clk_mgmt
set clock(forwarded)        mgmt_clk
set clock(offset_registers) {*divider_state*}

# Clock gates built of a latch and an AND gate
set clock(gate_latches)     *enable_latched*
set clock(gate_latch_output) Q
set clock(gate_latch_clock) CLK

# LVT tree cells; skew limit per domain (ps)
set clock(buffers)          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock(max_skew)         50
set clock(options)          {-apply_ndr half}

# The SRAM clock pins wait outside the build and then each takes a copy
# of the register tree's nearest leaf buffer, placed this far west of the
# pin (um), so the tree builder puts them on no tree of their own ahead
# of the registers.
set clock(sram_masters)     {fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}
set clock(sram_clock_pins)  {clk wclk rclk}
set clock(sram_leaf_buffer) BUFx12f_ASAP7_75t_L
set clock(sram_leaf_reach)  3.0

# Partition trunk: a binary tree of LVT inverters from the root mux along
# the west edge of the partition column, balanced by its shape, one level
# a halving of the column, two partition pins at each last cell, with
# repeaters between the levels.
set clock(block_master)     mrt_chan
set clock(block_clock_pin)  clk_core
set clock(block_clock_pins) {u_chan_*/clk_core}
set clock(block_clocks)     {clk_ch*}
set clock(trunk_buffers)    {INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L}
set clock(trunk_entry_buffer) BUFx16f_ASAP7_75t_L
set clock(root_buffer)      BUFx16f_ASAP7_75t_L
set clock(port_buffer)      BUFx4_ASAP7_75t_L
# Drives each select net of the root mux from beside its driver, kept
# from repair (those nets are held by case analysis)
set clock(select_buffer)    BUFx4_ASAP7_75t_R
set clock(trunk_leaf_pins)  2
set clock(trunk_offset)     4.0
# Inverters keep each driven branch of the trunk under 60 um: about
# 0.3 ps/um at SS against 0.4 for buffers, whose first stage is small.
# Wires of twice the width were priced so at the tree and tapered by the
# router, which put the partition pins 60 ps later than the tree's
# estimate (r12).
set clock(trunk_span)       60.0
set clock(trunk_repeater)   INVx11_ASAP7_75t_L

# Every clk_core leaf, the partitions' included, lands at one time at
# the slow corner: delay cells go ahead of the register tree or of the
# trunk, whichever is early, and ahead of the clk_mgmt tree. A step is
# one delay cell (ps).
# Routed, the partitions' leaves came 24.6 ps later than estimated at
# the tree and the top's mean leaf 9.5 ps earlier (r19); the top's
# leaves are aimed at part of that difference, since a later top also
# moves its latest leaves, which set the insertion delay.
# Routed in r22, the partitions' leaves came 31.5 ps later than estimated
# at the tree and the top's mean leaf 15.5 ps earlier: the top stood
# 22 ps before the partitions at SS and 30 ps at FF. The allowance now
# takes the partitions' whole routed shift and about half of the top's,
# which adds an eighth delay cell; the latest top leaf stays under 600 ps.
# With the port strip and the clk_core port buffer (r32) the partitions'
# leaves came 35.6 ps later than estimated and the top's 23.3 ps earlier,
# so that the top stood 21.9 ps before the partitions at SS: the allowance
# takes the whole of both.
# The allowance is the difference between the tree's estimate and the
# routed layout, measured on the layout of the present flow (port strip,
# hold repair of missed ends only; r35a, which repeats r34 at the tree):
# the partitions' leaves stood at 506.1 ps at the tree and 540.6 ps
# routed (+34.5 ps), the top's mean leaf at 562.8 and 561.2 ps (-1.6 ps),
# so that the top is level with the partitions once routed where it is
# aimed 36.1 ps after their estimate. r34's flat check read the
# partitions at 543.3 ps (+37.2 ps, 38.8 ps in all). One delay cell is
# about 24 ps at the tree, so the top lands within 12 ps of the aim:
# 38 ps puts it at 538.7 ps with eight cells. 45 ps gave nine cells
# (562.8 ps) and a latest routed leaf of 600.5 ps (r35a), and 60 ps
# gives nine by the same estimates (r34, 602.2 ps flat).
set clock(trunk_allowance)  38.0
set clock(delay_cell)       BUFx4_ASAP7_75t_L
set clock(delay_driver)     BUFx16f_ASAP7_75t_L
set clock(delay_limit)      16
set clock(delay_step)       20
set clock(leaf_sample)      8

# Repair after the tree (ps), as in the partition. The SRAM inputs want
# about 50 ps of hold, which hold repair pads.
set clock(setup_margin)     20
set clock(hold_margin)      10
set clock(hold_buffers)     40
set clock(allowed)          {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R *_ASAP7_75t_SL}
set clock(barred)           {SDF* ICG* DFF* DHL* DLL* *x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}

# ==============================================================
# Routing
# ==============================================================
# Signals on M2 to M7 with pin access on M1, clocks on M4 to M7, supply
# straps and pins on M7
set route(signal_layers)    M2-M7
set route(clock_layers)     M4-M7
set route(top_layer)        M7
# Tracks held back by layer: the lower layers carry the pin access of
# the SRAM columns and the link port, the upper ones the long buses
set route(adjustment)       {M2 0.30 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.10}
set route(setup_margin)     10
# Repair on the routed wires keeps 20 ps of hold: with each corner's
# partition view in the fast scenes, paths into the partitions that the
# flow's extraction held at its 10 ps read 3.5 ps short at FF in the sign-off
# command's timing through the view (u_chan_5/dsp_tag[5], r36b), whose
# extraction of the fast corner is its own
set route(hold_margin)      20
set route(seed)             1

# On global routes the tree is priced on the layers it will take, and its
# leaves spread about 70 ps wider than on the placement or, later, on
# extracted wires. Hold padded for that spread filled the SRAM pin
# channels and overflowed, so hold is repaired on the tree's estimate and
# on the extracted wires alone, and setup here.
set route(repair_options)   {-setup}

# Slew and load are repaired on the placement and after the tree. On
# global routes the repair would also buffer every net into or over a
# partition for sharper edges against crosstalk, which no limit asks
# for: 68,888 buffers, after which the spine and the link port strip
# overflowed. It is left out here.
set route(design_repair)    0

# The partition trunk runs on the two top layers, whose wires are the
# least resistive
set route(net_layers)       {clock_trunk_* M6-M7}

# ASAP7 gives no antenna rules and has no diode; bridges would serve
set route(antenna_repair)   {-jumper_only -ratio_margin 30}

# ==============================================================
# Fill
# ==============================================================
set fill(cells)             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
