# ----------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells among the layout's instances
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

set check slvt_share
need_env $check CHECK_SLVT_LIMIT_PCT
if {[catch {
    read_views $check
    read_layout $check
    apply_fault $check
} message]} {
    cannot_run $check $message
}

# ----------------------------------------------------------------------------
# Instances by threshold flavour
# ----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and are placed wherever room is
# left, so they are counted apart and the limit applies to the rest.
set flavours [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        cannot_run $check "no threshold flavour in the cell name [$master getName]"
    }
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        incr physical
        continue
    }
    dict incr flavours $flavour
    incr logic
}
if {$logic == 0} {
    cannot_run $check "the layout holds no logic cells"
}

set all [expr {$logic + $physical + $macros}]
dict for {flavour count} $flavours {
    puts [format "NOTE %-2s %7d  %5.1f%% of %d logic cells" $flavour $count [expr {100.0 * $count / $logic}] $logic]
}
puts [format "NOTE %d fill, decap and tap cells and %d macros besides" $physical $macros]

set share [expr {100.0 * [dict get $flavours SL] / $logic}]
set share_all [expr {100.0 * [dict get $flavours SL] / $all}]
figure slvt_share_pct [format %.2f $share]
figure slvt_share_all_instances_pct [format %.2f $share_all]
verdict $check [expr {$share <= $::env(CHECK_SLVT_LIMIT_PCT)}] \
    [format "%.2f%% of %d logic cells are SLVT (%.2f%% of all %d instances), limit %s%%" \
        $share $logic $share_all $all $::env(CHECK_SLVT_LIMIT_PCT)]
