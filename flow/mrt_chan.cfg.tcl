# ==============================================================
# mrt_chan.cfg.tcl  partition layout settings by stage
# ==============================================================

# ==============================================================
# Floorplan
# ==============================================================
# Square core at 58% of the scan-ready cell area (scan flops counted at
# the size of their scan twins), sides in steps of four rows and 20 sites.
set floorplan(utilization)  0.58
set floorplan(side_step)    1.08
set floorplan(core_margin)  1.08
set floorplan(site)         asap7sc7p5t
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
# Checks
# ==============================================================
# Endpoints that set_max_delay alone bounds: first stages of the reset
# synchronizers behind asynchronous inputs
set checks(bounded_ends)    {{*_sync.stage\[0\]*}}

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
