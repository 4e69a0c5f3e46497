# Top level, one configuration for both revisions (-D variant=final)
include = "signoff/eresma_btb.limits.toml"
name = "eresma_btb-$variant"
design = "designs/eresma_btb_$variant.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/top/$variant/results/1_2_yosys.v"
odb = "build/top/$variant/results/6_final.odb"
gds = "build/top/$variant/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "eresma_bank"
lef = "build/bank/$variant/abstract/eresma_bank.lef"
gds = "build/bank/$variant/results/6_final.gds"
lib = { slow = "build/bank/$variant/abstract/eresma_bank_SS.lib", typical = "build/bank/$variant/abstract/eresma_bank_TT.lib", fast = "build/bank/$variant/abstract/eresma_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/eresma_btb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eresma_btb.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the chains after placement"
