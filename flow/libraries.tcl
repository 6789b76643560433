# ----------------------------------------------------------------------------
# libraries.tcl
# Technology, cell views and timing corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEF) { read_lef $lef }
foreach lef $::env(FLOW_MACRO_LEF) { read_lef $lef }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The macros have one typical view, which serves every corner under the
# derate of the constraints.
set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} { set flow_corners $::env(FLOW_CORNERS) }
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib $::env(FLOW_LIBERTY_$corner) { read_liberty -corner $corner $lib }
    foreach lib $::env(FLOW_MACRO_LIBERTY) { read_liberty -corner $corner $lib }
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

proc set_wire_values {} {
    source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1

    hook_wire_values $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
}

# The extracted values reach the timer through a SPEF file, as they would
# in any other session.
proc extract_for_timing {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}
