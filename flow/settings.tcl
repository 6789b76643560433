# ----------------------------------------------------------------------------
# settings.tcl
# Layout settings of the estimator block by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is a 1.5:1 rectangle, long side south. Its size follows from the
# synthesized cell area and the macros at the target utilization, unless a
# frozen core size is given here. The outline was frozen with the RTL, and
# the wider clock gate groups of release 1.2 would otherwise shrink it.
set floorplan(utilization)   0.62
set floorplan(aspect)        1.5
set floorplan(core_size)     {394.20 261.36}
set floorplan(core_margin)   2.16
set floorplan(site)          asap7sc7p5t

# The die height is a whole number of row pairs, so its width at 1.5 times is
# a whole number of sites. Macro corners snap to 2.16 um from the die origin,
# the least common step of the rows (0.27 um), the M4 tracks (0.048 um) and
# the sites (0.054 um), so every macro pin lands on an M4 track.
set floorplan(height_step)   0.54
set floorplan(grid)          2.16

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros(snapshot)         fakeram7_256x256
set macros(correlation)      fakeram_256x128
set macros(phasor)           fakeram7_256x32
set macros(min_channel)      14.0
set macros(row_halo)         2.16

# Macro widths round up to whole sites, which leaves 14 nm between the
# obstructions of two macros that stand back to back. Wide M4 wants 72 nm
# there, so two more sites go between them (122 nm).
set macros(back_gap)         2

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set routing(signal_layers)   M2-M7
set routing(clock_layers)    M4-M7
set routing(supply_layers)   {M8 M9}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins(south_layer)        M5
set pins(west_layer)         M4
set pins(edge_margin)        6.0
set pins(group_gap)          4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Strap widths and pitches by layer, each pitch from one strap to the next of
# the same net. M8 and M9 run at a pitch that puts two straps of each net
# under every bump.
set supply(rail_width)         0.018
set supply(M5)                 {width 0.120 pitch 5.40  offset 0.300}
set supply(M6)                 {width 0.288 pitch 5.40  offset 0.513}
set supply(M7)                 {width 0.544 pitch 10.80 offset 1.000}
set supply(M8)                 {width 1.600 pitch 8.00  offset 1.000}
set supply(M9)                 {width 1.600 pitch 8.00  offset 1.000}

# Wide via arrays above M5 break the cut spacing of the kit's deck, so these
# pairs get an explicit cut pitch.
set supply(cut_pitch_M6_M7)    0.080
set supply(cut_pitch_M7_M8)    0.080
set supply(cut_pitch_M8_M9)    0.114

# Flip-chip bumps over the block, VDD and VSS alternating in both directions.
set bumps(pitch)             50.0
set bumps(pad)               16.0
set bumps(points_per_strap)  3

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps(master)             TAPCELL_ASAP7_75t_R
set taps(distance)           25.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(chains)             16
set scan(register_chain)     15
set scan(enable_port)        scan_en

# Plain flops and their scan twins, by drive strength. The threshold flavour
# of each flop is kept.
set scan(flop_map)           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Synchronizer and reset synchronizer instances are named *_sync. Their flops
# stay plain and out of every chain, so that no chain passes through a stage
# that the crossing check follows. reg_ack stays plain too, because its
# asynchronous clear by rst_reg_n has no scan twin in the kit.
set scan(exclude)            {{_sync\.} {u_register_file\.reg_ack}}

# The enable tree fans out to at most this many scan flops per buffer.
set scan(enable_fanout)      24
set scan(enable_buffer)      BUFx4_ASAP7_75t_R

# Chains are stitched in columns of this width. A clock gate group of up to
# scan(group_limit) flops stays together in one chain.
set scan(column)             10.8
set scan(group_limit)        32

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The plan of the specification's section on spare cells. Logic modules are
# shared out over tiles of spare(pitch) in proportion to the standard-cell
# area that the first placement puts in each tile, so they stand denser where
# the logic is and none under a macro. Each module has its own tie cell for
# every input, and a free tie cell of the other value. Delay-cell modules
# stand in the channel beside the pin edge of each SRAM.
set spare(pitch)             30.0
set spare(modules)           120
set spare(flavour)           R
set spare(module)            {INVx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
                              XOR2x1 1 AO22x1 1 BUFx2 1 BUFx4f 1 HB1xp67 1 SDFHx1 1}
set spare(channel_module)    {HB1xp67 2 HB2xp67 1 HB4xp67 1 BUFx2 1 BUFx4f 1}
set spare(channel_gap)       4.0
set spare(tie_low)           TIELOx1
set spare(tie_high)          TIEHIx1
set spare(clock_port)        clk_core

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)           0.60
set place(setup_margin)      0

