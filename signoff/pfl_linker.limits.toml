# pfl_linker: the specification's limits for the one signed-off level

kind  = "block"
kit   = "ihp-sg13g2"
cells = 210000                      # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer        = "Metal5"         # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 6.4                  # longest bound on a crossing or asynchronous input

# functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.451              # 155 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name      = "trk_*"
modes     = ["func"]
input_ns  = [0.0, 2.6]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "clu_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "cand_*"
modes     = ["func"]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# scan shift: every timed port, scan ports included, 40% of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# clocks, resets and the scan ports in functional mode
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 20

# throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_event_interval_cycles"
max    = 128

[[goal]]
figure = "bench_latency_cycles"
max    = 224

# all fourteen SRAM macros placed
[[goal]]
figure = "macro_area_um2"
min    = 969000

# outline: a 3:2 rectangle, wider than tall
[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51

# outline at 58% starting utilization (synthesized cells, flip-flops at their
# scan twins' size, plus macros, over the core), fixed at the RTL freeze:
# 2,775.84 x 1,852.20 um = 5,141,411 um2, within rounding to rows and sites.
# A netlist that needs more room than that outline holds takes a new outline
# at 58% starting utilization of its own frozen netlist, up to 7,000,000 um2
# (about 0.9 mm2 more of synthesized cells than the release 2.3 netlist)
[[goal]]
figure = "die_area_um2"
min    = 5100000
max    = 7000000
