# ----------------------------------------------------------------------------
# tfoe_common.toml
# Sign-off settings that both clock grades share
# ----------------------------------------------------------------------------

# One layout serves the 1.5 GHz grade and the 1.35 GHz part. Each grade's
# configuration includes this file and its own limits, and names the core
# period at which its constraints and its power workload time that layout.

design   = "design.json"
patience = 3

[vars]
lanes = "2"

[files]
synth = "build/synth/lanes$lanes/tfoe.v"
def   = "build/flow/lanes$lanes/final.def"
gds   = "build/flow/lanes$lanes/final.gds"

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram_models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram_models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sram_models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.sync_stage", "u_register_file.u_core_in_reg_reset_sync.sync_stage"]
reason = "the core reset asserts asynchronously into its two-flop synchronizers in both domains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
to     = ["u_register_file.u_reg_reset_sync.sync_stage", "u_register_file.u_reg_in_core_reset_sync.sync_stage"]
reason = "the register port reset asserts asynchronously into its two-flop synchronizers in both domains"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_reg_n"]
to     = ["u_register_file.reg_ack"]
reason = "reg_ack is cleared asynchronously by its own port reset, so that a master reset with it never sees an acknowledge; its D input is held low by the synchronized reset until release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.request_toggle", "u_register_file.acknowledge_toggle"]
stages = 3
reason = "request and acknowledge toggles of the register port, each through three stages"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.request_address", "u_register_file.request_wdata", "u_register_file.request_we"]
reason = "address, data and direction are held from the request toggle until the acknowledge returns, and taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.response_data"]
reason = "read data are held in the core until the acknowledge toggle has crossed, and taken when the synchronized toggle changes"

