# ----------------------------------------------------------------------------
# tfoe_1500.limits.toml
# Sign-off limits of the estimator block, 1.5 GHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.6667

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["clk_test"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["*"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.022]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# snapshot, corrected snapshot and report streams
[[timing.port]]
name      = ["snap_*", "corr_*", "rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.330]

# scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every other port
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Power grid and routing
# ----------------------------------------------------------------------------

# Static drop scales with current, so 2.4% at full-load power is 3% at 1.25 times it.
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Cycles per user in the sustained workload, scaled to four lanes.
[[goal]]
figure = "user_cycles_four_lanes"
value  = "bench_user_cycles * bench_lanes / 4"
max    = 16000

# Users in a 500 us slot at this grade's clock, with the lanes as built.
# Two lanes at 28,813 cycles a user give 26.0 at 1.5 GHz and 23.4 at 1.35 GHz.
[[goal]]
figure = "users_per_slot"
value  = "500000 / (bench_user_cycles * period_ns)"
min    = 26

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: a 1.5:1 die of 398.52 x 265.68 um, which puts the
# frozen netlist's cells and macros at 62% of the core.
[[goal]]
figure = "die_area_um2"
min    = 105878
max    = 105879

