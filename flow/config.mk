# HCU flow settings

HCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = hcu
export DESIGN_NICKNAME = hcu
export PLATFORM = asap7

# design sources, package first
export VERILOG_FILES = $(HCU_ROOT)/rtl/hcu_pkg.sv \
  $(filter-out $(HCU_ROOT)/rtl/hcu_pkg.sv,$(sort $(wildcard $(HCU_ROOT)/rtl/hcu*.sv)))
export SDC_FILE = $(HCU_ROOT)/flow/sdc/func.sdc

# The flow reads the functional constraints with scan_en and test_mode free,
# so that scan shift paths also get hold repair.
export HCU_TEST_FREE = 1

# macros: the register file has only a typical view, used at every corner
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# libraries
# LVT is the main flavour. RVT is loaded because the clock gate wrapper
# instantiates ICGx1_ASAP7_75t_R. SLVT is left to repair and is counted in
# the reports against its 28% share.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(HCU_ROOT)/flow/scripts/synth.tcl

# The stock FAx1/HAxp5 adder map is slow on the 32-bit forwarding adders at
# SS, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The outline is fixed: a core of 148.608 x 222.480 um, sized at RTL freeze
# for 56% utilization of the scan netlist at 1.5:1, inside a 2.16 um margin,
# so the die is 152.928 x 226.800 um.
export HCU_CORE_WIDTH = 148.608
export HCU_CORE_HEIGHT = 222.480
export HCU_CORE_MARGIN = 2.16
export HCU_LANE_CHANNEL = 24.04
export PRE_FLOORPLAN_TCL = $(HCU_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HCU_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HCU_ROOT)/flow/scripts/macro_place.tcl
export PDN_TCL = $(HCU_ROOT)/flow/scripts/pdn.tcl
# pdngen cuts the M8 straps at the macro columns; this joins them again
export POST_PDN_TCL = $(HCU_ROOT)/flow/scripts/pdn_bridge.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(HCU_ROOT)/flow/scripts/io_place.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HCU_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(HCU_ROOT)/flow/scripts/place_checks.tcl
# Placement ends with a setup repair, which the stock flow leaves to CTS.
export POST_DETAIL_PLACE_TCL = $(HCU_ROOT)/flow/scripts/place_repair.tcl
export HCU_SDC_DIR = $(HCU_ROOT)/flow/sdc

# routing layers: signals on M1 to M7, supply straps on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing: the register file ships no GDS
export GDS_ALLOW_EMPTY = fake.*
