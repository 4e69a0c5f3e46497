# Bank partition, final revision (run with -D variant=final)
include = "signoff/eresma_bank.toml"

# The final revision keeps the base's outline and pins, read from the routed base bank
[frozen]
start = "build/bank/base/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is built in the base's outline with the same pins, so the top and its neighbours see one bank"
