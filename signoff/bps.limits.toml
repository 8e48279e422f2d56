# Ozona-BPS, flat macro: the specification's limits
kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: about 1.5 times the 64,500 synthesized at LANES = 3

[limits]
ir_drop_pct = 3                     # per rail

[routing]
top_layer        = "M7"             # M8 and M9 carry the top's grid
top_supply_layer = "M7"

# Core clock, functional: 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.888
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Results interface: the uplink scheduler sits across the die
[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# SRS and configuration stream, reset and scan: the estimator abuts the west edge
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64  = 3.0

# Sustained throughput: one vector every 528 cycles
[[goal]]
figure = "bench_vector_cycles"
max    = 528

# Outline fixed at RTL freeze: 208.07 x 149.80 um die, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 30860
max    = 31480

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.35
max    = 1.45
