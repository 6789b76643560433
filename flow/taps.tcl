# ----------------------------------------------------------------------------
# taps.tcl
# Well taps, with script taps in the narrow channel rows
# ----------------------------------------------------------------------------

tapcell -distance $taps(distance) \
    -tapcell_master $taps(master) -endcap_master $taps(master) \
    -halo_width_x $macros(row_halo) -halo_width_y $macros(row_halo)

# ----------------------------------------------------------------------------
# Untapped rows
# ----------------------------------------------------------------------------

# The stock insertion leaves row pieces under 14 um beside the macros without
# taps, and the channels are that narrow. Every row piece gets a tap at each
# end and then one at least every tap distance.

set tap_master [[ord::get_db] findMaster $taps(master)]
set tap_width [$tap_master getWidth]
set reach [expr {round($taps(distance) * $dbu)}]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] tap_x tap_y
    dict lappend taps_by_row $tap_y $tap_x
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    set site [$row getSpacing]
    set present {}
    if {[dict exists $taps_by_row $row_y]} {
        foreach tap_x [dict get $taps_by_row $row_y] {
            if {$tap_x >= $row_x0 && $tap_x < $row_x1} { lappend present $tap_x }
        }
    }
    set present [lsort -integer $present]

    # Walk the row: wherever the next tap is beyond reach, put one in.
    set wanted {}
    set index 0
    set x $row_x0
    while {$x < $row_x1} {
        while {$index < [llength $present] && [lindex $present $index] + $tap_width < $x} { incr index }
        set next [expr {$index < [llength $present] ? [lindex $present $index] : {}}]
        if {$next ne "" && $next - $x <= $reach} {
            set x [expr {$next + $tap_width + $reach}]
            incr index
            continue
        }
        set tap_x [expr {min($x, $row_x1 - $tap_width)}]
        set tap_x [expr {$row_x0 + (($tap_x - $row_x0) / $site) * $site}]
        lappend wanted $tap_x
        set x [expr {$tap_x + $tap_width + $reach}]
    }

    foreach tap_x $wanted {
        set name [format "TAP_channel_%d_%d" $row_y $tap_x]
        set inst [odb::dbInst_create $block $tap_master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $tap_x $row_y
        $inst setPlacementStatus FIRM
        incr added
    }
}
puts "Taps: $added placed by script"
