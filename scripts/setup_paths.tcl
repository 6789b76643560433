# ----------------------------------------------------------------------------
# setup_paths.tcl
# Late paths of a checkpoint that miss, by end
# ----------------------------------------------------------------------------
# make layout-script SCRIPT=scripts/setup_paths.tcl PATHS_START=CHECKPOINT.odb
#     PATHS_OUT=PREFIX [PATHS_SLACK_PS=0] [PATHS_SPEF=FILE]

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/libraries.tcl

read_db $::env(PATHS_START)
set ::clock_tree_built 1
read_constraints
set_wire_values
set_propagated_clock [all_clocks]

# Routed checkpoints are read with their extraction, the others with the
# placement estimate.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    estimate_parasitics -placement
}

set slack_max 0
if {[info exists ::env(PATHS_SLACK_PS)]} { set slack_max $::env(PATHS_SLACK_PS) }
set out $::env(PATHS_OUT)

# ----------------------------------------------------------------------------
# Every failing end, and the worst paths in full
# ----------------------------------------------------------------------------

report_failing_paths -format tsv -bits -slack_max $slack_max -scene func_SS -file ${out}_ends.tsv
report_failing_paths -format tsv -slack_max $slack_max -scene func_SS -file ${out}_registers.tsv

report_checks -path_delay max -corner func_SS -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > ${out}_worst.rpt
report_wns -digits 1
report_tns -digits 1
