# ----------------------------------------------------------------------------
# macro_rotated.tcl
# One correlation macro turned by 90 degrees
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macro [lindex [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $macro]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus $status
