# Bank partition, one configuration for both revisions (-D variant=final)
include = "signoff/eresma_bank.limits.toml"
name = "eresma_bank-$variant"
design = "designs/eresma_bank_$variant.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/bank/$variant/results/1_2_yosys.v"
odb = "build/bank/$variant/results/6_final.odb"
gds = "build/bank/$variant/results/6_final.gds"

# Port budgets of the bank, from the specification's timing budgets
# The AXI-domain reset comes from the top's reset register on clk
[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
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
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eresma_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eresma_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
