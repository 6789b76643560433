# ----------------------------------------------------------------------------
# scan_chains.tcl
# Scan chain lengths and inversions traced in the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

set check scan_chains
need_env $check {CHECK_SCAN_CHAINS CHECK_PLUSARGS}
if {[catch {
    read_views $check
    read_layout $check
} message]} {
    cannot_run $check $message
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# From one chain net, the next stage is the scan input of a flop or the scan
# output port, reached directly or through the buffers and inverters that
# hold repair may have put in between. Each step returns the stage's output
# net and whether that stage inverts.
proc next_stage {net chain} {
    global block
    set found {}
    set front [list [list $net 0]]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next_front {}
        foreach entry $front {
            lassign $entry current inverted
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    lappend found [list end $current $inverted]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set output [$inst findITerm QN]
                    set stage_inverts 1
                    if {$output eq "NULL"} {
                        set output [$inst findITerm Q]
                        set stage_inverts 0
                    }
                    lappend found [list flop [$output getNet] [expr {$inverted ^ $stage_inverts}] [$inst getName]]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend next_front [list [[$inst findITerm Y] getNet] $inverted]
                } elseif {[regexp {^(INV|CKINV)} $master]} {
                    lappend next_front [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                }
            }
        }
        set front $next_front
    }
    return $found
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set plusargs {}
set total 0
for {set chain 0} {$chain < $::env(CHECK_SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        cannot_run $check "scan_in\[$chain\] is not connected"
    }
    set net [$port getNet]
    set length 0
    set inverted 0
    while 1 {
        set stages [next_stage $net $chain]
        if {[llength $stages] != 1} {
            cannot_run $check "chain $chain splits or ends after $length flops at net [$net getName]"
        }
        lassign [lindex $stages 0] kind net stage_inverted
        set inverted [expr {$inverted ^ $stage_inverted}]
        if {$kind eq "end"} break
        incr length
        if {$length > 1000000} {
            cannot_run $check "chain $chain loops"
        }
    }
    puts [format "NOTE chain %2d: %6d flops, %s" $chain $length [expr {$inverted ? "inverting" : "not inverting"}]]
    lappend plusargs "+chain_length_$chain=$length" "+chain_invert_$chain=$inverted"
    incr total $length
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
puts "NOTE $total of $scan_flops scan flops lie on the chains"
figure scan_chain_flops $total

set file [open $::env(CHECK_PLUSARGS) w]
puts $file [join $plusargs "\n"]
close $file
puts "CHECK $check PASS $::env(CHECK_SCAN_CHAINS) chains traced into $::env(CHECK_PLUSARGS)"
