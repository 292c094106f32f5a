# Schwerin-SCP block limits common to both revisions, from the block
# implementation specification. Level scp, modes func and shift, clocks
# core_clk and hclk. The revision's clock uncertainty and transition limit
# stand in its own file (scp_a0 for the A0 base figures).

kind = "block"
kit = "asap7"

# ceiling: twice the planned size of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[timing]
# longest bound on a crossing or an asynchronous input: one core_clk period
max_delay_ns = 1.111

# port budgets, functional mode, by edge

# west: bundle intake
[[timing.port]]
name = "bundle_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# east: vector engine abuts
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# south: local SRAM arbiter across the core
[[timing.port]]
name = "lmem_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# north: AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# north: scan ports while the block runs its function
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clock and reset ports, which carry no budget
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift: every port, against the 10 ns tester clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# macro power for IR analysis
[power]
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram7_128x64 = 0.7
macro_mw.fakeregfile_64x64 = 0.7

# sustained rate: one bundle in and one vector instruction out per cycle
[[goal]]
figure = "bench_bundles_per_cycle"
min = 0.99

[[goal]]
figure = "bench_vec_per_cycle"
min = 0.99

# outline fixed at RTL freeze: core 184.68 x 115.56 um (1.6 times as wide as
# tall, 54% of it synthesized cells and macros), die 186.84 x 117.72 um
[[goal]]
figure = "die_area_um2"
min = 21990.0
max = 22000.0
