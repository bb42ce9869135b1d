kind = "block"
kit = "asap7"
cells = 240000                 # twice the 120,000 cells that synthesis gives at three lanes

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload's power

[timing]
max_delay_ns = 0.937

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
# The chip's clock tree drives clk from a strong buffer, not a data driver.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]        # memory controller, north edge
output_ns = [0.0, 0.375]       # DMA engine, south edge
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]        # same share of the cycle as in func
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM POWER AT ONE ACCESS A CYCLE
# The power check adds macro_mw to the Liberty model's own power, which is
# about 3.0 mW a clock pin at one access a cycle. The 256x128 and 256x64
# macros so total the specified 9 and 5 mW. The 64x64 register file's model
# alone draws about 5.9 mW with both ports clocked, above the specified 3 mW,
# so it gets only 0.001 mW, since the power check takes no zero.
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 0.001

# THROUGHPUT
[[goal]]
figure = "bench_throughput_pct"
min = 95

# OUTLINE
# Fixed at RTL freeze: 440.6 x 110.2 um, 53% utilisation at the start.
[[goal]]
figure = "die_area_um2"
max = 48600
