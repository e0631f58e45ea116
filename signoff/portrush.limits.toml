# Portrush-XLT sign-off limits, from the block implementation specification
kind = "block"
kit = "asap7"

# Planned size is about 86,000 instances with two lanes; synthesis settings
# alone move the count by half, so this ceiling is twice the estimate.
cells = 172000

[limits]
# Static drop under 3% per rail at 1.25 times peak power. Static drop is
# linear in load current, so at the measured peak it must stay under 2.4%.
ir_drop_pct = 2.4

[timing]
max_delay_ns = 2.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.021]

# Scan shift drives every clock port at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# North edge (ingress windows) and south edge (deparser). The specification
# gives 285 ps for window inputs and 320 ps for deparser outputs; the ready
# signals running the other way on each link take the same budgets.
[[timing.port]]
name = ["ing*", "dep*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

# West edge, AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power counted for IR, per instance
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 3.0

# Throughput: each lane takes one pass per cycle, 1.4 G passes/s at 1.40 GHz,
# so two lanes give 2.8 G passes/s. The figure is the slower lane's rate.
[[goal]]
figure = "bench_lane_pass_rate_gps"
min = 1.4

# A pass completes within 16 cycles, input register to output register
[[goal]]
figure = "bench_pass_latency_cycles"
max = 16

# The outline is fixed at RTL freeze: a die of 486.000 x 166.320 um, the 3:1
# outline that the synthesised area gave at 62% starting utilisation. The
# block must sign off within it.
[[goal]]
figure = "die_area_um2"
max = 80832
