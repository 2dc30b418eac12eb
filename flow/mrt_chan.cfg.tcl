# ==============================================================
# mrt_chan.cfg.tcl  partition layout settings by stage
# ==============================================================

# ==============================================================
# Floorplan
# ==============================================================
# Square core at 58% of the routed cell area, sides in steps of four
# rows and 20 sites. The routed cells are the scan-ready cells (scan flops
# counted at the size of their scan twins) grown by the clock tree, the
# hold buffers and the taps, 12.4% in run r10.
set floorplan(utilization)  0.58
set floorplan(layout_growth) 1.124
set floorplan(side_step)    1.08
set floorplan(core_margin)  1.08
set floorplan(site)         asap7sc7p5t

# The outline is held at its size at RTL freeze (88.56 um die), which the
# limits' die area keeps. The replay change's 42 registers took the
# estimate one step over it (89.64 um die), while the routed cells fill
# 58% of the held core.
set floorplan(core_side)    86.40
set floorplan(corners)      {slow}

# ==============================================================
# Pins
# ==============================================================
# West edge about 880 pins, about 450 on M4 and 430 on M6 between the M6
# straps, never closer than every second track. East edge alike.
set pins(layers)            {M4 M6}
set pins(upper_share)       0.49
set pins(track_step)        2
set pins(edge_margin)       1.5

# Pins reach 1 um into the partition and its own wires keep out of the
# outer 0.8 um on every layer, so the top's router finds only pin metal
# there and its abstract shows the band open
set pins(length)            1.0
set pins(setback)           0.8
set pins(setback_layers)    {M1 M2 M3 M4 M5 M6}

# ==============================================================
# Power grid
# ==============================================================
# M1 and M2 rails, M5 and M6 straps; the M6 straps are the block's pins
set pdn(rail_width)         0.018
# Straps: layer, width, spacing, pitch, offset from the core origin (um)
set pdn(straps)             {{M5 0.120 0.072 5.4 0.300}
                             {M6 0.288 0.096 5.4 0.513}}
set pdn(grid_options)       {-pins M6}
set pdn(strap_options)      {}
set pdn(connects)           {{-layers {M1 M2}}
                             {-layers {M2 M5}}
                             {-layers {M5 M6}}}
set pdn(macro_grids)        {}

# ==============================================================
# Taps
# ==============================================================
# The kit allows 30 um from any cell to a tap; taps every 25 um leave
# no cell farther than 12.5 um.
set taps(cell)              TAPCELL_ASAP7_75t_L
set taps(distance)          25
set taps(halo)              2

# ==============================================================
# Scan flop swap
# ==============================================================
# The divider and the reset synchronizers stay outside the chains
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
# Two chains, each through its share of the clk_core flops and then of
# the clk_ch flops. In shift both domains run on the test clock, but the
# clk_ch flops take it through the clock mux and their own tree, so the
# two sets of leaves differ by the difference of the insertion delays,
# of either sign. A DLLx1 lockup latch on the launching clock at the
# change of domain removes that hold race whatever the trees come to.
set scan(inputs)            {scan_in[0] scan_in[1]}
set scan(outputs)           {scan_out[0] scan_out[1]}
set scan(domains)           {clk_core clk_ch}
set scan(input_pin)         SI
set scan(output_pin)        QN
set scan(strip_width)       3.0
set scan(never_last)        {*_sync.stage*}
set scan(lockup_cell)       DLLx1_ASAP7_75t_L
set scan(lockup_clock)      clk_core
set scan(lockup_data_pin)   D
set scan(lockup_enable_pin) CLK
set scan(lockup_output_pin) Q
set scan(repeaters)         {BUF* INV* HB*}

# Port buffers, added with the chains; clock ports are the tree's
set scan(clock_ports)       {clk_core mc_clk}
set scan(port_buffer)       BUFx2_ASAP7_75t_R
set scan(port_buffer_pattern) BUF*
# A hold buffer that repair puts on a port net counts as its buffer too
set scan(hold_buffer_pattern) HB*

# ==============================================================
# Checks
# ==============================================================
# Endpoints that set_max_delay alone bounds: first stages of the reset
# synchronizers behind asynchronous inputs
set checks(bounded_ends)    {{*_sync.stage\[0\]*}}

