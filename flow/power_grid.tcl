# ----------------------------------------------------------------------------
# power_grid.tcl
# Supply grid from the cell rails to the bump layer
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins [lindex $routing(supply_layers) end]
add_pdn_stripe -grid core -layer M1 -width $supply(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $supply(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap $supply($layer)
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $supply(cut_pitch_M6_M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $supply(cut_pitch_M7_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $supply(cut_pitch_M8_M9)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across each macro, joined to the M5 straps
# that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macros(row_halo)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Bumps stand on a square pitch over the die, VDD where the column and row
# numbers add up to an even number. Each bump feeds the top straps of its own
# net that run under its pad, at a few points along each strap, and these
# points are the sources of the sign-off drop analysis.

set top_layer [[[ord::get_db] getTech] findLayer [lindex $routing(supply_layers) end]]
set bump_columns [expr {int(floor(($die_width - $bumps(pad)) / $bumps(pitch))) + 1}]
set bump_rows [expr {int(floor(($die_height - $bumps(pad)) / $bumps(pitch))) + 1}]
set first_x [expr {($die_width - ($bump_columns - 1) * $bumps(pitch)) / 2.0}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bumps(pitch)) / 2.0}]

set straps(VDD) {}
set straps(VSS) {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $top_layer} continue
            lappend straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

set sources(VDD) {}
set sources(VSS) {}
set half [expr {$bumps(pad) / 2.0 * $dbu}]
for {set bump_column 0} {$bump_column < $bump_columns} {incr bump_column} {
    for {set bump_row 0} {$bump_row < $bump_rows} {incr bump_row} {
        set net_name [expr {($bump_column + $bump_row) % 2 == 0 ? "VDD" : "VSS"}]
        set bump_x [expr {($first_x + $bump_column * $bumps(pitch)) * $dbu}]
        set bump_y [expr {($first_y + $bump_row * $bumps(pitch)) * $dbu}]
        set fed 0
        foreach strap $straps($net_name) {
            lassign $strap x0 y0 x1 y1
            set middle [expr {($x0 + $x1) / 2.0}]
            if {$middle < $bump_x - $half || $middle > $bump_x + $half} continue
            for {set point 0} {$point < $bumps(points_per_strap)} {incr point} {
                set y [expr {$bump_y - $half + (2 * $point + 1) * $half / $bumps(points_per_strap)}]
                if {$y < $y0 || $y > $y1} continue
                lappend sources($net_name) [list [expr {$middle / $dbu}] [expr {$y / $dbu}]]
                incr fed
            }
        }
        if {$fed == 0} {
            error [format "power grid: no %s strap under the bump at %.1f %.1f um" \
                $net_name [expr {$bump_x / $dbu}] [expr {$bump_y / $dbu}]]
        }
    }
}

set rule "# [string repeat - 76]"
set toml [open $::env(FLOW_DIR)/power_sources.toml w]
puts $toml $rule
puts $toml "# power_sources.toml"
puts $toml "# Bump feed points of the supply grid"
puts $toml $rule
puts $toml "# Written by flow/power_grid.tcl from the floorplan: $bump_columns x $bump_rows bumps at a pitch"
puts $toml "# of $bumps(pitch) um. These keys belong in the \[power\] table of the sign-off configuration."
puts $toml ""
foreach net_name {VDD VSS} {
    puts $toml "sources.$net_name = \["
    foreach point $sources($net_name) {
        puts $toml [format "    \[\"%s\", %.3f, %.3f\]," [$top_layer getName] {*}$point]
    }
    puts $toml "\]"
}
close $toml
puts [format "Bumps: %d x %d, %d VDD and %d VSS feed points" $bump_columns $bump_rows \
    [llength $sources(VDD)] [llength $sources(VSS)]]
