# ----------------------------------------------------------------------------
# skew_late_sink.tcl
# Buffer chain in front of one SRAM clock pin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set macro [lindex [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}
}]] 0]
set sink [[$block findInst $macro] findITerm clk]
lassign [[$block findInst $macro] getLocation] x y

set previous [$sink getNet]
$sink disconnect
for {set stage 0} {$stage < 12} {incr stage} {
    set inst [odb::dbInst_create $block $buffer fault_skew_buffer_$stage]
    set net [odb::dbNet_create $block fault_skew_net_$stage]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set previous $net
}
$sink connect $previous
