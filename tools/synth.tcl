# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis script of the estimator block
# ----------------------------------------------------------------------------
# Run by tools/tools.mk, which passes every input in the environment.

set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units (ps).
read_liberty {*}$::env(SYNTH_LIBERTY)
read_liberty {*}$::env(SYNTH_MACRO_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options {}
foreach folder $::env(SYNTH_INCLUDE) { lappend rtl_options -include $folder }
foreach value $::env(SYNTH_PARAMETERS) { lappend rtl_options -parameter $value }
read_rtl -top $::env(SYNTH_TOP) {*}$rtl_options {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# Registers keep their names and polarity so that equivalence and the scan
# swap find every one of them, and constant or equal registers are kept for the
# sign-off register comparison.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_hints $out_dir/hints
write_netlist -flat $out_dir/$::env(SYNTH_TOP).v
