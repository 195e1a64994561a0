# Arganil-HCU build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/hcu.toml
BUILD := build

help:
	@echo "make test           checks run in CI: sign-off function groups, flow to global placement, early sign-off, floorplan check"
	@echo "make bench          testbench runs on the RTL (sign-off groups lock, design, bench)"
	@echo "make bench-lanes8   testbench runs with LANES = 8"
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
	bash tests/bench_lanes8.sh

model:
	$(MAKE) -C model all

.PHONY: help bench mutants bench-lanes8 model

-include flow/flow.mk