# Each stage's session runs at this effort. At normal effort the repair after
# the tree stopped at -72 ps on the 666.7 ps trial, a miss of over 8% of the
# period, which it does not close at higher prices.
set flow(effort)             high

# Repair keeps to the cells that synthesis may use, and leaves plain flops and
# clock gates to their own stages. Scan flops are sized and given their
# threshold flavour by repair, since on the 666.7 ps trial the launching
# SDFHx1 alone took 98 ps of the worst CORDIC stage, and an SLVT SDFHx4
# there gained 50 ps (record lanes2_v1_4, section 2).
set place(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The skew limit is 60 ps over every clk_core sink. A tree built to 50 ps
# reached 57.5 ps at SS on the final layout, 10.5 ps over the tree's own
# figure, and one built to 45 ps came out no tighter, so the bound is 40 ps.
set cts(max_skew)            40
# The tree is built to 45 ps of slew: on the base of 3dcfdb2, built to 55 ps,
# the snapshot buffer's long branch over the macro rows reached 67 ps on its
# routed wires and arrived 45 ps later than estimated, which set the skew.
set cts(max_slew)            45
set cts(cluster_size)        24
set cts(cluster_diameter)    60
set cts(buffers)             {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer)         BUFx16f_ASAP7_75t_L
# The buffers from the root to the first branch of the clk_core tree carry
# every sink's clock. The tree builder sizes them for slew alone, and on the
# layout of 0c3ab47 left a BUFx4 on the 120 um trunk; with BUFx12f each
# arrival came 45 ps earlier at the tree stage and the spread stayed the
# same, and BUFx16f gave 3 ps less (record lanes2_bistfix).
set cts(trunk_buffer)        BUFx12f_ASAP7_75t_L

# Clock gates. Gates of up to cts(group_limit) sinks within cts(group_span)
# drive them straight; others drive a tree. Every gate is cts(gate).
set cts(group_limit)         32
set cts(group_span)          50
set cts(gate)                ICGx4_ASAP7_75t_R

# Group gates are sized for the edge at their sinks: 70 ps at SS, about 50 ps
# at TT, which leaves 10 ps of the sign-off limit of 60 ps for routing.
set cts(group_slew)          70
set cts(group_gate_sizes)    {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}

# Spare flops get a tree of their own after the others, delayed at its root
# by as many of these buffers as bring them to the mean arrival of the other
# sinks.
set cts(spare_buffer)        BUFx4_ASAP7_75t_L
set cts(spare_stage_limit)   16

# In shift mode the clk_reg tree is brought to the mean insertion delay of
# clk_core by buffers at its port.
set cts(balance_buffer)      BUFx4_ASAP7_75t_L
set cts(balance_limit)       40

# Repair after the tree. The delay cells are barred from synthesis and
# placement but serve hold. Every hold margin follows the specification's
# derivation of the hold margins at FF. This one is that of the global
# routes, since the route stage repairs again what the estimates miss.
set cts(setup_margin)        10
set cts(hold_margin)         8
set cts(hold_cells)          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signal and clock wires keep to M2 to M7 (routing(signal_layers)).
set route(bottom_layer)      M2
set route(top_layer)         M7
set route(setup_margin)      5
set route(rules)             rcx_patterns.rules

# Hold margins on global routes and on extracted wires.
set route(hold_margin)         8
set route(routed_hold_margin)  7

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO repairs what the routed layout still misses, on extracted wires.
# SRAM inputs, the ends between clock trees that share no path, and the
# input ports' ends keep a margin of their own, in up to three rounds of
# routing.
set eco(setup_margin)        0
set eco(hold_margin)         7
set eco(sram_hold_margin)    13
set eco(tree_hold_margin)    13
set eco(port_hold_margin)    13
set eco(sram_hold_cell)      HB1xp67_ASAP7_75t_R
set eco(rounds)              3

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# A metal-only patch routes its own nets on M2 to M5 among the held wires of
# every other net, so M6 and up stay as in the base.
set patch(spare_flop)        SDFHx1
set patch(isolation_buffer)  BUFx2
set patch(isolation_distance) 10.0

# Hold misses after the patch take spare delay cells, the smallest first,
# at the margins of the ECO stage.
set patch(hold_cells)        {HB1xp67 HB2xp67 HB4xp67}
# A delay cell further from the pin than this adds more wire than the
# estimates see: in run hold_guard_plant a cell 18.5 um from an SRAM input
# added 51 ps of hold, one 48.6 um away 242 ps and a setup miss of 109 ps.
set patch(hold_distance)     20.0
set patch(bottom_layer)      M2
set patch(top_layer)         M5

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Fillers carry only the rails, so they go in after routing without touching
# a signal wire. Each threshold flavour has its own, since the implant of a
# gap follows its neighbours.
set final(fillers)           {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                              FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set final(corners)           {SS TT FF}
