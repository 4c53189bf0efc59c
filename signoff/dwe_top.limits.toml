kind = "block"
kit = "asap7"
cells = 18000                       # twice the top's own estimate of 9,000

[limits]
ir_drop_pct = 2.5                   # top share of the 3% budget; each partition holds 0.5

[routing]
top_layer = "M7"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                     # 400 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.075]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS, BOTH MODES
# Each interface's budget holds for its signals in both directions.
[[timing.port]]
name = ["mesh_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fill_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["pix_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "hclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
# Printed by the workload run of the top-level bench as FIGURE lines. Setup
# evaluates one pixel per cycle (SETUP_PIXELS = 1), and output throughput
# scales with it: 1 pixel per cycle on hits and at 4:1, where the four lanes
# issue 4 probes per cycle.
[[goal]]
figure = "bench_hit_pixels_per_kcycle"
min = 990

[[goal]]
figure = "bench_aniso4_pixels_per_kcycle"
min = 990

[[goal]]
figure = "bench_aniso4_probes_per_kcycle"
min = 3960

# OUTLINE
# Bounding box of the L at RTL freeze, from the partitions at their starting
# utilization (lane 119.1 x 95.0 um at 44%, setup at one pixel per cycle at
# 52%), the notch bound H >= 222.9 um, the upper row beside the notch and
# W = 2H: about 103,000 um2 at setup's estimate. The ceiling holds setup up
# to about 144 um wide.
[[goal]]
figure = "die_area_um2"
max = 112000

# POWER
# Sign-off's power on the bench's workload run at TT, release 1.1. Was
# 133.39 mW in release 1.0, with the partitions at their own runs' power.
[[goal]]
figure = "power_mw"
max = 113.0
