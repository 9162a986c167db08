kind = "block"
kit = "asap7"

# Speed grade of zrop at 1.1 GHz on the same outline, with the function of
# release 1.1. Twice the specification's estimate of about 50,000 placed
# instances, as for zrop; the block synthesizes to about 58,000 cells.
cells = 100000

[limits]
ir_drop_pct = 3.0

# CLOCKS
[[timing.clock]]
# 0.908 ns splits into two equal halves at the bench's 1 ps precision.
name = "clk"
modes = ["func"]
period_ns = 0.908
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
# The neighbours' delays stay as at 1.0 GHz, so the block keeps less of
# the shorter period at its ports.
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

# Macro power at 8 and 6 mW a macro at 1.0 GHz, raised with the clock.
[power.macro_mw]
fakeram_256x128 = 8.8
fakeram7_64x256 = 6.6

# THROUGHPUT AND HIT LATENCY
[[goal]]
figure = "bench_hit_throughput_pct"
min = 100

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# OUTLINE
# Frozen at RTL freeze from 52% starting utilization at 1.6:1: die 277.236 x 174.960 um.
[[goal]]
figure = "die_area_um2"
max = 48506
