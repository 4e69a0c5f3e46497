# Timing repair with the tree built

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
