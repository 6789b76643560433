# ----------------------------------------------------------------------------
# power.tcl
# Standard-cell power of one testbench workload
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

need_env power {CHECK_WORKLOAD CHECK_VCD CHECK_VCD_SCOPE CHECK_SDC CHECK_REPORT CHECK_MIN_ANNOTATED_PCT}
set workload $::env(CHECK_WORKLOAD)
set check power_$workload
need_file $check $::env(CHECK_VCD)

if {[catch {
    read_views $check
    read_layout $check
    read_sdc $::env(CHECK_SDC)
    set parasitics [read_parasitics $check]
} message]} {
    cannot_run $check $message
}
set_propagated_clock [all_clocks]
figure ${check}_core_period_ps [get_property [get_clocks clk_core] period]

# ----------------------------------------------------------------------------
# Activity of the workload window
# ----------------------------------------------------------------------------

set annotated [read_activity $check $::env(CHECK_VCD) $::env(CHECK_VCD_SCOPE) $::env(CHECK_MIN_ANNOTATED_PCT)]
figure power_${workload}_annotated_pct [format %.1f $annotated]

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

report_power -format json -digits 6 > $::env(CHECK_REPORT)
set report_file [open $::env(CHECK_REPORT)]
set report [read $report_file]
close $report_file

proc group_power {report group} {
    set number {[-+0-9.eE]+}
    if {![regexp "\"$group\": \{\[^\}\]*\"total\": ($number)" $report -> watts]} {
        error "no total for the group $group in the power report"
    }
    return $watts
}

if {[catch {
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set watts($group) [group_power $report $group]
    }
} message]} {
    cannot_run $check $message
}

# The clock group holds the tree's buffers and gates, and each register's
# own clock pin counts with the registers.
set standard_cells [expr {$watts(Sequential) + $watts(Combinational) + $watts(Clock)}]
figure power_${workload}_stdcell_mw [format %.4f [expr {1000.0 * $standard_cells}]]
figure power_${workload}_clock_mw [format %.4f [expr {1000.0 * $watts(Clock)}]]
figure power_${workload}_register_mw [format %.4f [expr {1000.0 * $watts(Sequential)}]]
figure power_${workload}_logic_mw [format %.4f [expr {1000.0 * $watts(Combinational)}]]
figure power_${workload}_macro_liberty_mw [format %.4f [expr {1000.0 * $watts(Macro)}]]

# ----------------------------------------------------------------------------
# SRAM accesses
# ----------------------------------------------------------------------------

foreach macro [sram_access_rates $check] {
    puts [format "SRAM %s %s %.5f" {*}$macro]
}

puts "NOTE power_$workload: $::env(CHECK_DEF), parasitics $parasitics"
puts [format "CHECK $check PASS %.3f mW of standard cells over the $workload window, %s" \
    [expr {1000.0 * $standard_cells}] $parasitics]
