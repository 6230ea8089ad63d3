# rxl_top: the specification's limits for the receive buffer block

kind = "block"
kit  = "asap7"

# Synthesised size ceiling: twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# SRAM power for IR analysis, as the specification assumes
[power.macro_mw]
fakeram_256x128  = 4.0
fakeram_256x64   = 2.5
fakeram7_256x32  = 1.5

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["lclk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 3.333
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name           = ["sclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = ["lrx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["lcr_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]
load_ff   = 5.0

[[timing.port]]
name      = ["fcr_*", "eg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.500]
output_ns = [0.0, 1.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- ports, scan shift mode
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_link_halves_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_release_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_lines_per_kcycle"
min    = 500

[[goal]]
figure = "bench_latency_cycles"
max    = 8

# ---------------------------------------------------------------- outline at RTL freeze
# 2:1 with the south edge long, 52% starting utilization: die 314.82 x 158.49 um
[[goal]]
figure = "die_area_um2"
max    = 49896
