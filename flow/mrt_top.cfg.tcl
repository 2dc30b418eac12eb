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
# through M5.
set pdn(rail_width)         0.018
# Straps: layer, width, spacing, pitch, offset from the core origin (um)
set pdn(straps)             {{M5 0.120 0.072 5.4  0.300}
                             {M6 0.288 0.096 5.4  0.513}
                             {M7 0.544 0.544 10.8 2.000}}
set pdn(grid_options)       {}
set pdn(strap_options)      {}
# The kit's rules want M6 to M7 via cuts 45 nm apart, which the default arrays miss
set pdn(connects)           {{-layers {M1 M2}}
                             {-layers {M2 M5}}
                             {-layers {M5 M6}}
                             {-layers {M6 M7} -cut_pitch {0.34 0.08}}}
set pdn(macro_grids)        {
  partition_grid {-cells mrt_chan -halo {0.0 0.0 0.0 0.0}}
                 {{-layers {M6 M7} -cut_pitch {0.34 0.08}}}
  sram_grid      {-cells {fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}}
                 {{-layers {M4 M5}}}
}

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
# Checks
# ==============================================================
# Endpoints that set_max_delay alone bounds: first stages of the reset
# synchronizers and the partitions' channel reset pins behind
# asynchronous inputs. The scan outputs join them until the chains are
# stitched, as the partitions tie theirs low.
set checks(bounded_ends)    {{*_sync.stage\[0\]*} */rst_ch_n {scan_out\[*}}

# ==============================================================
# Placement
# ==============================================================
set place(routing_layers)   M2-M7
set place(clock_layers)     M4-M7
set place(clock_wire_layer) M5
set place(density)          0.60
set place(corners)          {slow}
set place(dont_use)         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
                             DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
set place(seed)             1
