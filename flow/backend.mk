# clock tree
# the SDC is read again after the tree, so that port delays count from the registers' mean arrival
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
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
