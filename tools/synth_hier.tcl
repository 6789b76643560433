# ----------------------------------------------------------------------------
# synth_hier.tcl
# Hierarchical synthesis for the unit equivalence proofs
# ----------------------------------------------------------------------------
# Run by tools/equiv.mk with the inputs of tools/synth.tcl, and
# SYNTH_KEEP_MODULES. Its netlist serves the proof alone.

set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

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

# The units keep the ports of their text, so that each one can be held
# against its own RTL module.
set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)

read_rtl -top $::env(SYNTH_TOP) {*}$rtl_options {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/$::env(SYNTH_TOP).v
