# Ozona-BPS, flat macro, 1.2 GHz grade: the specification's limits
kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: about 1.5 times the 64,800 synthesized for release 1.1

[limits]
ir_drop_pct = 2.5                   # per rail: 3%, less 0.44% in the M7 straps and V7 arrays that the analysis feeds ideally

[routing]
top_layer        = "M7"             # M8 and M9 carry the top's grid
top_supply_layer = "M7"

# Core clock, functional: 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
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

# SRAM power scaled from 1.125 GHz to 1.2 GHz
[power]
macro_mw.fakeram7_64x256 = 5.34
macro_mw.fakeram_256x64  = 3.2

# Sustained throughput: one vector every 528 cycles
[[goal]]
figure = "bench_vector_cycles"
max    = 528

# Outline of releases 1.0 and 1.1, kept so that the grade drops into the same place
[[goal]]
figure = "die_width_um"
min    = 208.00
max    = 208.02

[[goal]]
figure = "die_height_um"
min    = 149.79
max    = 149.81
