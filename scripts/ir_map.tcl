# ----------------------------------------------------------------------------
# ir_map.tcl
# Static IR drop per rail at a multiple of full load
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

set check ir_drop
need_env $check {CHECK_VCD CHECK_VCD_SCOPE CHECK_SDC CHECK_MIN_ANNOTATED_PCT CHECK_BUMP_FILE CHECK_SUPPLY_V
    CHECK_SOURCE_SIZE_UM CHECK_LOAD_FACTOR CHECK_IR_LIMIT_PCT CHECK_IR_DIR CHECK_SRAM_ACCESSED_MW CHECK_SRAM_DISABLED_MW
    CHECK_IR_WORST_POINTS}
need_file $check $::env(CHECK_BUMP_FILE)
set factor $::env(CHECK_LOAD_FACTOR)

if {[catch {
    read_views $check
    read_layout $check
    read_sdc $::env(CHECK_SDC)
    set parasitics [read_parasitics $check]
} message]} {
    cannot_run $check $message
}
set_propagated_clock [all_clocks]
figure ${check}_core_period_ps [get_property [get_clocks clk_core] period]
read_activity $check $::env(CHECK_VCD) $::env(CHECK_VCD_SCOPE) $::env(CHECK_MIN_ANNOTATED_PCT)

# A cell whose supply pin is on no net draws no current in the analysis and
# would make the drop look smaller than it is.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            break
        }
    }
}
if {$unconnected > 0} {
    cannot_run $check "$unconnected instances have a supply pin on no net"
}

# ----------------------------------------------------------------------------
# Instance power at the load factor
# ----------------------------------------------------------------------------

# The SRAM power is the requirement's figure for a macro accessed in every
# cycle, scaled by the macro's access rate, with the disabled figure for the
# cycles between; these are estimates.
set accessed_mw [dict create]
foreach entry $::env(CHECK_SRAM_ACCESSED_MW) {
    lassign [split $entry =] master milliwatts
    dict set accessed_mw $master $milliwatts
}
set disabled_mw $::env(CHECK_SRAM_DISABLED_MW)

set sram_mw 0.0
foreach macro [sram_access_rates $check] {
    lassign $macro name master rate
    if {![dict exists $accessed_mw $master]} {
        cannot_run $check "no power figure for the macro $master"
    }
    set milliwatts [expr {$disabled_mw + ([dict get $accessed_mw $master] - $disabled_mw) * $rate}]
    set_pdnsim_inst_power -inst $name -power [expr {$factor * $milliwatts / 1000.0}]
    set sram_mw [expr {$sram_mw + $milliwatts}]
    puts [format "NOTE %s %s accessed in %.1f%% of cycles, %.3f mW" $name $master [expr {100.0 * $rate}] $milliwatts]
}

# Every standard cell is given its own workload power times the factor, so
# that the map shows the load that the limit names.
set cell_mw 0.0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} continue
    set watts [lindex [sta::instance_power $inst] 3]
    if {$watts > 0.0} {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$factor * $watts}]
        set cell_mw [expr {$cell_mw + 1000.0 * $watts}]
    }
}
figure ir_stdcell_power_mw [format %.3f $cell_mw]
figure ir_sram_power_estimate_mw [format %.3f $sram_mw]
figure ir_analysed_power_mw [format %.3f [expr {$factor * ($cell_mw + $sram_mw)}]]

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The floorplan writes the points under each bump as TOML arrays of layer,
# x and y; each becomes a source of the rail's nominal voltage.
set bump_file [open $::env(CHECK_BUMP_FILE)]
set bump_text [read $bump_file]
close $bump_file

set points(VDD) {}
set points(VSS) {}
set net ""
foreach line [split $bump_text "\n"] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net]} continue
    if {[regexp {^\s*\]} $line]} {
        set net ""
    } elseif {$net ne "" && [regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
        lappend points($net) [list $layer $x $y]
    }
}

# The feed points were written for one floorplan. Each must lie on a strap
# of its own net on its layer, or the file belongs to another outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            lappend straps [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    set off 0
    foreach point $points($net) {
        lassign $point layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set on 0
        foreach strap $straps {
            lassign $strap strap_layer x0 y0 x1 y1
            if {$strap_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on 1
                break
            }
        }
        incr off [expr {!$on}]
    }
    if {$off > 0} {
        cannot_run $check "$off of [llength $points($net)] $net feed points in $::env(CHECK_BUMP_FILE) lie on no strap of $net, so the file belongs to another floorplan"
    }
}

set supply $::env(CHECK_SUPPLY_V)
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {[llength $points($net)] == 0} {
        cannot_run $check "no sources.$net points in $::env(CHECK_BUMP_FILE)"
    }
    set source_file [open $::env(CHECK_IR_DIR)/$net.vsrc w]
    foreach point $points($net) {
        lassign $point layer x y
        puts $source_file "$x, $y, $::env(CHECK_SOURCE_SIZE_UM), $volts"
    }
    close $source_file
    puts "NOTE $net fed at [llength $points($net)] points"
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

# The grid takes the platform's layer and via resistances. It gives M8 and M9
# none, which stops the analysis, so they take the values of its extraction
# rules, as in the flow.
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set failed 0
foreach {net nominal} [list VDD $supply VSS 0.0] {
    set voltages $::env(CHECK_IR_DIR)/$net.csv
    file delete -force $voltages
    analyze_power_grid -net $net -vsrc $::env(CHECK_IR_DIR)/$net.vsrc -voltage_file $voltages
    need_file $check $voltages

    # Each row after the heading is one instance pin: x, y in um and volts.
    set csv [open $voltages]
    gets $csv
    set worst 0.0
    set worst_at ""
    set pin_count 0
    set drops {}
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 3} continue
        lassign [lrange $fields end-2 end] x y volts
        if {![string is double -strict $volts]} {
            cannot_run $check "unreadable line in $voltages: $line"
        }
        set drop [expr {abs($volts - $nominal)}]
        incr pin_count
        lappend drops [list $drop $x $y]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [format "%.1f %.1f um" $x $y]
        }
    }
    close $csv
    if {$pin_count == 0} {
        cannot_run $check "no voltages in $voltages"
    }

    # Worst points, one a square micron, so that the pins of one cell do not
    # fill the list
    set listed {}
    set rank 0
    foreach point [lsort -real -decreasing -index 0 $drops] {
        lassign $point drop x y
        set square [format "%d,%d" [expr {int($x)}] [expr {int($y)}]]
        if {$square in $listed} continue
        lappend listed $square
        incr rank
        puts [format "NOTE ir_worst_%s %2d  x %7.2f um  y %7.2f um  drop %6.2f mV  %.3f%%" \
            $net $rank $x $y [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply}]]
        if {$rank == $::env(CHECK_IR_WORST_POINTS)} break
    }
    set percent [expr {100.0 * $worst / $supply}]
    figure ir_drop_${net}_pct [format %.3f $percent]
    figure ir_drop_${net}_mv [format %.2f [expr {1000.0 * $worst}]]
    set message [format "%.3f%% (%.2f mV) on %s at %s, %d pins, at %s times full load, limit %s%%, %s" \
        $percent [expr {1000.0 * $worst}] $net $worst_at $pin_count $factor $::env(CHECK_IR_LIMIT_PCT) $parasitics]
    if {$percent <= $::env(CHECK_IR_LIMIT_PCT)} {
        puts "CHECK ir_drop_$net PASS $message"
    } else {
        puts "CHECK ir_drop_$net FAIL $message"
        set failed 1
    }
}

exit $failed
