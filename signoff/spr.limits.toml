# spr.limits.toml
# Targets of the string and palette reconstruction unit (specification)

kind  = "block"
kit   = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3                     # per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x32 = 1.5      # each active SRAM
macro_mw.fakeram7_128x64 = 1.5

# Clocks, scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports, scan shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Ports, functional mode
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "fab_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "fab_out_*"
modes     = ["func"]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "fab_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Throughput: 1,600 cycles a CTU at four lanes, scaled with the lane count
[[goal]]
figure = "ctu_lane_cycles"
value  = "bench_ctu_cycles * bench_lanes"
max    = 6400

# Outline at RTL freeze: 171.018 x 143.370 um, 1.2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 24519
