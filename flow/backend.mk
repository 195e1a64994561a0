# HCU settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The tree is built without the stock repair, because the port budgets
# follow the tree: cts_finish.tcl hangs the macros on the register tree,
# reads the constraints again and then repairs setup and hold.
export PRE_CTS_TCL = $(HCU_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(HCU_ROOT)/flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built on the port nets alone. cts_prepare.tcl has cloned the
# clock gates and put the free-running flip-flops on leaf buffers, so the
# tree's sinks are about 1,950 cells of one delay each, clustered 16 to a
# leaf buffer within 40 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {clk reg_clk} \
  -buf_list {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 40

# repair margins (ps)
# Hold keeps 10 ps over the uncertainty, because the block's hold is
# 4 to 6 ps worse once it is timed flat with the chip around it.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Setup repair works on the worst fifth of the failing endpoints' total
# slack. At 100% the repair after the R2 tree spent 30 minutes on 500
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
