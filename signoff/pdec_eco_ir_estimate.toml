# Power and static drop of the ECO level while signoff stops on the register
# file's zero macro_mw in the specification's limits. Every value is the
# specification's but that one, which is 0.001 mW here instead of 0.0.
include = ["signoff/pdec.bumps.toml", "signoff/pdec.common.toml"]
kind = "block"
kit = "asap7"
cells = 240000

[files]
synth = "build/pdec/synth/pdec.v"
odb = "build/pdec_eco/final/pdec.odb"
gds = "build/pdec_eco/final/pdec.gds"

[limits]
ir_drop_pct = 2.4

[timing]
max_delay_ns = 0.937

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

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 0.001
workload = "test=virus"

[[goal]]
figure = "bench_throughput_pct"
min = 95

[[goal]]
figure = "die_area_um2"
max = 48600
