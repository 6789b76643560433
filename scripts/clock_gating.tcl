# ----------------------------------------------------------------------------
# clock_gating.tcl
# Share of flip-flops clocked through a clock gate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

set check clock_gating
need_env $check {CHECK_LIBERTY CHECK_GATED_MIN_PCT}
if {[catch {
    read_views $check
    read_layout $check
    apply_fault $check
} message]} {
    cannot_run $check $message
}

# ----------------------------------------------------------------------------
# Origin of a clock net
# ----------------------------------------------------------------------------

# Each clock pin is traced back through buffers and inverters until a clock
# gate output, a port or some other cell drives the net. Nets are kept once
# traced, because whole trees share their upper levels.
proc clock_origin {net} {
    global origin_of
    set name [get_full_name $net]
    if {[info exists origin_of($name)]} {
        return $origin_of($name)
    }
    set origin [list none $name]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set origin [list port [get_full_name $port]]
        }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "output"} continue
        set driver [get_property $pin instance]
        if {[get_property $driver is_clock_gate]} {
            set origin [list gate [get_full_name $driver]]
        } elseif {[get_property $driver is_buffer] || [get_property $driver is_inverter]} {
            set input [get_pins -of_objects $driver -filter "direction == input"]
            set origin [clock_origin [get_nets -of_objects $input]]
        } else {
            set origin [list cell [get_property $driver ref_name]]
        }
    }
    set origin_of($name) $origin
    return $origin
}

# ----------------------------------------------------------------------------
# Flip-flops and SRAM clock pins
# ----------------------------------------------------------------------------

set flops 0
set gated 0
set macros 0
set gated_macros 0
set ungated [dict create]
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} continue
    set inst [get_property $pin instance]
    set origin [clock_origin [get_nets -of_objects $pin]]
    set behind_gate [expr {[lindex $origin 0] eq "gate"}]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        incr macros
        incr gated_macros $behind_gate
        continue
    }
    if {[get_property $inst is_clock_gate]} continue
    incr flops
    if {$behind_gate} {
        incr gated
    } else {
        dict incr ungated [join $origin " "]
    }
}
if {$flops == 0} {
    cannot_run $check "no flip-flop clock pins found"
}

dict for {origin count} $ungated {
    puts [format "NOTE %6d flip-flops clocked from %s" $count $origin]
}
puts "NOTE $gated_macros of $macros SRAM clock pins behind a clock gate"

set share [expr {100.0 * $gated / $flops}]
figure gated_flops_pct [format %.2f $share]
figure flops $flops
verdict $check [expr {$share >= $::env(CHECK_GATED_MIN_PCT)}] \
    [format "%.2f%% of %d flip-flops behind a clock gate, at least %s%% needed" \
        $share $flops $::env(CHECK_GATED_MIN_PCT)]