# The test-mode bypass of each reset synchronizer is one kept cell. Written as
# logic, synthesis merged it into the registers' reset gates, where the raw
# core reset reached 708 registers as a redundant term. The fault brings that
# mapping back on an unplaced layout of its netlist.
[[fault]]
name  = "reset_bypass_as_logic"
patch = "tests/faults/reset_bypass_as_logic.patch"
build = "make synth && FAULT_NETLIST=build/synth/lanes2/tfoe.v FAULT_LAYOUT=build/flow/lanes2/final.def make layout-script SCRIPT=tests/faults/netlist_layout.tcl"
fails = "crossings"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# Bump feed points of the floorplan, as flow/power_grid.tcl writes them
# into power_sources.toml: 8 x 5 bumps on a 50 um pitch, VDD and VSS alternating.
sources.VDD = [
    ["M9", 27.160, 27.507],
    ["M9", 27.160, 32.840],
    ["M9", 27.160, 38.173],
    ["M9", 19.160, 27.507],
    ["M9", 19.160, 32.840],
    ["M9", 19.160, 38.173],
    ["M9", 27.160, 127.507],
    ["M9", 27.160, 132.840],
    ["M9", 27.160, 138.173],
    ["M9", 19.160, 127.507],
    ["M9", 19.160, 132.840],
    ["M9", 19.160, 138.173],
    ["M9", 27.160, 227.507],
    ["M9", 27.160, 232.840],
    ["M9", 27.160, 238.173],
    ["M9", 19.160, 227.507],
    ["M9", 19.160, 232.840],
    ["M9", 19.160, 238.173],
    ["M9", 75.160, 77.507],
    ["M9", 75.160, 82.840],
    ["M9", 75.160, 88.173],
    ["M9", 67.160, 77.507],
    ["M9", 67.160, 82.840],
    ["M9", 67.160, 88.173],
    ["M9", 75.160, 177.507],
    ["M9", 75.160, 182.840],
    ["M9", 75.160, 188.173],
    ["M9", 67.160, 177.507],
    ["M9", 67.160, 182.840],
    ["M9", 67.160, 188.173],
    ["M9", 131.160, 27.507],
    ["M9", 131.160, 32.840],
    ["M9", 131.160, 38.173],
    ["M9", 123.160, 27.507],
    ["M9", 123.160, 32.840],
    ["M9", 123.160, 38.173],
    ["M9", 131.160, 127.507],
    ["M9", 131.160, 132.840],
    ["M9", 131.160, 138.173],
    ["M9", 123.160, 127.507],
    ["M9", 123.160, 132.840],
    ["M9", 123.160, 138.173],
    ["M9", 131.160, 227.507],
    ["M9", 131.160, 232.840],
    ["M9", 131.160, 238.173],
    ["M9", 123.160, 227.507],
    ["M9", 123.160, 232.840],
    ["M9", 123.160, 238.173],
    ["M9", 179.160, 77.507],
    ["M9", 179.160, 82.840],
    ["M9", 179.160, 88.173],
    ["M9", 171.160, 77.507],
    ["M9", 171.160, 82.840],
    ["M9", 171.160, 88.173],
    ["M9", 179.160, 177.507],
    ["M9", 179.160, 182.840],
    ["M9", 179.160, 188.173],
    ["M9", 171.160, 177.507],
    ["M9", 171.160, 182.840],
    ["M9", 171.160, 188.173],
    ["M9", 227.160, 27.507],
    ["M9", 227.160, 32.840],
    ["M9", 227.160, 38.173],
    ["M9", 219.160, 27.507],
    ["M9", 219.160, 32.840],
    ["M9", 219.160, 38.173],
    ["M9", 227.160, 127.507],
    ["M9", 227.160, 132.840],
    ["M9", 227.160, 138.173],
    ["M9", 219.160, 127.507],
    ["M9", 219.160, 132.840],
    ["M9", 219.160, 138.173],
    ["M9", 227.160, 227.507],
    ["M9", 227.160, 232.840],
    ["M9", 227.160, 238.173],
    ["M9", 219.160, 227.507],
    ["M9", 219.160, 232.840],
    ["M9", 219.160, 238.173],
    ["M9", 275.160, 77.507],
    ["M9", 275.160, 82.840],
    ["M9", 275.160, 88.173],
    ["M9", 267.160, 77.507],
    ["M9", 267.160, 82.840],
    ["M9", 267.160, 88.173],
    ["M9", 275.160, 177.507],
    ["M9", 275.160, 182.840],
    ["M9", 275.160, 188.173],
    ["M9", 267.160, 177.507],
    ["M9", 267.160, 182.840],
    ["M9", 267.160, 188.173],
    ["M9", 331.160, 27.507],
    ["M9", 331.160, 32.840],
    ["M9", 331.160, 38.173],
    ["M9", 323.160, 27.507],
    ["M9", 323.160, 32.840],
    ["M9", 323.160, 38.173],
    ["M9", 331.160, 127.507],
    ["M9", 331.160, 132.840],
    ["M9", 331.160, 138.173],
    ["M9", 323.160, 127.507],
    ["M9", 323.160, 132.840],
    ["M9", 323.160, 138.173],
    ["M9", 331.160, 227.507],
    ["M9", 331.160, 232.840],
    ["M9", 331.160, 238.173],
    ["M9", 323.160, 227.507],
    ["M9", 323.160, 232.840],
    ["M9", 323.160, 238.173],
    ["M9", 379.160, 77.507],
    ["M9", 379.160, 82.840],
    ["M9", 379.160, 88.173],
    ["M9", 371.160, 77.507],
    ["M9", 371.160, 82.840],
    ["M9", 371.160, 88.173],
    ["M9", 379.160, 177.507],
    ["M9", 379.160, 182.840],
    ["M9", 379.160, 188.173],
    ["M9", 371.160, 177.507],
    ["M9", 371.160, 182.840],
    ["M9", 371.160, 188.173],
]
sources.VSS = [
    ["M9", 31.160, 77.507],
    ["M9", 31.160, 82.840],
    ["M9", 31.160, 88.173],
    ["M9", 23.160, 77.507],
    ["M9", 23.160, 82.840],
    ["M9", 23.160, 88.173],
    ["M9", 31.160, 177.507],
    ["M9", 31.160, 182.840],
    ["M9", 31.160, 188.173],
    ["M9", 23.160, 177.507],
    ["M9", 23.160, 182.840],
    ["M9", 23.160, 188.173],
    ["M9", 79.160, 27.507],
    ["M9", 79.160, 32.840],
    ["M9", 79.160, 38.173],
    ["M9", 71.160, 27.507],
    ["M9", 71.160, 32.840],
    ["M9", 71.160, 38.173],
    ["M9", 79.160, 127.507],
    ["M9", 79.160, 132.840],
    ["M9", 79.160, 138.173],
    ["M9", 71.160, 127.507],
    ["M9", 71.160, 132.840],
    ["M9", 71.160, 138.173],
    ["M9", 79.160, 227.507],
    ["M9", 79.160, 232.840],
    ["M9", 79.160, 238.173],
    ["M9", 71.160, 227.507],
    ["M9", 71.160, 232.840],
    ["M9", 71.160, 238.173],
    ["M9", 127.160, 77.507],
    ["M9", 127.160, 82.840],
    ["M9", 127.160, 88.173],
    ["M9", 119.160, 77.507],
    ["M9", 119.160, 82.840],
    ["M9", 119.160, 88.173],
    ["M9", 127.160, 177.507],
    ["M9", 127.160, 182.840],
    ["M9", 127.160, 188.173],
    ["M9", 119.160, 177.507],
    ["M9", 119.160, 182.840],
    ["M9", 119.160, 188.173],
    ["M9", 175.160, 27.507],
    ["M9", 175.160, 32.840],
    ["M9", 175.160, 38.173],
    ["M9", 167.160, 27.507],
    ["M9", 167.160, 32.840],
    ["M9", 167.160, 38.173],
    ["M9", 175.160, 127.507],
    ["M9", 175.160, 132.840],
    ["M9", 175.160, 138.173],
    ["M9", 167.160, 127.507],
    ["M9", 167.160, 132.840],
    ["M9", 167.160, 138.173],
    ["M9", 175.160, 227.507],
    ["M9", 175.160, 232.840],
    ["M9", 175.160, 238.173],
    ["M9", 167.160, 227.507],
    ["M9", 167.160, 232.840],
    ["M9", 167.160, 238.173],
    ["M9", 231.160, 77.507],
    ["M9", 231.160, 82.840],
    ["M9", 231.160, 88.173],
    ["M9", 223.160, 77.507],
    ["M9", 223.160, 82.840],
    ["M9", 223.160, 88.173],
    ["M9", 231.160, 177.507],
    ["M9", 231.160, 182.840],
    ["M9", 231.160, 188.173],
    ["M9", 223.160, 177.507],
    ["M9", 223.160, 182.840],
    ["M9", 223.160, 188.173],
    ["M9", 279.160, 27.507],
    ["M9", 279.160, 32.840],
    ["M9", 279.160, 38.173],
    ["M9", 271.160, 27.507],
    ["M9", 271.160, 32.840],
    ["M9", 271.160, 38.173],
    ["M9", 279.160, 127.507],
    ["M9", 279.160, 132.840],
    ["M9", 279.160, 138.173],
    ["M9", 271.160, 127.507],
    ["M9", 271.160, 132.840],
    ["M9", 271.160, 138.173],
    ["M9", 279.160, 227.507],
    ["M9", 279.160, 232.840],
    ["M9", 279.160, 238.173],
    ["M9", 271.160, 227.507],
    ["M9", 271.160, 232.840],
    ["M9", 271.160, 238.173],
    ["M9", 327.160, 77.507],
    ["M9", 327.160, 82.840],
    ["M9", 327.160, 88.173],
    ["M9", 319.160, 77.507],
    ["M9", 319.160, 82.840],
    ["M9", 319.160, 88.173],
    ["M9", 327.160, 177.507],
    ["M9", 327.160, 182.840],
    ["M9", 327.160, 188.173],
    ["M9", 319.160, 177.507],
    ["M9", 319.160, 182.840],
    ["M9", 319.160, 188.173],
    ["M9", 375.160, 27.507],
    ["M9", 375.160, 32.840],
    ["M9", 375.160, 38.173],
    ["M9", 367.160, 27.507],
    ["M9", 367.160, 32.840],
    ["M9", 367.160, 38.173],
    ["M9", 375.160, 127.507],
    ["M9", 375.160, 132.840],
    ["M9", 375.160, 138.173],
    ["M9", 367.160, 127.507],
    ["M9", 367.160, 132.840],
    ["M9", 367.160, 138.173],
    ["M9", 375.160, 227.507],
    ["M9", 375.160, 232.840],
    ["M9", 375.160, 238.173],
    ["M9", 367.160, 227.507],
    ["M9", 367.160, 232.840],
    ["M9", 367.160, 238.173],
]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Design review findings brought back into the RTL

