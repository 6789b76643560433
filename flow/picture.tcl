# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a checkpoint
# ----------------------------------------------------------------------------

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEF)] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# The supply grid covers the whole block, so it is hidden to show the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

save_image -area [list 0 0 $width $height] -resolution [expr {$width / 2000.0}] $::env(FLOW_PICTURE)
