# ----------------------------------------------------------------------------
# tfoe_func.sdc
# Functional mode constraints of the estimator block
# ----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty files: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {snap_tdata[*] snap_tvalid snap_tlast snap_tuser[*] corr_tready rpt_ready}]
set stream_outputs [get_ports {snap_tready corr_tdata[*] corr_tvalid corr_tlast corr_tuser[*] rpt_data[*] rpt_valid}]
set reg_inputs     [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs    [get_ports {reg_ack reg_rdata[*]}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                               scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                               scan_in[14]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                               scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                               scan_out[14]}]
set reset_inputs   [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The layout is built for the 1.5 GHz grade. A configuration that times the
# same layout at another core period gives it in CORE_PERIOD_PS.
set core_period 666.7
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional mode, so both test
# inputs are constant here and the shift mode times them.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of
# the cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# clk_core: snapshot, corrected snapshot and report streams
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set_input_delay  {*}$core_outside -max 300 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 330 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# clk_core: scan chains 0 to 14
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 300 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 330 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# clk_reg: register port and scan chain 15
# ----------------------------------------------------------------------------

set reg_outside [at_mean_arrival clk_reg]
set_input_delay  {*}$reg_outside -max 5000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

set_input_delay  {*}$reg_outside -max 300 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 330 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------

# The register port crosses by request and acknowledge toggles through
# synchronizers, with address and data held while a toggle is in flight. One
# core period bounds every crossing path so that the data settle before the
# toggle is seen, and hold is not checked because the clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The acknowledge toggle, the read data and the synchronized core reset cross
# back in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# Both resets assert asynchronously into their two-flop synchronizers. One core
# period bounds the path to the synchronizers, and hold is not checked because
# the reset edge is not related to either clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
