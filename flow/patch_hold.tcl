# ----------------------------------------------------------------------------
# patch_hold.tcl
# Hold repair of a patched layout with spare delay cells
# ----------------------------------------------------------------------------
# Each endpoint under its hold margin at FF, in either mode, gets the
# nearest free spare delay cell in front of it: the SRAM channel modules
# serve the SRAM inputs. FLOW_PATCH_HOLD_EXTRA (ps) raises both margins, to
# show the repair on a planted miss. The nets whose pins change lose their
# wires, as in the patch stage, and the used spares join FLOW_PATCH_MAP.

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $::env(FLOW_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set result $::env(FLOW_RESULT)
source $flow_dir/patch_common.tcl

set extra [expr {[info exists ::env(FLOW_PATCH_HOLD_EXTRA)] ? $::env(FLOW_PATCH_HOLD_EXTRA) : 0}]
set margin [expr {$eco(hold_margin) + $extra}]
set sram_margin [expr {$eco(sram_hold_margin) + $extra}]

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

set misses [dict create]
foreach scene [flow_scenes] {
    if {![string match *_FF $scene]} continue
    foreach path [find_timing_paths -path_delay min -slack_max $sram_margin -group_path_count 100000 \
                      -endpoint_path_count 1 -corner $scene] {
        set pin [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set slack [get_property $path slack]
        set limit [expr {[get_property [get_property $pin instance] is_memory] ? $sram_margin : $margin}]
        if {$slack >= $limit} continue
        set name [get_full_name $pin]
        if {![dict exists $misses $name] || $slack < [dict get $misses $name]} { dict set misses $name $slack }
    }
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

set used {}
dict for {name slack} $misses {
    set pin [get_pins $name]
    set inst [find_inst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set spot [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cell ""
    foreach type $patch(hold_cells) {
        if {![catch {take_spare $type $spot} cell]} break
        set cell ""
    }
    if {$cell eq ""} { error "patch hold: no free spare delay cell for $name" }
    set delayed [odb::dbNet_create $block "patch_hold_[$cell getName]"]
    reconnect [$cell findITerm A] $net
    reconnect [$cell findITerm Y] $delayed
    reconnect $iterm $delayed
    lappend used [list "patch/hold/$name" [$cell getName]]
    puts [format "patch hold: %s at %.1f ps takes %s" $name $slack [$cell getName]]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set file [open $result.nets w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file $name
}
close $file

set file [open $::env(FLOW_PATCH_MAP) a]
foreach entry $used { puts $file "[lindex $entry 0] [lindex $entry 1]" }
close $file

set file [open $result.rpt w]
puts $file "hold_margins    $margin ps, $sram_margin ps at SRAM inputs"
puts $file "hold_misses     [dict size $misses]"
puts $file "spares_used     [llength $used]"
foreach edit $edits { puts $file "edit $edit" }
close $file

write_def ${result}_open.def
