# Eresma-BTB bank partition: limits from the requirements
kind = "block"
kit = "asap7"
cells = 40000                      # twice the bank's estimate of 20,000

[timing]
max_delay_ns = 1.111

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

[limits]
ir_drop_pct = 0.5                  # the bank's share of 2% per rail; the top takes 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# Outline frozen at RTL freeze: 119.718 x 99.9 um, sized for 55% with the final netlist
[[goal]]
figure = "die_area_um2"
max = 11960
