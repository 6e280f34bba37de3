kind = "block"
kit = "asap7"
cells = 144000                 # ceiling: twice the 72,000 estimate

[limits]
ir_drop_pct = 1.0            # of the 3% on VDD and VSS; 2.0% is the top's

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]                        # drop-analysis loads at one access per cycle
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138           # 1.2288 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0              # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "projection_lane_cycles"
value = "bench_projection_cycles * bench_lanes"
max = 550000                   # about 524,288 lane-cycles for the projection pass

[[goal]]
figure = "die_area_um2"
max = 55700                    # outline at 63% utilization: 330.048 x 168.480 um at RTL freeze
