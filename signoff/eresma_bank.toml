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
