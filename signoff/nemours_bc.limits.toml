# Nemours-BC sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                  # twice the estimate of 50,000 standard cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M7"         # M8 and M9 carry the chip's power

[power]
# Each 256x256 is taken at 4 mW when active. Its Liberty gives about 3.0 mW at
# a running clock (1.345 pJ a clock edge, 0.129 mW leakage), so 1.0 mW is added.
# The 64x256's Liberty gives about 3.0 mW, above its stated 1.5 mW: nothing added.
macro_mw.fakeram7_256x256 = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375              # 1.0667 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface and mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]        # s_axis_tready
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.420]         # m_axis_tready
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Memories at full size: nine 256x256 and one 64x256
[[goal]]
figure = "macro_area_um2"
min = 26693.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_cycles_per_timestep"
max = 1000

# Outline at the 53% starting utilization over the L, fixed at RTL freeze:
# a bounding box of 321.84 x 253.8 um with a 144.84 x 126.9 um notch
[[goal]]
figure = "die_area_um2"
max = 81700
