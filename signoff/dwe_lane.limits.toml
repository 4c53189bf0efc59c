kind = "block"
kit = "asap7"
cells = 48000                       # twice the partition's estimate of 24000

[limits]
ir_drop_pct = 0.5                   # partition share of the 3% budget; the top holds 2.5

[power]
macro_mw = { fakeram_256x64 = 2.0 }

[routing]
top_layer = "M6"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# POWER
# Sign-off's power on the bench's workload run at TT, release 1.1. Was
# 25.21 mW in release 1.0, of which 19.95 mW in the four macros.
[[goal]]
figure = "power_mw"
max = 21.9
