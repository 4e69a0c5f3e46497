# Top level, one configuration for both revisions (-D variant=final)
include = "signoff/eresma_btb.limits.toml"
name = "eresma_btb-$variant"
design = "designs/eresma_btb_$variant.json"
patience = 4

[vars]
variant = "base"
top_stage = "6_final"
bank_stage = "6_final"

[files]
synth = "build/top/$variant/results/1_2_yosys.v"
odb = "build/top/$variant/results/$top_stage.odb"
gds = "build/top/$variant/results/$top_stage.gds"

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
gds = "build/bank/$variant/results/$bank_stage.gds"
lib = { slow = "build/bank/$variant/abstract/eresma_bank_slow.lib", typical = "build/bank/$variant/abstract/eresma_bank_typical.lib", fast = "build/bank/$variant/abstract/eresma_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/eresma_btb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eresma_btb.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own flops join the chains after placement, between bank 3's scan outputs and the scan_out ports, with a port buffer on every chain and an inverter on a chain of odd length"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain of the top changes between clk and clk_axi"

[[allow]]
what = "constant_output"
names = ["lookup_target[0]", "lookup_target[1]", "axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "a target is word aligned, so its bits 1:0 are zero, and every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["fill_addr[0]", "fill_addr[1]", "fill_addr[2]", "fill_addr[3]", "fill_addr[4]", "fill_addr[5]", "lookup_addr[0]", "lookup_addr[1]"]
reason = "a fill line is 64-byte aligned and an instruction 4-byte aligned, so these address bits carry nothing that the design uses"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
reason = "asynchronous reset pins, each into a two-flop synchronizer on clk"

# A candidate issued beside a queue drop or discard shows only at the bench's queue checks
[[fault]]
patch = "tb/faults/queue_issue_beside_drop.patch"
fails = "bench"
