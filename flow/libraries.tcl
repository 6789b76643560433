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
# Modes and corners
# ----------------------------------------------------------------------------

# Every stage times each mode at each corner, one scene per pair (func_SS,
# shift_FF and so on), so that repair sees shift-mode hold between the two
# clock domains too. FLOW_MODES lists mode:constraints pairs. The macros have
# one typical view, which serves every corner under the derate of the
# constraints.
set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} { set flow_corners $::env(FLOW_CORNERS) }
set flow_modes {}
foreach entry $::env(FLOW_MODES) {
    lassign [split $entry :] mode sdc
    lappend flow_modes $mode $sdc
}

foreach corner $flow_corners {
    set corner_libraries($corner) {}
    foreach lib $::env(FLOW_LIBERTY_$corner) {
        read_liberty $lib
        lappend corner_libraries($corner) $lib
    }
}
foreach lib $::env(FLOW_MACRO_LIBERTY) { read_liberty $lib }

proc flow_scenes {} {
    set scenes {}
    foreach {mode sdc} $::flow_modes {
        foreach corner $::flow_corners { lappend scenes ${mode}_$corner }
    }
    return $scenes
}

# The constraints place port budgets at the mean clock arrival of each
# scene once the tree stands, so the scenes come first.
proc read_constraints {} {
    if {![info exists ::scenes_defined]} {
        foreach {mode sdc} $::flow_modes { set_mode $mode }
        foreach {mode sdc} $::flow_modes {
            foreach corner $::flow_corners {
                define_scene ${mode}_$corner -mode $mode \
                    -liberty [concat $::corner_libraries($corner) $::env(FLOW_MACRO_LIBERTY)]
            }
        }
        set ::scenes_defined 1
    }
    foreach {mode sdc} $::flow_modes { read_sdc -mode $mode $sdc }
    set_mode [lindex $::flow_modes 0]
}

# report_slack FILE: worst and total slack of every scene, to the console and
# FILE
proc report_slack {summary} {
    foreach scene [flow_scenes] {
        foreach side {max min} {
            set line [format "%-9s %s  worst %9.1f ps  total %10.1f ps" $scene $side \
                [worst_slack -$side -corner $scene] [total_negative_slack -$side -corner $scene]]
            puts $line
            puts $summary $line
        }
    }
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
