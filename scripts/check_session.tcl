# ----------------------------------------------------------------------------
# check_session.tcl
# Views, layout and verdicts shared by the block's checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

proc figure {name value} {
    puts "FIGURE $name $value"
}

# A check that cannot run exits with 2, so that make and the caller see it
# fail and never mistake it for a pass.
proc cannot_run {check message} {
    puts "CHECK $check ERROR $message"
    exit 2
}

proc verdict {check passed message} {
    if {$passed} {
        puts "CHECK $check PASS $message"
    } else {
        puts "CHECK $check FAIL $message"
        exit 1
    }
}

proc need_env {check names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            cannot_run $check "$name is not set"
        }
    }
}

proc need_file {check path} {
    if {![file readable $path]} {
        cannot_run $check "$path does not exist"
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Reads the physical views, and the Liberty of one corner when CHECK_LIBERTY
# names it. The macros have a typical view only, which serves every corner.
proc read_views {check} {
    need_env $check {FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEF}
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEF)] {
        read_lef $lef
    }
    if {[info exists ::env(CHECK_LIBERTY)] && $::env(CHECK_LIBERTY) ne ""} {
        need_env $check FLOW_MACRO_LIBERTY
        foreach lib [concat $::env(CHECK_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] {
            need_file $check $lib
            read_liberty $lib
        }
    }
}

proc read_layout {check} {
    need_env $check CHECK_DEF
    need_file $check $::env(CHECK_DEF)
    read_def $::env(CHECK_DEF)
}

# A fault script from tests/faults may change the loaded layout, so that
# each check can be seen to fail on a bad input.
proc apply_fault {check} {
    if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
        need_file $check $::env(CHECK_FAULT)
        puts "NOTE $check: fault $::env(CHECK_FAULT) applied"
        source $::env(CHECK_FAULT)
    }
}

# Parasitics come from the final SPEF, or else from an extraction of the
# routed layout in this session. A placed layout has no wires, and a try-out
# on it may ask for the placement estimate instead, made as the flow makes
# it; its figures then say so.
proc read_parasitics {check} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        need_file $check $::env(CHECK_SPEF)
        read_spef $::env(CHECK_SPEF)
        return "extracted"
    }
    if {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "placement"} {
        need_env $check FLOW_HOOKS
        source $::env(FLOW_HOOKS)
        source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
        hook_wire_values $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
        estimate_parasitics -placement
        puts "NOTE $check: parasitics are the placement estimate, not an extraction"
        return "placement estimate"
    }
    if {[design_is_routed]} {
        extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
        puts "NOTE $check: parasitics extracted from the routed layout in this session"
        return "extracted"
    }
    cannot_run $check "no SPEF is given (CHECK_SPEF) and the layout is not routed"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Reads a dump of the netlist's nets, taken over exactly the window to be
# judged. A dump whose names miss the layout would leave the default activity
# on most pins and still give a plausible figure, so the share of pins that
# it reached is held to a floor.
proc read_activity {check vcd scope min_pct} {
    need_file $check $vcd
    read_vcd -nets -scope $scope $vcd
    set pins 0
    set annotated 0
    foreach pin [get_pins -hierarchical *] {
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "vcd"} {
            incr annotated
        }
    }
    set share [expr {$pins == 0 ? 0.0 : 100.0 * $annotated / $pins}]
    if {$share < $min_pct} {
        cannot_run $check [format "the dump gives the activity of only %.1f%% of %d pins" $share $pins]
    }
    return $share
}

# Access rate of each SRAM: the share of the window in which its chip enable
# is high, since a macro is accessed in exactly those cycles.
proc sram_access_rates {check} {
    set rates {}
    foreach macro [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1"] {
        set enable [get_pins -of_objects $macro -filter "name == ce_in"]
        if {[llength $enable] != 1} {
            cannot_run $check "[get_full_name $macro] has no ce_in pin"
        }
        lappend rates [list [get_full_name $macro] [get_property $macro ref_name] [lindex [get_property $enable activity] 1]]
    }
    return $rates
}
