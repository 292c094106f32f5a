# Schwerin-SCP B0 revision: the raised hold uncertainty and the tightened
# transition limit of the late change, from the block implementation
# specification. Included with scp.limits.toml by the B0 configuration.

kind = "block"
kit = "asap7"

[timing]
# data-net max transition after the change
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
