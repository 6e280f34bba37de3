kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the 28,000 estimate

[limits]
ir_drop_pct = 2.0            # of the 3% on VDD and VSS; 1.0% is the partition's; VDDPLL 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                        # drop-analysis loads at one access per cycle
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.core_pll = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138           # 1.2288 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 1.0172           # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 26.041           # 38.4 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0              # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chest_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "csi_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "fe_rst_n"
modes = ["func"]
input_ns = [0.0, 0.460]

[[goal]]
figure = "die_area_um2"
max = 299100                   # 2:1 outline of four partitions and the strips: 773.280 x 386.640 um at RTL freeze
