# ----------------------------------------------------------------------------
# final_report.tcl
# Layout checks, database, netlist, parasitics and reports
# ----------------------------------------------------------------------------
# Sourced by the final and patch stages with the layout loaded, and block,
# rules and result set.

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

set faults [dict create]

# Supplies: every supply pin on its net, and each net one connected grid.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
dict set faults unconnected_supply_pins $open_supplies
foreach net {VDD VSS} { check_power_grid -net $net }

# Signal nets with two or more pins and no wire.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
dict set faults unrouted_nets $unrouted

dict set faults router_markers [hook_drc_count ${result}_drc.rpt]
dict set faults antenna_nets [check_antennas -report_file ${result}_antenna.rpt]

# ----------------------------------------------------------------------------
# Database, netlist and constraints
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the design, so these are
# written first.
write_db $result.odb
write_def $result.def
write_verilog -remove_cells [concat $final(fillers) $taps(master)] $result.v
write_sdc -map_hpins $result.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file holds the
# same values.
extract_parasitics -ext_model_file $rules
foreach corner $final(corners) { write_spef ${result}_$corner.spef }
read_spef ${result}_[lindex $final(corners) 0].spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary [open $result.rpt w]
report_slack $summary
dict for {name count} $faults {
    set line [format "%-24s %d" $name $count]
    puts $line
    puts $summary $line
}

set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "cells           %d" $cells]
puts $summary [format "cell_area_um2   %.1f" $area]
close $summary

report_checks -path_delay max -corner func_SS -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > ${result}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > ${result}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${result}_electrical.rpt
hook_failing_paths ${result}_failing.tsv
