# clock tree
# the SDC is read again after the tree, so that port delays count from the registers' mean arrival
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
# leaves of about 20 registers on the smallest buffer that drives them (BUFx8), no dummy loads:
# BUFx12 leaves of 13 registers and the 1,095 dummy loads took 11.4 of the tree's 14.4 mW
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx12_ASAP7_75t_L \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
	-sink_clustering_size 20 -dont_use_dummy_load
# the flow sees both corners at once, and sign-off one at a time
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
# delay cells freed for the hold pass alone
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# finishing
# the SRAM views have no layout, so the GDS keeps them as empty cells
export GDS_ALLOW_EMPTY = fakeram.*
# sign-off runs the drop analysis against the block's feed points
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_prepare.tcl
