# ----------------------------------------------------------------------------
# patch_picture.tcl
# Patched layout with used spares and rerouted nets marked
# ----------------------------------------------------------------------------

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEF)] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Rerouted nets in the first highlight group, used spares in the third.
set file [open $::env(FLOW_PICTURE_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    select -type Net -name $name -highlight 0
}
close $file
set xs {}
set ys {}
set file [open $::env(FLOW_PICTURE_MAP)]
foreach line [split [string trim [read $file]] "\n"] {
    set inst [$block findInst [lindex $line 1]]
    select -type Inst -name [lindex $line 1] -highlight 2
    lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
close $file

save_image -area [list 0 0 $width $height] -resolution [expr {$width / 2000.0}] $::env(FLOW_PICTURE)

# The patch's own area, 10 um round the used spares
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 2000.0}] $::env(FLOW_PICTURE_ZOOM)
