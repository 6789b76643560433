# ----------------------------------------------------------------------------
# slvt_swap.tcl
# Every other logic cell swapped to its SLVT twin
# ----------------------------------------------------------------------------

set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
    if {[incr count] % 2 == 0} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
