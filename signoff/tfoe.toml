# ----------------------------------------------------------------------------
# tfoe.toml
# Sign-off configuration of the block at 1.35 GHz
# ----------------------------------------------------------------------------

include = ["signoff/tfoe.limits.toml", "signoff/tfoe_common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The layout is the 1.5 GHz grade's. This configuration times it at the
# mission's core period of 740 ps, which the constraints take from
# CORE_PERIOD_PS, so that slack, power and drop are those of the 1.35 GHz
# part. The benches run clk_core at design.json's 0.74 ns.
[[mode]]
name = "func"
sdc  = ["constraints/tfoe_func.sdc"]
vars = { CORE_PERIOD_PS = "740" }

[[mode]]
name = "shift"
sdc  = ["constraints/tfoe_shift.sdc"]
vars = { CORE_PERIOD_PS = "740" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
