# Schwerin-SCP A0 revision: base hold uncertainty and transition limit,
# from the block implementation specification. Included with scp.limits.toml.

kind = "block"
kit = "asap7"

[timing]
# data-net max transition at base
max_slew_ns = 0.150

# clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.033]

# scan shift: every clock runs at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]
