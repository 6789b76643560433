# ----------------------------------------------------------------------------
# tfoe_shift.sdc
# Scan shift mode constraints of the estimator block
# ----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty files: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives one clock into both clock ports, so the two domains are
# one synchronous clock in this mode.
create_clock -name clk_test -period 10000 [get_ports {clk_core clk_reg}]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is static at 1 throughout scan test and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive while the chains shift, so the reset
# synchronizers' bypass carries no transition in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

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
# clk_test: every port
# ----------------------------------------------------------------------------

set test_inputs [get_ports {snap_tdata[*] snap_tvalid snap_tlast snap_tuser[*] corr_tready rpt_ready
                             reg_req reg_we reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]

set test_outside [at_mean_arrival clk_test]
set_input_delay  {*}$test_outside -max 3000 $test_inputs
set_input_delay  {*}$test_outside -min 0    $test_inputs
set_output_delay {*}$test_outside -max 3000 [all_outputs]
set_output_delay {*}$test_outside -min 0    [all_outputs]
