# Constraints of one mode, written back from the routed level for the hand-off

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Our port delays count from the mean clock arrival of the built tree, through a helper of the
# sign-off tool. Written back by the timer, each delay names its reference register instead, so
# the file stands alone.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
