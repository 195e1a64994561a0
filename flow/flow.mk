# HCU flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/hcu/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/hcu/base
FLOW_KEYS := $(FLOW_WORK)/keys
FLOW_CONFIG := flow/config.mk
FLOW_BACKEND_CONFIG := flow/backend.mk

# Yosys maps flops to DFFHQx4, which has no scan twin. RVT is kept out of
# synthesis and repair: the clock gate cell that the RTL instantiates and
# the clock moves of the Vt round (eco4.tcl) use it. The platform sets
# DONT_USE_CELLS with '=', so the list must come from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The stages from the clock tree on read backend.mk, which adds their
# settings to config.mk without changing the earlier stages' keys.
ORFS_BACKEND = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_BACKEND_CONFIG)

# Detailed routing runs alone and takes most of the flow's time, so it gets
# 14 threads. Its settings are in route.mk.
FLOW_ROUTE_CONFIG := flow/route.mk
ORFS_ROUTE = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_ROUTE_CONFIG) NUM_CORES=14

# stage inputs
FLOW_SYNTH_INPUTS = $(sort $(wildcard rtl/hcu*.sv)) $(sort flow/config.mk $(FLOW_CONFIG)) \
  flow/scripts/synth.tcl flow/sdc/func.sdc
FLOW_FLOORPLAN_INPUTS = flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl \
  flow/scripts/macro_place.tcl flow/scripts/pdn.tcl flow/scripts/pdn_bridge.tcl \
  flow/scripts/pdn_halo_straps.tcl
FLOW_PLACE_INPUTS = flow/scripts/io_place.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/place_checks.tcl flow/scripts/place_repair.tcl flow/sdc/shift.sdc
FLOW_CTS_INPUTS = flow/backend.mk flow/scripts/cts_prepare.tcl flow/scripts/scan_reorder.tcl flow/scripts/cts_finish.tcl \
  flow/scripts/clock_report.tcl
FLOW_FINISH_INPUTS = flow/scripts/final_prepare.tcl

# Key a stage on the contents of its inputs and on the key of the stage
# before it, so that a touched file with the same contents reruns nothing.
flow_key = cd $(FLOW_ROOT) && { cat $(FLOW_KEYS)/$(1).done 2>/dev/null; \
  echo "$(FLOW_DONT_USE)"; sha256sum $(2); } | sha256sum | cut -c1-16

# Run ORFS targets for a stage unless its key and result are unchanged
# (stage, previous stage, inputs, ORFS targets, result, ORFS command)
define flow_stage
	@mkdir -p $(FLOW_KEYS)
	@key=$$($(call flow_key,$(2),$(3))); \
	if [ "$$key" = "$$(cat $(FLOW_KEYS)/$(1).done 2>/dev/null)" ] && [ -f $(FLOW_RESULTS)/$(5) ]; then \
	  echo "$(1): inputs unchanged (key $$key), keeping $(5)"; \
	else \
	  echo "$(1): running (key $$key)"; \
	  rm -f $(FLOW_KEYS)/$(1).done; \
	  start=$$(date +%s); \
	  $(if $(6),$(6),$(ORFS)) $(4) && echo $$key > $(FLOW_KEYS)/$(1).done && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place cts grt route finish eco-repair eco eco2-repair eco2 eco3-repair eco3 eco4 eco5-repair eco5 eco6 eco7 reg-clk-paths reports early check-floorplan check-floorplan-case

synth:
	$(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,floorplan,$(FLOW_PLACE_INPUTS),do-place,3_place.odb)

cts: place
	$(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),do-cts,4_cts.odb,$(ORFS_BACKEND))

grt: cts
	$(call flow_stage,grt,cts,$(FLOW_BACKEND_CONFIG) flow/scripts/grt_repair.tcl flow/scripts/clock_report.tcl,do-5_1_grt,5_1_grt.odb,$(ORFS_BACKEND))

