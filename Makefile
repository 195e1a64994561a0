# Arganil-HCU build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/hcu.toml
BUILD := build

help:
	@echo "make test           checks run in CI: sign-off function groups, flow to global placement, early sign-off, floorplan check"
	@echo "make bench          testbench runs on the RTL (sign-off groups lock, design, bench)"
	@echo "make bench-lanes8 | bench-lanes16   testbench runs on a copy of the RTL at either size"
	@echo "make mutants        sign-off groups lock, design, bench, mutants"
	@echo "make model          Murphi models of the message protocol and the pipeline"
	@echo "make synth | floorplan | place   flow stages"
	@echo "make early          early sign-off on the placed database"
	@echo "make check-floorplan   floorplan and scan targets on the placed database"

# function checks

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

bench-lanes8:
	sh tests/bench_lanes.sh 8

bench-lanes16:
	sh tests/bench_lanes.sh 16

model:
	$(MAKE) -C model all

.PHONY: help bench mutants bench-lanes8 bench-lanes16 model

-include flow/flow.mk
