# HCU measurements beside sign-off

MEASURE_NAMES := port_register_skew region_utilization slvt_share forwarding_loop_slack
MEASURE_DIR := build/measure
MEASURE_ODB ?= $(FINAL_RESULTS)/6_final.odb
# The final database comes with the SPEF that the flow extracted from it.
MEASURE_SPEF ?= $(if $(filter %6_final.odb,$(MEASURE_ODB)),$(MEASURE_ODB:.odb=.spef))

.PHONY: measure measure-cases $(addprefix measure-,$(MEASURE_NAMES))

# Run every measurement, one session at a time, and list the failures
measure:
	@failed=""; \
	for name in $(MEASURE_NAMES); do \
	  $(MAKE) --no-print-directory measure-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: FAIL$$failed"; exit 1; fi; \
	echo "measure: PASS, figures in $(MEASURE_DIR)"

$(addprefix measure-,$(MEASURE_NAMES)): measure-%:
	@echo "measure: $* on $(MEASURE_ODB)$(if $(MEASURE_SPEF), with $(MEASURE_SPEF))"
	@MEASURE_ODB=$(MEASURE_ODB) HCU_SPEF_SLOW=$(MEASURE_SPEF) sh tests/measure/run.sh $* $(MEASURE_DIR)/$*

# Show each measurement failing on a bad input. Every case must end in
# FAIL with the reason it was built for.
MEASURE_CASES := $(MEASURE_DIR)/cases

# Run a script on a case and check its verdict (case, script, env, expected
# FAIL text as an extended regular expression)
define measure_case
	@echo "measure-cases: $(1), $(2) with $(3)"
	@status=0; \
	env $(3) sh tests/measure/run.sh $(2) $(MEASURE_CASES)/$(1) || status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '^$(2): FAIL $(4)' $(MEASURE_CASES)/$(1).txt; then \
	  echo "measure-cases: $(1) failed as it should"; \
	else \
	  echo "measure-cases: $(1) MISSED (exit $$status), expected '$(2): FAIL $(4)'"; \
	  echo $(1) >> $(MEASURE_CASES)/missed; \
	fi
endef

measure-cases:
	@rm -rf $(MEASURE_CASES)
	@mkdir -p $(MEASURE_CASES)
	@echo "measure-cases: building the bad databases"
	@for name in skew loop slvt; do \
	  MEASURE_CASE_NETLIST=tests/cases/measure_$${name}_bad.v MEASURE_CASE_ODB=$(MEASURE_CASES)/$${name}_bad.odb \
	    openroad -no_init -threads 2 -exit tests/cases/measure_build.tcl > $(MEASURE_CASES)/build_$$name.log 2>&1 || \
	    { echo "measure-cases: FAIL, the $$name case did not build, see $(MEASURE_CASES)/build_$$name.log"; exit 1; }; \
	done
	@MEASURE_CASE_ODB=$(MEASURE_CASES)/region_bad.odb \
	  openroad -no_init -threads 2 -exit tests/cases/measure_region_bad.tcl > $(MEASURE_CASES)/build_region.log 2>&1 || \
	  { echo "measure-cases: FAIL, the region case did not build, see $(MEASURE_CASES)/build_region.log"; exit 1; }
	$(call measure_case,skew_late_node,port_register_skew,MEASURE_ODB=$(MEASURE_CASES)/skew_bad.odb MEASURE_SDC=tests/cases/measure_case.sdc,.* node spread [0-9.]+ ps over 88.9 ps)
	$(call measure_case,region_packed_bin,region_utilization,MEASURE_ODB=$(MEASURE_CASES)/region_bad.odb,densest bin 9[0-9.]+% at \(20. 100\) um 1 of)
	$(call measure_case,slvt_over_share,slvt_share,MEASURE_ODB=$(MEASURE_CASES)/slvt_bad.odb,30.0% \(3 of 10 cells\))
	$(call measure_case,loop_too_long,forwarding_loop_slack,MEASURE_ODB=$(MEASURE_CASES)/loop_bad.odb MEASURE_SDC=tests/cases/measure_case.sdc,-[0-9.]+ ps \(lane 0\))
	$(call measure_case,loop_spef_missing,forwarding_loop_slack,MEASURE_ODB=$(MEASURE_CASES)/loop_bad.odb MEASURE_SDC=tests/cases/measure_case.sdc HCU_SPEF_SLOW=$(MEASURE_CASES)/absent.spef,none SPEF .* does not exist)
	$(call measure_case,loop_not_found,forwarding_loop_slack,MEASURE_ODB=$(MEASURE_CASES)/slvt_bad.odb MEASURE_SDC=tests/cases/measure_case.sdc,none no take_sum select registers found)
	@if [ -s $(MEASURE_CASES)/missed ]; then \
	  echo "measure-cases: FAIL, missed: $$(tr '\n' ' ' < $(MEASURE_CASES)/missed)"; exit 1; \
	fi; \
	echo "measure-cases: PASS, every measurement failed on its bad input"