route: grt
	$(call flow_stage,route,grt,$(FLOW_ROUTE_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,$(ORFS_ROUTE))

finish: route
	$(call flow_stage,finish,route,$(FLOW_FINISH_INPUTS),do-finish do-gds,6_final.gds,$(ORFS_ROUTE))

# Timing ECO on the routed database, written as the flow variant eco.
# eco.tcl repairs and legalizes and writes 6_0_eco.odb; eco_route.tcl routes
# that in a session of its own and writes 6_1_fill.odb, from which ORFS makes
# the final report, 6_final.odb and the GDS. ORFS's run target pipes the log
# through tee, which hides the exit status, so each result is checked by name.
FLOW_ECO_RESULTS := $(FLOW_WORK)/results/asap7/hcu/eco
# Repair runs on 8 threads. The router routes every net again from its
# guides, as the base flow's does, and gets 12 threads and the same
# iteration cap: the base flow's router held 42.7 GB of the machine's 47 GB
# at 14 threads (R5), so nothing heavy may run beside it.
ORFS_ECO = $(ORFS_ROUTE) FLOW_VARIANT=eco HCU_ECO_SOURCE=../base NUM_CORES=8
ORFS_ECO_ROUTE = $(ORFS_ROUTE) FLOW_VARIANT=eco HCU_ECO_SOURCE=../base \
  HCU_ECO_ROUTE_ITERATIONS=9 NUM_CORES=12

eco-repair: finish
	$(call flow_stage,eco-repair,finish,flow/scripts/eco.tcl flow/scripts/eco_clock.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && test -f $(FLOW_ECO_RESULTS)/6_0_eco.odb,../eco/6_0_eco.odb,\
	  rm -f $(FLOW_ECO_RESULTS)/6_0_eco.odb && $(ORFS_ECO))

eco: eco-repair
	$(call flow_stage,eco,eco-repair,flow/scripts/eco_route.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  && test -f $(FLOW_ECO_RESULTS)/6_1_fill.odb && $(ORFS_ECO) do-6_report do-gds,../eco/6_final.gds,\
	  rm -f $(FLOW_ECO_RESULTS)/6_1_fill.odb && $(ORFS_ECO_ROUTE))

# Second timing ECO round on the routed result of the first, written as
# the flow variant eco2. eco2.tcl reads the first round's extraction, splits
# the tree leaves that the first round's gate copies loaded (eco_leaf.tcl),
# repairs, takes out the hold buffers that are no longer needed and writes
# 6_0_eco.odb; eco_route.tcl routes it as in the first round.
FLOW_ECO2_RESULTS := $(FLOW_WORK)/results/asap7/hcu/eco2
ORFS_ECO2 = $(ORFS_ROUTE) FLOW_VARIANT=eco2 HCU_ECO_SOURCE=../eco NUM_CORES=8
ORFS_ECO2_ROUTE = $(ORFS_ROUTE) FLOW_VARIANT=eco2 HCU_ECO_SOURCE=../eco \
  HCU_ECO_ROUTE_ITERATIONS=9 NUM_CORES=12

eco2-repair: eco
	$(call flow_stage,eco2-repair,eco,flow/scripts/eco2.tcl flow/scripts/eco_leaf.tcl flow/scripts/spef_drop_nets.py,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && test -f $(FLOW_ECO2_RESULTS)/6_0_eco.odb,../eco2/6_0_eco.odb,\
	  rm -f $(FLOW_ECO2_RESULTS)/6_0_eco.odb && $(ORFS_ECO2))

eco2: eco2-repair
	$(call flow_stage,eco2,eco2-repair,flow/scripts/eco_route.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  && test -f $(FLOW_ECO2_RESULTS)/6_1_fill.odb && $(ORFS_ECO2) do-6_report do-gds,../eco2/6_final.gds,\
	  rm -f $(FLOW_ECO2_RESULTS)/6_1_fill.odb && $(ORFS_ECO2_ROUTE))

# Third timing ECO round on the routed result of the second, written as the
# flow variant eco3. eco3.tcl reads the second round's extraction, takes out
# hold buffers with slack to spare in the regions over the plan's bar and
# repairs setup with the changed nets estimated as the second round's
# changed nets routed; eco_route.tcl routes it as in the earlier rounds.
FLOW_ECO3_RESULTS := $(FLOW_WORK)/results/asap7/hcu/eco3
ORFS_ECO3 = $(ORFS_ROUTE) FLOW_VARIANT=eco3 HCU_ECO_SOURCE=../eco2 NUM_CORES=8
ORFS_ECO3_ROUTE = $(ORFS_ROUTE) FLOW_VARIANT=eco3 HCU_ECO_SOURCE=../eco2 \
  HCU_ECO_ROUTE_ITERATIONS=9 NUM_CORES=12

eco3-repair: eco2
	$(call flow_stage,eco3-repair,eco2,flow/scripts/eco3.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco3.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && test -f $(FLOW_ECO3_RESULTS)/6_0_eco.odb,../eco3/6_0_eco.odb,\
	  rm -f $(FLOW_ECO3_RESULTS)/6_0_eco.odb && $(ORFS_ECO3))

eco3: eco3-repair
	$(call flow_stage,eco3,eco3-repair,flow/scripts/eco_route.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  && test -f $(FLOW_ECO3_RESULTS)/6_1_fill.odb && $(ORFS_ECO3) do-6_report do-gds,../eco3/6_final.gds,\
	  rm -f $(FLOW_ECO3_RESULTS)/6_1_fill.odb && $(ORFS_ECO3_ROUTE))

# Threshold-voltage round on the routed result of the second timing round,
# written as the flow variant eco4. eco4.tcl swaps cells for their twins of
# another Vt on that round's extraction and writes 6_1_fill.odb itself,
# because the twins share footprint and pins and no wire is routed again.
# ORFS then makes the final report, 6_final.odb and the GDS from it. The
# round read the third round's layout up to run R11. On the rebuild of run
# R13 the third round's repair took its own view from -19.4 to -35.2 ps of
# setup and added 1,414 cells, two regions going over the plan's 65%, so
# the Vt round, whose view is exact, follows the second round and the third
# round is no longer part of the chain (runs/r18_rebuild_rounds.rst).
FLOW_ECO4_RESULTS := $(FLOW_WORK)/results/asap7/hcu/eco4
ORFS_ECO4 = $(ORFS_ROUTE) FLOW_VARIANT=eco4 HCU_ECO_SOURCE=../eco2 NUM_CORES=4

eco4: eco2
	$(call flow_stage,eco4,eco2,flow/scripts/eco4.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco4.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && test -f $(FLOW_ECO4_RESULTS)/6_1_fill.odb && $(ORFS_ECO4) do-6_report do-gds,../eco4/6_final.gds,\
	  rm -f $(FLOW_ECO4_RESULTS)/6_1_fill.odb && $(ORFS_ECO4))

# Area round on the Vt round's routed result, written as the flow variant
# eco5. The first timing round takes the area south of the channel over the
# plan's 65% (run R13); eco5.tcl takes out hold buffers and sizes down data
# cells with slack to spare in the regions over its target, without adding
# a cell, and eco_route.tcl routes the block again as after the timing
# rounds.
FLOW_ECO5_RESULTS := $(FLOW_WORK)/results/asap7/hcu/eco5
ORFS_ECO5 = $(ORFS_ROUTE) FLOW_VARIANT=eco5 HCU_ECO_SOURCE=../eco4 NUM_CORES=4
ORFS_ECO5_ROUTE = $(ORFS_ROUTE) FLOW_VARIANT=eco5 HCU_ECO_SOURCE=../eco4 \
  HCU_ECO_ROUTE_ITERATIONS=9 NUM_CORES=12

eco5-repair: eco4
	$(call flow_stage,eco5-repair,eco4,flow/scripts/eco5.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco5.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && test -f $(FLOW_ECO5_RESULTS)/6_0_eco.odb,../eco5/6_0_eco.odb,\
	  rm -f $(FLOW_ECO5_RESULTS)/6_0_eco.odb && $(ORFS_ECO5))

eco5: eco5-repair
	$(call flow_stage,eco5,eco5-repair,flow/scripts/eco_route.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  && test -f $(FLOW_ECO5_RESULTS)/6_1_fill.odb && $(ORFS_ECO5) do-6_report do-gds,../eco5/6_final.gds,\
	  rm -f $(FLOW_ECO5_RESULTS)/6_1_fill.odb && $(ORFS_ECO5_ROUTE))

# The Vt round again, on the area round's routed result, written as the
# flow variant eco6: routing the block again moves its slack by some ps,
# and eco4.tcl swaps Vt on that layout's own extraction.
FLOW_ECO6_RESULTS := $(FLOW_WORK)/results/asap7/hcu/eco6
ORFS_ECO6 = $(ORFS_ROUTE) FLOW_VARIANT=eco6 HCU_ECO_SOURCE=../eco5 NUM_CORES=4

eco6: eco5
	$(call flow_stage,eco6,eco5,flow/scripts/eco4.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco4.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && test -f $(FLOW_ECO6_RESULTS)/6_1_fill.odb && $(ORFS_ECO6) do-6_report do-gds,../eco6/6_final.gds,\
	  rm -f $(FLOW_ECO6_RESULTS)/6_1_fill.odb && $(ORFS_ECO6))

# Hold ECO on the last Vt round's routed result, written as the flow
# variant eco7: eco7.tcl slows by one Vt the flip-flops that launch the
# paths still under the hold target, which the Vt round leaves alone. It
# moves no wire, and the final report extracts the layout again.
FLOW_ECO7_RESULTS := $(FLOW_WORK)/results/asap7/hcu/eco7
ORFS_ECO7 = $(ORFS_ROUTE) FLOW_VARIANT=eco7 HCU_ECO_SOURCE=../eco6 NUM_CORES=4

eco7: eco6
	$(call flow_stage,eco7,eco6,flow/scripts/eco7.tcl,\
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco7.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && test -f $(FLOW_ECO7_RESULTS)/6_1_fill.odb && $(ORFS_ECO7) do-6_report do-gds,../eco7/6_final.gds,\
	  rm -f $(FLOW_ECO7_RESULTS)/6_1_fill.odb && $(ORFS_ECO7))

# The reg_clk paths of the final layout, read on their own (review finding
# R10), into the final variant's log reg_clk_paths.log
reg-clk-paths: $(FINAL_STAGE)
	$(ORFS_ROUTE) FLOW_VARIANT=$(FINAL) NUM_CORES=4 run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/reg_clk_paths.tcl \
	  RUN_LOG_NAME_STEM=reg_clk_paths

# Placed timing at SS, congestion and a picture of the layout
reports: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=3_reports

# Early sign-off: constraints, exceptions and taps on the placed database
early: place
	cd $(FLOW_ROOT) && signoff run signoff/hcu.toml --early $(FLOW_RESULTS)/3_place.odb \
	  --out build/signoff/early

# Hold the placed design and the flow settings to the floorplan and scan
# targets
check-floorplan: place
	cd $(FLOW_ROOT) && HCU_CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb \
	  HCU_CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb HCU_CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -threads 4 -exit tests/check_floorplan.tcl

# Show the check rejecting a floorplan that breaks the targets. The check
# must run to its summary and name each planted fault.
FLOW_CASE_FAULTS = utilization aspect outline macro_flush macro_facing macro_gap pin_side pin_layer \
  routing_layer strap_layer chain_count chain_end chain_coverage
check-floorplan-case:
	@mkdir -p $(FLOW_WORK)
	@cd $(FLOW_ROOT); log=$(FLOW_WORK)/check_floorplan_case.log; \
	echo "check-floorplan-case: running the check on tests/cases/floorplan_bad.def"; \
	status=0; \
	HCU_CHECK_FLOORPLAN=tests/cases/floorplan_bad.def HCU_CHECK_PLACED=tests/cases/floorplan_bad.def \
	  HCU_CHECK_CONFIG=tests/cases/floorplan_bad.mk \
	  openroad -no_init -threads 4 -exit tests/check_floorplan.tcl > $$log 2>&1 || status=$$?; \
	grep "check_floorplan:" $$log || true; \
	missing=""; \
	for fault in $(FLOW_CASE_FAULTS); do \
	  grep -q "check_floorplan: FAIL $$fault " $$log || missing="$$missing $$fault"; \
	done; \
	if [ $$status -eq 0 ] || ! grep -q "check_floorplan: [0-9]* failures" $$log || [ -n "$$missing" ]; then \
	  echo "check-floorplan-case: FAIL (exit $$status, faults not reported:$$missing)"; exit 1; \
	fi; \
	echo "check-floorplan-case: PASS, every planted fault was reported"

# Hold buffers by class on a database (HOLD_ODB=...)
HOLD_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
.PHONY: hold-buffers
hold-buffers:
	cd $(FLOW_ROOT) && HCU_HOLD_ODB=$(HOLD_ODB) openroad -no_init -threads 1 -exit flow/scripts/hold_buffers.tcl

# Bump feed points for the drop analysis, from the floorplan database
.PHONY: bumps
bumps: floorplan
	cd $(FLOW_ROOT) && HCU_BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb HCU_BUMP_TOML=signoff/hcu_bumps.toml \
	  openroad -no_init -threads 1 -exit flow/scripts/bump_sources.tcl

# Layout picture and global-route congestion map of the routed block, for
# the run record
FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_PICTURE_LEFS = $(FLOW_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_LEF_DIR)/fakeregfile_128x64.lef
PICTURE_DIR ?= $(FLOW_REPORTS)

.PHONY: pictures
pictures: finish
	cd $(FLOW_ROOT) && mkdir -p $(PICTURE_DIR)
	cd $(FLOW_ROOT) && klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(FLOW_RESULTS)/6_final.def \
	  -rd png=$(PICTURE_DIR)/layout.png -rd lefs="$(FLOW_PICTURE_LEFS)"
	cd $(FLOW_ROOT) && HCU_MAP_ODB=$(FLOW_RESULTS)/5_1_grt.odb HCU_MAP_CSV=$(FLOW_REPORTS)/congestion_map.csv \
	  openroad -no_init -threads 1 -exit flow/scripts/congestion_map.tcl
	cd $(FLOW_ROOT) && python3 flow/scripts/congestion_png.py $(FLOW_REPORTS)/congestion_map.csv $(PICTURE_DIR)/congestion.png
