# Top level, final revision (run with -D variant=final)
include = "signoff/eresma_btb.toml"

# The final revision keeps the base's outline and pins, read from the routed base top
[frozen]
start = "build/top/base/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is built in the base's outline with the same pins, so the fetch and fill neighbours need no change"
