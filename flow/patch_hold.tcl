# ----------------------------------------------------------------------------
# patch_hold.tcl
# Hold repair of a patched layout with spare delay cells
# ----------------------------------------------------------------------------
# Each endpoint under its hold margin at FF, in either mode, gets the
# nearest free spare delay cell in front of it: the SRAM channel modules
# serve the SRAM inputs. A cell is taken only within patch(hold_distance)
# of the pin, since the patch's routes among the held wires detour more than
# placement estimates show. It stays only if the worst setup slack
# through the padded net at SS, in either mode, stays at the ECO stage's
# setup margin: the way to the spare lengthens the net for its other loads
# too. FLOW_PATCH_HOLD_EXTRA (ps) raises both hold margins and
# FLOW_PATCH_SETUP_EXTRA (ps) the setup margin, to show the repair and the
# guard on planted misses, as if every slack were that much lower. A miss
# that no cell can take without breaking setup is left and listed; the
# stage stops if it is under 0 ps (under FLOW_PATCH_HOLD_EXTRA). The nets
# whose pins change lose their wires, as in the patch stage, and the used
# spares join FLOW_PATCH_MAP.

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
set setup_extra [expr {[info exists ::env(FLOW_PATCH_SETUP_EXTRA)] ? $::env(FLOW_PATCH_SETUP_EXTRA) : 0}]
set setup_margin [expr {$eco(setup_margin) + $setup_extra}]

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
# Setup guard
# ----------------------------------------------------------------------------

# setup_through NET: the worst setup slack (ps) at SS, in either mode, of
# the paths through the driver of NET, which reach each of its loads
proc setup_through {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] { set driver [get_ports [$bterm getName]] }
    }
    if {$driver eq ""} { error "patch hold: net [$net getName] has no driver" }
    set worst ""
    foreach scene [flow_scenes] {
        if {![string match *_SS $scene]} continue
        foreach path [find_timing_paths -path_delay max -through $driver -corner $scene] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "patch hold: no setup path through the driver of [$net getName]" }
    return $worst
}

# The extracted slack of each padded net comes first. The change that a
# cell makes comes from placement estimates before and after it, since the
# new wires have no extraction yet.
set extracted [dict create]
dict for {name slack} $misses {
    set pin [get_pins $name]
    set inst [find_inst [get_full_name [get_property $pin instance]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {![dict exists $extracted [$net getName]]} {
        dict set extracted [$net getName] [setup_through $net]
    }
}
if {[dict size $misses]} { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

set used {}
set left {}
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
    set reach [expr {[distance [centre $cell] $spot] / double($dbu)}]
    if {$reach > $patch(hold_distance)} {
        dict lappend free_spares [kind [[$cell getMaster] getName]] $cell
        lappend left [list $name $slack "none within $patch(hold_distance) um"]
        puts [format "patch hold: %s at %.1f ps left, since the nearest free spare delay cell %s is %.1f um away" \
                  $name $slack [$cell getName] $reach]
        continue
    }

    # The trial edit, and what undoes it.
    set before_estimate [setup_through $net]
    set kept_changed $changed
    set kept_edits $edits
    set input [$cell findITerm A]
    set output [$cell findITerm Y]
    set tie [$input getNet]
    set open [$output getNet]
    set touch [list $cell [$cell isDoNotTouch] $net [$net isDoNotTouch]]
    if {$tie ne "NULL"} { lappend touch $tie [$tie isDoNotTouch] }
    if {$open ne "NULL"} { lappend touch $open [$open isDoNotTouch] }

    set delayed [odb::dbNet_create $block "patch_hold_[$cell getName]"]
    reconnect $input $net
    reconnect $output $delayed
    reconnect $iterm $delayed
    estimate_parasitics -placement
    set after_estimate [setup_through $net]
    set setup [expr {[dict get $extracted [$net getName]] + $after_estimate - $before_estimate}]
    if {$setup >= $setup_margin} {
        lappend used [list "patch/hold/$name" [$cell getName]]
        dict set extracted [$net getName] $setup
        puts [format "patch hold: %s at %.1f ps takes %s, setup through its net %.1f ps" \
                  $name $slack [$cell getName] $setup]
        continue
    }

    $iterm disconnect
    $iterm connect $net
    $input disconnect
    if {$tie ne "NULL"} { $input connect $tie }
    $output disconnect
    if {$open ne "NULL"} { $output connect $open }
    odb::dbNet_destroy $delayed
    foreach {object flag} $touch { $object setDoNotTouch $flag }
    set changed $kept_changed
    set edits $kept_edits
    dict lappend free_spares [kind [[$cell getMaster] getName]] $cell
    estimate_parasitics -placement
    lappend left [list $name $slack [format "setup %.1f ps with %s" $setup [$cell getName]]]
    puts [format "patch hold: %s at %.1f ps left, since %s would leave %.1f ps of setup through its net" \
              $name $slack [$cell getName] $setup]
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
puts $file "setup_margin    $setup_margin ps"
puts $file "hold_misses     [dict size $misses]"
puts $file "spares_used     [llength $used]"
puts $file "misses_left     [llength $left]"
foreach miss $left { puts $file [format "left %s hold %.1f ps: %s" {*}$miss] }
foreach edit $edits { puts $file "edit $edit" }
close $file

write_def ${result}_open.def

set negative 0
foreach miss $left { if {[lindex $miss 1] < $extra} { incr negative } }
if {$negative} {
    error "patch hold: $negative hold misses under 0 ps left, since a delay cell would break setup (${result}.rpt)"
}
