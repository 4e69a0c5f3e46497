# Bank partition, one configuration for both revisions (-D variant=final)
include = "signoff/eresma_bank.limits.toml"
name = "eresma_bank-$variant"
design = "designs/eresma_bank_$variant.json"
patience = 3

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/bank/$variant/results/1_2_yosys.v"
odb = "build/bank/$variant/results/$stage.odb"
gds = "build/bank/$variant/results/$stage.gds"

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

# The chains end on lockup latches that open at the falling edge of clk
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.300]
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
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.0]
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
reason = "the RTL ties scan_out low, and the flow stitches four chains by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, on the launching flop's clock, where a chain changes clock and where it leaves the bank"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp", "lookup_target[0]", "lookup_target[1]"]
reason = "every AXI4-Lite response is OKAY, and a target is word aligned, so its bits 1:0 are zero"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]",
         "axi_wdata[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]",
         "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
         "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
         "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
         "axi_wdata[31]",
         "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
         "lookup_addr[0]", "lookup_addr[1]", "lookup_addr[4]", "lookup_addr[5]"]
reason = "bank registers are word aligned and writable only in bit 0; lookup address bits 1:0 are ignored, and bits 5:4 select the bank in the top"

# A candidate issued beside a queue drop or discard shows only at the bench's queue checks
[[fault]]
patch = "tb/faults/queue_issue_beside_drop.patch"
fails = "bench"
