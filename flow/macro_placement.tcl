# ----------------------------------------------------------------------------
# macro_placement.tcl
# Lane columns and the central column of SRAM macros
# ----------------------------------------------------------------------------

# Each column is a face-to-face pair around a vertical pin channel: the west
# macro is mirrored (MY) so that its west-edge pins face east, the east macro
# stays R0. Columns stand back to back with a gap of macros(back_gap) sites,
# the outer ones flush with the core.

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro placement: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# Snapshot macro m holds group m % 8 of snapshot m / 8. The patterns allow
# either hierarchy separator and generate blocks inside the SRAM wrapper.
for {set m 0} {$m < 16} {incr m} {
    set snapshot_macro($m) [find_macro $macros(snapshot) \
        "^u_snapshot_buffer\[./\]g_snapshot\\\\?\\\[$m\\\\?\\\]\[./\]u_sram\[./\](.*\[./\])?u_macro$"]
}
set tone_macro [find_macro $macros(correlation) {^u_correlation_store[./]u_tone_sram[./](.*[./])?u_macro$}]
set symbol_macro [find_macro $macros(correlation) {^u_correlation_store[./]u_symbol_sram[./](.*[./])?u_macro$}]
set phasor_macro [find_macro $macros(phasor) {^u_phase_generator[./]u_table_sram[./](.*[./])?u_macro$}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Column c holds groups c and c + 4, snapshot 0 in the upper row. Lane l reads
# the columns c with c % lanes == l, so with two lanes the columns go west to
# east as 0, 2, 1, 3: each lane's read multiplexer and word registers then lie
# between its own two columns. The central column holds the tone-lag (west)
# and symbol-lag (east) correlation macros.
set lanes $::env(FLOW_NUM_LANES)
for {set c 0} {$c < 4} {incr c} {
    set column($c) [list \
        $snapshot_macro($c) $snapshot_macro([expr {$c + 4}]) \
        $snapshot_macro([expr {$c + 8}]) $snapshot_macro([expr {$c + 12}])]
}
set column_order [lsort -command [list apply {{lanes a b} {
    expr {($a % $lanes - $b % $lanes) * 4 + $a - $b}
}} $lanes] {0 1 2 3}]
set order [list $column([lindex $column_order 0]) $column([lindex $column_order 1]) central \
    $column([lindex $column_order 2]) $column([lindex $column_order 3])]
puts "Macros: columns west to east $column_order"

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
proc on_sites {width site} { expr {ceil($width / $site - 1e-9) * $site} }

# Widths are counted in whole sites, so every macro edge that faces a channel
# lies on a site boundary.
lassign [macro_size $snapshot_macro(0)] snapshot_width snapshot_height
lassign [macro_size $tone_macro] correlation_width correlation_height
lassign [macro_size $phasor_macro] phasor_width phasor_height
set snapshot_sites [on_sites $snapshot_width $site_width]
set correlation_sites [on_sites $correlation_width $site_width]

set back_gap [expr {$macros(back_gap) * $site_width}]
set macro_width [expr {8 * $snapshot_sites + 2 * $correlation_sites + 4 * $back_gap}]
set channel_width [expr {floor(($core_x1 - $core_x0 - $macro_width) / 5.0 / $site_width) * $site_width}]
if {$channel_width < $macros(min_channel)} {
    error [format "macro placement: channels of %.3f um, under %.3f um" $channel_width $macros(min_channel)]
}
puts [format "Macros: five channels of %.3f um" $channel_width]

# Rows of macros sit on the 2.16 um grid from the die origin, the upper row at
# the top of the core.
set upper_y [snap_down [expr {$core_y1 - $snapshot_height}] 0 $floorplan(grid)]
set lower_y [snap_down [expr {$upper_y - $snapshot_height}] 0 $floorplan(grid)]

set x $core_x0
foreach entry $order {
    if {$entry eq "central"} {
        set width $correlation_sites
        set pairs [list [list $upper_y $tone_macro $symbol_macro]]
    } else {
        lassign $entry upper_west upper_east lower_west lower_east
        set width $snapshot_sites
        set pairs [list [list $upper_y $upper_west $upper_east] [list $lower_y $lower_west $lower_east]]
    }
    set east_x [expr {$x + $width + $channel_width}]
    foreach pair $pairs {
        lassign $pair y west east
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
        place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    }
    if {$entry eq "central"} {
        # The phasor table faces the channel from the east, at the foot of the
        # column next to the phase generator in the south band.
        place_macro -macro_name [$phasor_macro getName] -location [list $east_x $lower_y] -orientation R0 -exact
    }
    set x [expr {$east_x + $width + $back_gap}]
}

if {$x - $back_gap > $core_x1 + 1e-6} {
    error [format "macro placement: columns end at %.3f um, past the core edge at %.3f um" $x $core_x1]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
