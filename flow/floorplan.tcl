# ----------------------------------------------------------------------------
# floorplan.tcl
# Floorplan stage: outline, macros, pins, taps, grid, scan flops
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
if {[llength $floorplan(core_size)] == 2} {
    lassign $floorplan(core_size) core_width core_height
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
} else {
    # Die height h solves (aspect h - 2 m) (h - 2 m) = core area, rounded to
    # the nearest height step.
    set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
    set b [expr {-2.0 * $margin * ($aspect + 1)}]
    set c [expr {4.0 * $margin * $margin - $core_target}]
    set height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
    set step $floorplan(height_step)
    set die_height [expr {round($height / $step) * $step}]
    set die_width [expr {$die_height * $aspect}]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

# ----------------------------------------------------------------------------
# Macros, pins, taps and grid
# ----------------------------------------------------------------------------

source $flow_dir/macro_placement.tcl
source $flow_dir/../pins/place_pins.tcl
source $flow_dir/taps.tcl
source $flow_dir/power_grid.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

set summary [open $::env(FLOW_RESULT).rpt w]
puts $summary [format "die_um          %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um         %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $summary [format "cell_area_um2   %.1f" $cell_area]
puts $summary [format "macro_area_um2  %.1f" $macro_area]
puts $summary [format "utilization     %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "channel_um      %.3f" $channel_width]
close $summary

write_db $::env(FLOW_RESULT).odb
write_def $::env(FLOW_RESULT).def
write_verilog $::env(FLOW_RESULT).v
