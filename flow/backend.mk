# HCU settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The tree is built without the stock repair, because the port budgets
# follow the tree: cts_finish.tcl hangs the macros on the register tree,
# reads the constraints again and then repairs setup and hold.
export PRE_CTS_TCL = $(HCU_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(HCU_ROOT)/flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# repair margins (ps)
# Hold keeps 10 ps over the uncertainty, because the block's hold is
# 4 to 6 ps worse once it is timed flat with the chip around it.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Setup repair works on the worst fifth of the failing endpoints' total
# slack. At 100% the repair after the tree spent 30 minutes on 500
# endpoints without moving the worst one.
export TNS_END_PERCENT = 20
export SKIP_REPORT_METRICS = 1

# global routing
# The stock repair after global routing has no limit on its setup moves, so
# grt_repair.tcl takes its place.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HCU_ROOT)/flow/scripts/grt_repair.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(HCU_ROOT)/flow/scripts/final_prepare.tcl
