# ----------------------------------------------------------------------------
# tfoe_1500.toml
# Sign-off configuration of the block's 1.5 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/tfoe_1500.limits.toml", "signoff/tfoe_common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The grade's core period of 666.7 ps, the one the layout is built for. The
# benches are cycle-exact and run at design.json's 0.74 ns, except the power
# workload below.
[[mode]]
name = "func"
sdc  = ["constraints/tfoe_func.sdc"]
vars = { CORE_PERIOD_PS = "666.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/tfoe_shift.sdc"]
vars = { CORE_PERIOD_PS = "666.7" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The testbench takes the first period_ns that it is given, so this one
# comes ahead of design.json's, which sign-off adds last.
[power]
workload = "test=workload +period_ns=0.6667"
