# ----------------------------------------------------------------------------
# clock_skew.tcl
# Core clock skew and clock-path slew at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

set check clock_skew
need_env $check {CHECK_CORNER CHECK_MODE CHECK_SDC CHECK_SKEW_LIMIT_PS}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

if {[catch {
    read_views $check
    read_layout $check
    apply_fault $check
    need_file $check $::env(CHECK_SDC)
    read_sdc $::env(CHECK_SDC)
    set parasitics [read_parasitics $check]
} message]} {
    cannot_run $check $message
}

# Skew is the spread of clock arrival itself, so the on-chip variation
# derates of the constraints are taken off here.
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock-path transition limit of the constraints
# ----------------------------------------------------------------------------

# The constraints are read as text, since the timer does not give this limit
# back. A limit that cannot be read makes the check fail.
set slew_limit ""
set sdc_file [open $::env(CHECK_SDC)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
foreach line [split $sdc_text "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[lindex $words 0] ne "set_max_transition" || [lsearch -exact $words -clock_path] < 0} continue
    set value [lindex $words 1]
    if {![string is double -strict $value]} {
        cannot_run $check "cannot read the limit in: $line"
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
    }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Every sink of clk_core counts, register and SRAM clock pins alike, and
# every pin in a clock network counts for the slew.
set sinks {}
set network {}
foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    lappend network $pin
    if {![get_property $pin is_register_clock]} continue
    foreach clock $clocks {
        if {[get_property $clock name] eq "clk_core"} {
            lappend sinks $pin
        }
    }
}

# ----------------------------------------------------------------------------
# Skew over the clk_core sinks
# ----------------------------------------------------------------------------

set failed 0
if {[llength [get_clocks -quiet clk_core]] == 0} {
    puts "CHECK clock_skew_$corner NA no clk_core in the $mode mode"
} elseif {[llength $sinks] == 0} {
    cannot_run $check "clk_core reaches no register or SRAM clock pin"
} else {
    set earliest ""
    set latest ""
    set macro_sinks 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            cannot_run $check "no clock arrival at [get_full_name $pin]"
        }
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
            incr macro_sinks
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "NOTE earliest sink %s at %.1f ps" [lindex $earliest 1] [lindex $earliest 0]]
    puts [format "NOTE latest sink %s at %.1f ps" [lindex $latest 1] [lindex $latest 0]]
    figure clock_latency_min_${corner}_ps [format %.1f [lindex $earliest 0]]
    figure clock_latency_max_${corner}_ps [format %.1f [lindex $latest 0]]
    figure clock_skew_${corner}_ps [format %.1f $skew]
    set limit $::env(CHECK_SKEW_LIMIT_PS)
    set message [format "%.1f ps over %d clk_core sinks (%d SRAM) at %s, limit %s ps, %s" \
        $skew [llength $sinks] $macro_sinks $corner $limit $parasitics]
    if {$skew <= $limit} {
        puts "CHECK clock_skew_$corner PASS $message"
    } else {
        puts "CHECK clock_skew_$corner FAIL $message"
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Slew over the clock networks
# ----------------------------------------------------------------------------

if {$slew_limit eq ""} {
    puts "CHECK clock_slew_${mode}_$corner NA the $mode constraints set no clock-path transition limit"
} else {
    set worst ""
    set over 0
    foreach pin $network {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $slew_limit} {
            incr over
        }
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    figure clock_slew_${mode}_${corner}_ps [format %.1f [lindex $worst 0]]
    set message [format "worst %.1f ps at %s, %d of %d clock pins over the %s ps limit, %s" \
        [lindex $worst 0] [lindex $worst 1] $over [llength $network] $slew_limit $parasitics]
    if {$over == 0} {
        puts "CHECK clock_slew_${mode}_$corner PASS $message"
    } else {
        puts "CHECK clock_slew_${mode}_$corner FAIL $message"
        set failed 1
    }
}

exit $failed
