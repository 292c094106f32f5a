# Schwerin-SCP B1 revision: a metal-only change on B0, held to the same
# raised hold uncertainty and tightened transition limit as B0, from the block
# implementation specification. Included with scp.limits.toml by the B1
# configuration.

kind = "block"
kit = "asap7"

[timing]
# data-net max transition after the late change, as in B0
max_slew_ns = 0.110

# clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.033]

# scan shift: every clock runs at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]
