# ----------------------------------------------------------------------------
# gating_bypass.tcl
# Every other flip-flop clocked straight from the clock port
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set clock [[$block findBTerm clk_core] getNet]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[incr count] % 2 == 0} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock
}
