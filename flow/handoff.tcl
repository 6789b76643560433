# ----------------------------------------------------------------------------
# handoff.tcl
# Hand-off views of the final layout
# ----------------------------------------------------------------------------

# With several corners loaded, a timing view takes the slow clock-to-output
# at the fast corner too, so make writes each view in a session that loads
# its corner alone. The constraints are written with both layout corners
# loaded, so that their reference pins are those of the layout stages.

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

set corners $::env(FLOW_CORNERS)
if {$::env(FLOW_HANDOFF_LIB) ne "" && [llength $corners] != 1} {
    error "handoff: a timing view needs one corner a session, not '$corners'"
}

read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $::env(FLOW_SPEF)

# The reference pins of the port budgets follow the extracted arrivals, as in
# sign-off, and a load set after the parasitics is timed wrongly until they
# are read again.
read_constraints
read_spef $::env(FLOW_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The model's header carries the typical conditions at every corner, so it is
# given those of the corner's own cell library.
proc library_conditions {path} {
    set file [open $path]
    if {[string match *.gz $path]} { zlib push gunzip $file }
    set text [read $file 20000]
    close $file
    set conditions {}
    foreach name {nom_process nom_temperature nom_voltage} {
        if {![regexp "\\m$name\\s*:\\s*(\[-+0-9.eE\]+)" $text -> value]} {
            error "handoff: no $name in $path"
        }
        dict set conditions $name $value
    }
    return $conditions
}

proc set_library_conditions {path conditions} {
    set file [open $path]
    set text [read $file]
    close $file
    dict for {name value} $conditions {
        if {[regsub -line "^(\\s*$name\\s*:\\s*)\[^;\]*;" $text "\\1$value;" text] != 1} {
            error "handoff: no single $name in $path"
        }
    }
    set voltage [dict get $conditions nom_voltage]
    if {[regsub -line {^(\s*voltage_map\("VDD",\s*)[^)]*\)} $text "\\1$voltage)" text] != 1} {
        error "handoff: no single VDD voltage map in $path"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

if {$::env(FLOW_HANDOFF_LIB) ne ""} {
    set corner [lindex $corners 0]
    set view $::env(FLOW_HANDOFF_LIB)
    set mode [lindex [split [lindex $::env(FLOW_MODES) 0] :] 0]
    write_timing_model -scene [lindex [flow_scenes] 0] -library_name $::env(FLOW_TOP)_${mode}_$corner $view.new
    set_library_conditions $view.new [library_conditions [lindex $::env(FLOW_LIBERTY_$corner) 0]]
    file rename -force $view.new $view

    # The period that the view's corner meets, port paths at their budgets
    if {[llength [get_clocks -quiet clk_core]]} {
        report_clock_min_period -clocks [get_clocks clk_core] -include_port_paths
    }
}

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------

if {$::env(FLOW_HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_HANDOFF_LEF)
}

# The driving cells are written with the name of the slow library, which a
# session of another corner does not hold, so the library name is dropped.
if {$::env(FLOW_HANDOFF_SDC) ne ""} {
    set constraints $::env(FLOW_HANDOFF_SDC)
    write_sdc -map_hpins $constraints.new
    set file [open $constraints.new]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $constraints w]
    puts -nonewline $file $text
    close $file
    file delete $constraints.new
}
