# ----------------------------------------------------------------------------
# route_checks.tcl
# Routed layout held to the continuous-integration bars
# ----------------------------------------------------------------------------

# Reads the routed database FLOW_START in the mode of FLOW_MODES, prints one
# line per bar and exits 1 if one is missed. Negative slack passes only where
# the pending file lists it under its sign-off key (NAME:slack:KIND/MODE/CORNER).
# CHECK_FAULT breaks the layout on purpose, to see the check fail.

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_wire_values

set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set failures 0
proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}
proc pass {text} { puts "pass  $text" }

# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

set pending {}
if {[file exists $::env(CHECK_PENDING)]} {
    set file [open $::env(CHECK_PENDING)]
    foreach line [split [read $file] "\n"] {
        set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
        if {$key ne "" && [string index $key 0] ne "#"} { lappend pending $key }
    }
    close $file
}
proc listed {key} {
    foreach pattern $::pending {
        if {[string match $pattern $key]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch -- $fault {
    "" {}
    unrouted {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            puts "fault: wire of [$net getName] removed"
            break
        }
    }
    supply {
        foreach inst [$block getInsts] {
            set pin [$inst findITerm VDD]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            $pin disconnect
            puts "fault: VDD of [$inst getName] disconnected"
            break
        }
    }
    default { error "route checks: unknown fault $fault" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr illegal; fail "[$inst getName] is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { incr illegal; fail "[$inst getName] is placed [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
        fail "[$inst getName] lies outside the core"
    }
}
if {[catch {check_placement} message]} {
    incr illegal
    fail "placement is not legal: $message"
}
if {!$illegal} { pass "every macro fixed, R0 or MY, inside the core, and the placement legal" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are on no net"
} else {
    pass "every supply pin on its net"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { fail "$unrouted signal nets have no wire" } else { pass "every signal net routed" }

set markers [hook_drc_count $::env(CHECK_RESULT)_drc.rpt]
if {$markers} { fail "$markers router rule markers" } else { pass "no router rule marker" }

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------

# An open net stops the extraction, and the timing then counts as unread.
if {[catch {extract_for_timing $::env(FLOW_PLATFORM_DIR)/$route(rules) $::env(CHECK_RESULT).spef} message]} {
    fail "extraction stopped, so timing is unread: $message"
} else {
    with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
    if {[regexp -nocase {unconstrained} $report]} {
        fail "unconstrained endpoints in $mode:\n$report"
    } else {
        pass "no unconstrained endpoint in $mode"
    }

    foreach corner $flow_corners {
        foreach {kind side} {setup max hold min} {
            set slack [worst_slack -$side -corner ${mode}_$corner]
            set key "$::env(FLOW_TOP):slack:$kind/$mode/$corner"
            set text [format "%s slack %.1f ps in %s at %s" $kind $slack $mode $corner]
            if {$slack >= 0} {
                pass $text
            } elseif {[listed $key]} {
                pass "$text, pending as $key"
            } else {
                fail "$text, not pending"
            }
        }
    }
}

puts [expr {$failures ? "ROUTE CHECKS FAIL ($failures)" : "ROUTE CHECKS PASS"}]
exit [expr {$failures ? 1 : 0}]