[[fault]]
name  = "handshake_one_domain_reset"
patch = "tests/faults/handshake_one_domain_reset.patch"
fails = "bench"

[[fault]]
name  = "eigenvector_phase"
patch = "tests/faults/eigenvector_phase.patch"
fails = "bench"

[[fault]]
name  = "backpressure_ignored"
patch = "tests/faults/backpressure_ignored.patch"
fails = "bench"

[[fault]]
name  = "bist_during_traffic"
patch = "tests/faults/bist_during_traffic.patch"
fails = "bench"

# Own checks, each on a bad input planted in the built layout or netlists

[[fault]]
name    = "skew_late_sink"
build   = "make layout-script SCRIPT=tests/faults/damage_layout.tcl THREADS=2 FAULT_DEF=build/flow/lanes$lanes/final.def FAULT_SCRIPT=tests/faults/skew_late_sink.tcl"
command = "make check-skew NUM_LANES=$lanes"
says    = "CHECK clock_skew_SS FAIL"
needs   = ["build/flow/lanes$lanes/final.def", "build/flow/lanes$lanes/final_SS.spef",
           "build/flow/lanes$lanes/final_FF.spef", "build/flow/lanes$lanes/final_TT.spef"]

[[fault]]
name    = "slvt_swap"
build   = "make layout-script SCRIPT=tests/faults/damage_layout.tcl THREADS=2 FAULT_DEF=build/flow/lanes$lanes/final.def FAULT_SCRIPT=tests/faults/slvt_swap.tcl"
command = "make check-slvt NUM_LANES=$lanes"
says    = "CHECK slvt_share FAIL"
needs   = ["build/flow/lanes$lanes/final.def", "build/flow/lanes$lanes/final_TT.spef"]