# The controller inputs (response and refusal) reach their registers
# through no more than the top's port buffer. Their input delay counts
# from the mc_clk pin, so the top's share of the clock path that launch
# and capture have in common, from the clk_scan port to the partition's
# clock pin, gets no common-path credit: at FF in shift that share has
# 50.1 ps between early and late, of which the data's two port buffers
# give back 25.2 ps (integration notes, section 8.3, run r35). Each group
# is held 25 ps beyond the budget for that, plus 10 ps for the difference
# between the flow's and the sign-off command's extraction (1.8 ps at
# mc7_req_refuse in r35) and the 4 to 6 ps by which hold inside a block
# reads worse flat than alone: mode, clock, reference pin, ports and the
# extra hold of inputs and of outputs (ps).
set checks(hold_extra)      {
  func  {clk_ch   mc_clk {mc_rsp_* mc_req_refuse} 35 0}
  shift {clk_scan mc_clk {mc_rsp_* mc_req_refuse} 35 0}
}

# ==============================================================
# Placement
# ==============================================================
set place(routing_layers)   M2-M6
set place(clock_layers)     M4-M6
set place(clock_wire_layer) M5
set place(density)          0.68
set place(corners)          {slow}
set place(dont_use)         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
                             DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
set place(seed)             1

# ==============================================================
# Clock tree
# ==============================================================
# Repair sees both modes at the slow and the fast corner
set clock(modes)            {func shift}
set clock(corners)          {slow fast}

# Divider register, inverter and clock mux in LVT at these drives
set clock(path_cells)       {DFFHQN DFFHQNx2_ASAP7_75t_L
                             INV    INVx3_ASAP7_75t_L
                             OA222  OA222x2_ASAP7_75t_L}
set clock(divider)          *divider_state*
set clock(divided)          clk_ch
set clock(source)           clk_core
set clock(forwarded)        mc_clk
set clock(offset_registers) {*divider_state*}

# Clock gates built of a latch and an AND gate
set clock(gate_latches)     DLL*
set clock(gate_latch_output) Q
set clock(gate_latch_clock) CLK

# LVT tree cells; skew limit per domain (ps)
set clock(buffers)          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock(max_skew)         40
set clock(options)          {-apply_ndr half}

# The clk_ch leaves follow the divider, so they come well after the
# clk_core leaves of a tree built for least latency. Buffers between the
# pin and the clk_core tree bring its leaves to this much before the
# clk_ch leaves at the slow corner (ps), as the clock budget plans.
set clock(delay_cell)       BUFx4_ASAP7_75t_L
set clock(ch_after_core)    50
set clock(delay_limit)      10

# In shift the test clock reaches the clk_ch registers through the mux
# alone. Buffers on that leg, beside the mux, take the place of the
# divider's clock to output, so that the clk_ch leaves and mc_clk stand
# at one latency in both modes (ps at the slow corner).
set clock(test_source)      clk_scan
set clock(test_delay_cell)  BUFx2_ASAP7_75t_L
set clock(test_delay_limit) 6

# Repair after the tree (ps). The port inputs that a register takes
# directly and the scan paths need hold padding, so the hold buffers (HB)
# and the SLVT logic cells are free from here on, and hold repair may add
# buffers up to this share of the cells. Hold is repaired to 6 ps beyond
# the limit, the most that timing across the hierarchy was seen to lose
# against the partition alone.
set clock(setup_margin)     20
set clock(hold_margin)      6
set clock(hold_buffers)     40
set clock(allowed)          {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R *_ASAP7_75t_SL}
set clock(barred)           {SDF* ICG* DFF* DHL* DLL* *x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}

# ==============================================================
# Routing
# ==============================================================
# Signals on M2 to M6 with pin access on M1, clocks on M4 to M6. The
# partition's pins and supply straps stop at M6.
set route(signal_layers)    M2-M6
set route(clock_layers)     M4-M6
set route(top_layer)        M6
set route(adjustment)       0.25
set route(setup_margin)     10
set route(hold_margin)      6
set route(seed)             1

# ASAP7 gives no antenna rules and has no diode; bridges would serve
set route(antenna_repair)   {-jumper_only -ratio_margin 30}

# ==============================================================
# Fill
# ==============================================================
# Plain fillers in every gap of every row, of the threshold of the cells
# beside the gap; the taps stay. No decap cells, whose metal could come
# too near the routed wires.
set fill(cells)             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

