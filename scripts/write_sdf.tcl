# ----------------------------------------------------------------------------
# write_sdf.tcl
# Delays of the final layout at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

need_env sdf {CHECK_MODE CHECK_CORNER CHECK_LIBERTY CHECK_SDC CHECK_SDF}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set check sdf_${mode}_$corner

if {[catch {
    read_views $check
    read_layout $check
    read_sdc $::env(CHECK_SDC)
    set parasitics [read_parasitics $check]
} message]} {
    cannot_run $check $message
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# The clocks are propagated, so that the clock tree's own delays are
# computed with the slews that it really sees.
set_propagated_clock [all_clocks]

file delete -force $::env(CHECK_SDF)
write_sdf -divider / -digits 4 $::env(CHECK_SDF)
need_file $check $::env(CHECK_SDF)

set instances [llength [get_cells -hierarchical *]]
figure ${check}_instances $instances
puts "CHECK $check PASS [file size $::env(CHECK_SDF)] bytes for $instances instances in $mode mode at $corner, $parasitics"