[[fault]]
name    = "gating_bypass"
build   = "make layout-script SCRIPT=tests/faults/damage_layout.tcl THREADS=2 FAULT_DEF=build/flow/lanes$lanes/final.def FAULT_SCRIPT=tests/faults/gating_bypass.tcl"
command = "make check-gating NUM_LANES=$lanes"
says    = "CHECK clock_gating FAIL"
needs   = ["build/flow/lanes$lanes/final.def", "build/flow/lanes$lanes/final_TT.spef"]

[[fault]]
name    = "idle_macro_enabled"
build   = "python3 tests/faults/damage_netlist.py build/flow/lanes$lanes/final.v u_phase_generator.u_table_sram.g_macro.u_macro ce_in high"
command = "make check-idle-macros NUM_LANES=$lanes"
says    = "CHECK idle_macros FAIL"
needs   = ["build/flow/lanes$lanes/final.v"]

[[fault]]
name    = "netlist_doubled"
build   = "cat build/synth/lanes$lanes/tfoe.v build/synth/lanes$lanes/tfoe.v > build/synth/lanes$lanes/doubled.v && mv build/synth/lanes$lanes/doubled.v build/synth/lanes$lanes/tfoe.v"
command = "make check-utilization NUM_LANES=$lanes"
says    = "CHECK utilization FAIL"
needs   = ["build/flow/lanes$lanes/final.def", "build/synth/lanes$lanes/tfoe.v"]

# The placed layout is taken as built (make -o), because the copy lacks the
# checkpoints from which make would otherwise place it again.
[[fault]]
name    = "macro_rotated"
build   = "make layout-script SCRIPT=tests/faults/damage_layout.tcl THREADS=2 FAULT_DEF=build/flow/lanes$lanes/3_place.def FAULT_SCRIPT=tests/faults/macro_rotated.tcl"
command = "make -o build/flow/lanes$lanes/3_place.odb check-floorplan NUM_LANES=$lanes"
says    = "placed R90, neither R0 nor MY"
needs   = ["build/flow/lanes$lanes/3_place.def", "build/flow/lanes$lanes/2_floorplan.rpt"]

[[fault]]
name    = "valid_without_reset"
build   = "python3 tests/faults/damage_netlist.py build/flow/lanes$lanes/final.v u_output.corr_tvalid* D pin:QN"
command = "make check-four-state NUM_LANES=$lanes"
says    = "CHECK four_state FAIL"
needs   = ["build/flow/lanes$lanes/final.v"]

# The scan and BIST faults damage the final netlist only, so that the chains
# traced from the DEF and the delays stay those of the clean layout and the
# timed runs find the damage.
[[fault]]
name    = "scan_hop_looped"
build   = "python3 tests/faults/damage_netlist.py build/flow/lanes$lanes/final.v 'u_output.fifo_space?3?*' SI pin:QN"
command = "make check-scan NUM_LANES=$lanes"
says    = "CHECK scan_shift FAIL"
needs   = ["build/flow/lanes$lanes/final.v", "build/flow/lanes$lanes/final.def",
           "build/flow/lanes$lanes/final_SS.spef", "build/flow/lanes$lanes/final_FF.spef",
           "build/flow/lanes$lanes/final_TT.spef"]

[[fault]]
name    = "bist_flag_stuck"
build   = "python3 tests/faults/damage_netlist.py build/flow/lanes$lanes/final.v 'u_memory_bist.bist_fail?9?*' D low"
command = "make check-bist NUM_LANES=$lanes BIST_RUNS='pass snapshot'"
says    = "CHECK memory_bist FAIL"
needs   = ["build/flow/lanes$lanes/final.v", "build/flow/lanes$lanes/final.def",
           "build/flow/lanes$lanes/final_SS.spef", "build/flow/lanes$lanes/final_FF.spef",
           "build/flow/lanes$lanes/final_TT.spef"]

# The power logs of the own checks stand as built (make -o), since the copy
# lacks the activity dumps. Release runs only, because make signoff runs the
# own checks beside the whole run, so their logs may not exist yet there.
[[fault]]
name    = "idle_power_high"
build   = "cp tests/faults/power/idle.log build/checks/power/idle.log.new && mv build/checks/power/idle.log.new build/checks/power/idle.log"
command = "make check-power -o build/checks/gate.f -o build/checks/gate/macro_probes.sv -o build/checks/gate/idle.log -o build/checks/gate/quarter.log -o build/checks/gate/workload.log -o build/checks/gate/idle.vcd -o build/checks/gate/quarter.vcd -o build/checks/gate/workload.vcd"
says    = "CHECK power FAIL"
release = true
