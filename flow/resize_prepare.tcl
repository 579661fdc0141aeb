source $::env(FLOW_SCRIPTS)/scan_enable.tcl

# fanout bound
# a BUFx10 that repair left with 100 loads over 90 um met the slew limit at placement and broke it after
# detailed routing once the router put its wire on M2 and M3 (run 20), so nets are split into short ones
set_max_fanout 32 [current_design]
