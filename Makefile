# Arganil-HCU build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/hcu.toml
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build

# Routed layout that sign-off, the measurements and the views read: eco7
# (the hold ECO on the last threshold-voltage round's layout, the default),
# eco6 (the threshold-voltage round on the area round's layout), eco4 (the threshold-voltage round after the second timing ECO round,
# which the area round eco5 reads), eco3, eco2 or eco (the third, second or
# first round) or base (the flow to the GDS without any)
FINAL ?= eco7
FINAL_RESULTS = $(BUILD)/flow/results/asap7/hcu/$(FINAL)
FINAL_STAGE = $(if $(filter eco eco2 eco3 eco4 eco5 eco6 eco7,$(FINAL)),$(FINAL),finish)

help:
	@echo "make test           checks run in CI: sign-off function groups, flow to global placement, early sign-off, floorplan check"
	@echo "make bench          testbench runs on the RTL (sign-off groups lock, design, bench)"
	@echo "make bench-lanes8 | bench-lanes16   testbench runs on a copy of the RTL at either size"
	@echo "make mutants        sign-off checks lock, design, bench, coverage, mutants (run in CI)"
	@echo "make model          Murphi models of the message protocol and the pipeline"
	@echo "make synth | floorplan | place   flow stages"
	@echo "make early          early sign-off on the placed database"
	@echo "make check-floorplan   floorplan and scan targets on the placed database"
	@echo "make cts | grt | route | finish   flow stages to the GDS"
	@echo "make signoff        flow to GDS, the sign-off command in full, the project's own scripts and the views"
	@echo "make signoff-record   the sign-off command in full, with its figures written to runs/signoff.csv"
	@echo "make views          hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of func and shift; model slack against sign-off"
	@echo "make views-case     the views check on a bad Liberty file and a model off by more than the slack tolerance, which it must reject"
	@echo "make four-state     four-state simulation in Icarus: no control output unknown after each reset and under charge traffic"
	@echo "make scan-shift     shift a pattern through every scan chain of the final netlist (SCAN_ODB=...)"
	@echo "make reg-port       register port in Icarus: minimum-length resets in every cycle of an access, at 8 phases of reg_clk"
	@echo "make reg-port-case  the register port check on a copy that reloads the held read data on a repeated read, which it must reject"
	@echo "make four-state-case | four-state-traffic-case | scan-shift-case   each check on its bad input, which it must reject"
	@echo "make spef-case      the second ECO round's SPEF editing on a hand-written SPEF, with two bad inputs that it must reject"
	@echo "make eco2           the second timing ECO round on the first round's routed layout, to its GDS"
	@echo "make eco3           the third timing ECO round on the second round's routed layout, to its GDS (not in the final chain)"
	@echo "make eco4           threshold-voltage swaps and hold swaps on the second round's routed layout, to its GDS"
	@echo "make eco5           the area round on eco4's layout (hold buffers out, data cells sized down where a region is over 65%), routed, to its GDS"
	@echo "make eco6           the threshold-voltage round again on eco5's routed layout, to its GDS"
	@echo "make eco7           the hold ECO on eco6's routed layout (launching flip-flops one Vt slower), to its GDS (the final layout)"
	@echo "make reg-clk-paths  the reg_clk paths of the final layout, read on their own"
	@echo "make bumps          bump feed points for the drop analysis from the floorplan database"
	@echo "make measure        port-register skew, region utilization, SLVT share and forwarding-loop slack (MEASURE_ODB=...)"
	@echo "make measure-cases  each measurement on its bad input, which it must reject"

# function checks

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

bench-lanes8:
	sh tests/bench_lanes.sh 8

bench-lanes16:
	sh tests/bench_lanes.sh 16

model:
	$(MAKE) -C model all

.PHONY: help bench mutants bench-lanes8 bench-lanes16 model

-include flow/flow.mk
include flow/views.mk
include tests/test.mk
include tests/measure.mk

# CI: flow through global placement

# CI places without the timing- and routability-driven passes, which take
# two thirds of the placement time at this size and change no check made here.
place-global: floorplan
	$(call flow_stage,place_global,floorplan,$(FLOW_PLACE_INPUTS),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

early-global: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

check-floorplan-global: place-global
	HCU_CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb HCU_CHECK_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  HCU_CHECK_CONFIG=flow/config.mk openroad -no_init -threads 4 -exit tests/check_floorplan.tcl

ci-flow: place-global
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target early-global check-floorplan-global check-floorplan-case \
	  four-state four-state-case four-state-traffic-case reg-port reg-port-case views-case measure-cases spef-case

# Run the function groups beside the flow, then report both
test:
	@mkdir -p $(BUILD)/ci
	@echo "test: function groups and flow to global placement, side by side"
	@( $(MAKE) --no-print-directory mutants > $(BUILD)/ci/function.log 2>&1; echo $$? > $(BUILD)/ci/function.status ) & \
	( $(MAKE) --no-print-directory ci-flow > $(BUILD)/ci/flow.log 2>&1; echo $$? > $(BUILD)/ci/flow.status ) & \
	wait
	@passed=0; failed=0; \
	for part in function flow; do \
	  status=$$(cat $(BUILD)/ci/$$part.status 2>/dev/null || echo missing); \
	  echo "== $$part (exit $$status)"; tail -25 $(BUILD)/ci/$$part.log; \
	  if [ "$$status" != 0 ]; then \
	    echo "-- $$part: failed targets and FAIL lines"; \
	    grep -E '\*\*\*|FAIL' $(BUILD)/ci/$$part.log | grep -v 'failed as it should' | head -40; \
	  fi; \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: place-global early-global check-floorplan-global ci-flow test

# Full sign-off: the flow to GDS, the sign-off command with every group, then
# the project's own scripts and the hand-off views. Every part runs, and the
# parts that failed are named at the end.
SIGNOFF_SCRIPTS = four-state scan-shift measure views

# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: $(FINAL_STAGE)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j 8 -D variant=$(FINAL) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || failed="$$failed signoff"; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-record: $(FINAL_STAGE)
	signoff run $(SIGNOFF_CONFIG) -j 8 -D variant=$(FINAL) --record --out $(BUILD)/signoff/full

.PHONY: signoff signoff-record
