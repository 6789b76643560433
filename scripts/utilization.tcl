# ----------------------------------------------------------------------------
# utilization.tcl
# Core utilization of the netlist and of the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

set check utilization
need_env $check {CHECK_SYNTH_NETLIST CHECK_START_PCT CHECK_START_TOLERANCE_PCT}
need_file $check $::env(CHECK_SYNTH_NETLIST)
if {[catch {
    read_views $check
    read_layout $check
} message]} {
    cannot_run $check $message
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure core_area_um2 [format %.1f $core_area]

# ----------------------------------------------------------------------------
# Final layout: cells, taps and macros
# ----------------------------------------------------------------------------

# Fill and decap cells (class CORE SPACER) only take up what is left.
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getType] {
        CORE_SPACER  { continue }
        CORE_WELLTAP { set kind taps }
        BLOCK        { set kind macros }
        default      { set kind cells }
    }
    dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
    if {[regexp {^spare_(m\d+|c\d+|revision)_} [$inst getName]]} {
        set spare_area [expr {$spare_area + [master_area $master]}]
        incr spares
    }
}
figure spare_cells $spares
figure spare_area_um2 [format %.1f $spare_area]
dict for {kind value} $area {
    figure layout_${kind}_area_um2 [format %.1f $value]
}
set layout_pct [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
figure utilization_pct [format %.2f $layout_pct]

# ----------------------------------------------------------------------------
# Synthesized netlist: cells and macros
# ----------------------------------------------------------------------------

# The netlist is read as text, one instance a statement, because the layout
# already holds the design of this session.
set netlist [open $::env(CHECK_SYNTH_NETLIST)]
set netlist_area 0.0
set instances 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell_name]} continue
    set master [$db findMaster $cell_name]
    if {$master eq "NULL"} continue
    set netlist_area [expr {$netlist_area + [master_area $master]}]
    incr instances
}
close $netlist
if {$instances == 0} {
    cannot_run $check "no library cell found in $::env(CHECK_SYNTH_NETLIST)"
}
# The spare cells of the layout count into the start, since the outline
# must hold them beside the netlist.
set start_pct [expr {100.0 * ($netlist_area + $spare_area) / $core_area}]
figure start_utilization_pct [format %.2f $start_pct]

puts [format "NOTE layout: %.1f um2 cells, %.1f um2 taps, %.1f um2 macros over a %.1f um2 core" \
    [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_area]
puts [format "NOTE netlist: %d instances of %.1f um2, and %d spare cells of %.1f um2 in the layout" \
    $instances $netlist_area $spares $spare_area]

set target $::env(CHECK_START_PCT)
set tolerance $::env(CHECK_START_TOLERANCE_PCT)
verdict $check [expr {abs($start_pct - $target) <= $tolerance}] \
    [format "the synthesized netlist and the spares fill %.2f%% of the core (start %s%% within %s points), the layout %.2f%%" \
        $start_pct $target $tolerance $layout_pct]
