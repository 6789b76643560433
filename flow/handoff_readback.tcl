# ----------------------------------------------------------------------------
# handoff_readback.tcl
# Hand-off constraints timed against the project's own
# ----------------------------------------------------------------------------

# FLOW_MODES names two modes, the written constraints first and the project's
# after them. Both time the hand-off netlist and parasitics, and every slack
# and constraint gap must come out the same.

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

if {[llength $flow_modes] != 4} { error "readback: FLOW_MODES needs the written and the source constraints" }
lassign $flow_modes written_mode written_sdc source_mode source_sdc

read_verilog $::env(FLOW_HANDOFF_NETLIST)
link_design $::env(FLOW_TOP)
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $::env(FLOW_SPEF)

# The reference pins of the port budgets follow the extracted arrivals, and
# a load set after the parasitics is timed wrongly until they are read again.
read_constraints
read_spef $::env(FLOW_SPEF)

set tolerance 0.05
set faults 0
set result [open $::env(FLOW_HANDOFF_READBACK) w]

proc note {line} {
    puts $line
    puts $::result $line
}

proc picoseconds {value} {
    if {![string is double -strict $value]} { return $value }
    format %.2f $value
}

proc worst_of {ends} {
    if {[llength $ends] == 0} { return none }
    tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach corner $flow_corners {
    foreach side {max min} {
        set figures {}
        foreach mode [list $written_mode $source_mode] {
            set scene ${mode}_$corner
            set all [worst_slack -$side -scene $scene]
            set inputs [worst_of [find_timing_paths -from [all_inputs] -path_delay $side -scenes $scene \
                -group_path_count 1]]
            set outputs [worst_of [find_timing_paths -to [all_outputs] -path_delay $side -scenes $scene \
                -group_path_count 1]]
            dict set figures $mode [list $all $inputs $outputs]
        }
        foreach group {all inputs outputs} written [dict get $figures $written_mode] \
            source [dict get $figures $source_mode] {
            set same [expr {$written eq $source || ([string is double -strict $written]
                && [string is double -strict $source] && abs($written - $source) <= $tolerance)}]
            if {!$same} { incr faults }
            note [format "%-4s %-3s %-8s written %10s ps  source %10s ps  %s" $corner $side $group \
                [picoseconds $written] [picoseconds $source] [expr {$same ? "same" : "DIFFERENT"}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------

foreach mode [list $written_mode $source_mode] {
    set_mode $mode
    set listing $::env(FLOW_HANDOFF_READBACK).$mode
    check_setup -verbose > $listing
    set file [open $listing]
    set gaps($mode) [lsort [split [string trim [read $file]] "\n"]]
    close $file
}
if {$gaps($written_mode) ne $gaps($source_mode)} {
    incr faults
    note "constraint gaps DIFFERENT"
    note "  written: [join $gaps($written_mode) {; }]"
    note "  source:  [join $gaps($source_mode) {; }]"
} else {
    note "constraint gaps same ([llength $gaps($source_mode)] lines)"
}

# A result that differs is kept in the log alone, so that make runs the
# comparison again.
close $result
if {$faults > 0} {
    file delete $::env(FLOW_HANDOFF_READBACK)
    error "readback: $faults figures differ between $written_sdc and $source_sdc"
}
