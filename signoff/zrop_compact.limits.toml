kind = "block"
kit = "asap7"

# Die-cost derivative of zrop at 1.0 GHz with the function of release 1.1, on
# a smaller outline. The same netlist size as zrop, about 58,000 synthesized
# cells and 71,000 placed; the ceiling keeps synthesis settings from growing
# it by more than half again.
cells = 100000

[limits]
ir_drop_pct = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Ring ports in func mode, and every port in scan shift, at 40% of their clock's period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SUPPLY
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 8.0
fakeram7_64x256 = 6.0

# THROUGHPUT AND HIT LATENCY
[[goal]]
figure = "bench_hit_throughput_pct"
min = 100

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# OUTLINE
# 60% starting utilization at about 1.6:1 gives a die of about 42,200 um2 on
# the ECO 1 netlist; the goal allows 1% more cell area than that netlist has,
# and stays 12% under the 1.0 outline of 48,505 um2.
[[goal]]
figure = "die_area_um2"
max = 42700
