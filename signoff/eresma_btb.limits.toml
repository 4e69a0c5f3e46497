# Eresma-BTB top level: limits from the requirements
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000

[timing]
max_delay_ns = 1.111               # bound on a reset synchronizer's input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.222                  # 450 MHz, divided from clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.5                  # the top's share of 2% per rail; the banks take 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_insertions_per_kcycle"
min = 1500                         # three insertions every two cycles

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# Outline frozen at RTL freeze: the L's 447.12 x 223.56 um box, set by the bank's height and one 12 um channel
[[goal]]
figure = "die_area_um2"
max = 99959
