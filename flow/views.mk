# HCU hand-off views

VIEWS_DIR := build/views
VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_SDC := flow/sdc/func.sdc
VIEWS_SHIFT_SDC := flow/sdc/shift.sdc

# routed: clocks propagated through the built tree and parasitics from the
# SPEF views. placed: ideal clocks and a placement estimate, for trying the
# Liberty, LEF, netlist and SDC views on a database before routing.
VIEWS_STAGE ?= routed

# extraction rules by corner; the kit has one set for every corner
VIEWS_RCX_SS ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RCX_FF ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_OPENROAD := openroad -no_init -threads 2 -exit
VIEWS_STA := sta -no_init -no_splash -threads 2 -exit
VIEWS_COMMON := flow/scripts/views_common.tcl $(VIEWS_DIR)/inputs.txt

VIEWS_FILES := hcu.gds hcu.lef hcu.v hcu_ss.spef hcu_ff.spef hcu_ss.lib hcu_ff.lib hcu_ss_hold.lib hcu_ff_hold.lib \
  hcu_func.sdc hcu_shift.sdc

# Boundary slack of each model and of the database it was written from,
# compared by the check with each other and with the sign-off report of the
# same database. The tolerance is derived in doc/integration.rst.
VIEWS_SLACK_FILES := hcu_ss_database.slack hcu_ss_model.slack hcu_ff_database.slack hcu_ff_model.slack
VIEWS_SIGNOFF_REPORT ?= build/signoff/full/report.json
VIEWS_SLACK_TOLERANCE := 25
ifeq ($(VIEWS_STAGE),routed)
VIEWS_PARASITICS_SS := $(VIEWS_DIR)/hcu_ss.spef
VIEWS_PARASITICS_FF := $(VIEWS_DIR)/hcu_ff.spef
endif

.PHONY: views views-gds views-lef views-netlist views-spef-ss views-spef-ff views-lib-ss views-lib-ff \
  views-sdc views-slack views-check views-case views-inputs

# Record the inputs, so that a view is rebuilt when another database or
# stage is named, and not only when the database is newer
views-inputs:
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "$(abspath $(VIEWS_ODB)) $(abspath $(VIEWS_GDS)) $(VIEWS_STAGE)" > $(VIEWS_DIR)/inputs.new
	@cmp -s $(VIEWS_DIR)/inputs.new $(VIEWS_DIR)/inputs.txt || mv $(VIEWS_DIR)/inputs.new $(VIEWS_DIR)/inputs.txt
	@rm -f $(VIEWS_DIR)/inputs.new

$(VIEWS_DIR)/inputs.txt: views-inputs ;

# Print a corner's Liberty files, as ORFS expands them from the flow settings
views_libraries = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(VIEWS_DIR))/orfs print-$(1) | sed -n 's/^$(1): //p'

# Run one session into a view, logged and timed (script, view, corner, ORFS
# list of the corner's Liberty files or none, settings, and the tool if it
# is not OpenROAD)
define views_session
	@rm -f $(2)
	@echo "$(2): running $(1)"
	@start=$$(date +%s); \
	libraries=""; \
	$(if $(4),libraries="$$($(call views_libraries,$(4)))"; \
	[ -n "$$libraries" ] || { echo "$(2): ORFS gave no $(4)"; exit 1; };) \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$(3) \
	  VIEWS_LIBS="$$libraries" VIEWS_OUT=$(2) $(5) \
	  $(or $(6),$(VIEWS_OPENROAD)) $(1) > $(VIEWS_DIR)/logs/$(notdir $(2)).log 2>&1 || status=$$?; \
	grep "^views: \|^views_slack: \|^worst slack\|ERROR\|^Error" $(VIEWS_DIR)/logs/$(notdir $(2)).log || true; \
	if [ -n "$${status:-}" ] || [ ! -s $(2) ]; then \
	  rm -f $(2); echo "$(2): FAIL, see $(VIEWS_DIR)/logs/$(notdir $(2)).log"; exit 1; \
	fi; \
	echo "$(2): done in $$(( $$(date +%s) - start )) s"
endef

# streamed layout
$(VIEWS_DIR)/hcu.gds: $(VIEWS_GDS) $(VIEWS_DIR)/inputs.txt
	@start=$$(date +%s); cp $(VIEWS_GDS) $@.part && mv $@.part $@; \
	echo "$@: copied from $(VIEWS_GDS) in $$(( $$(date +%s) - start )) s"

# abstract and terminal list
$(VIEWS_DIR)/hcu.lef: flow/scripts/views_lef.tcl $(VIEWS_ODB) $(VIEWS_COMMON)
	$(call views_session,flow/scripts/views_lef.tcl,$@,none,,)

$(VIEWS_DIR)/hcu.ports: $(VIEWS_DIR)/hcu.lef ;

# netlist without physical-only cells
$(VIEWS_DIR)/hcu.v: flow/scripts/views_netlist.tcl $(VIEWS_ODB) $(VIEWS_COMMON)
	$(call views_session,flow/scripts/views_netlist.tcl,$@,none,,)

# extracted parasitics
$(VIEWS_DIR)/hcu_ss.spef: flow/scripts/views_spef.tcl $(VIEWS_ODB) $(VIEWS_RCX_SS) $(VIEWS_COMMON)
	$(call views_session,flow/scripts/views_spef.tcl,$@,slow,,VIEWS_RCX=$(VIEWS_RCX_SS))

$(VIEWS_DIR)/hcu_ff.spef: flow/scripts/views_spef.tcl $(VIEWS_ODB) $(VIEWS_RCX_FF) $(VIEWS_COMMON)
	$(call views_session,flow/scripts/views_spef.tcl,$@,fast,,VIEWS_RCX=$(VIEWS_RCX_FF))

# Timing models, each in a session with only its own corner's libraries.
# With both corners loaded, the fast model gets the slow clock-to-output
# and hides hold misses at the chip level. The session also writes the hold
# model of the corner and records the database's boundary slack and the
# arrivals at its reference pins.
VIEWS_MODEL_INPUTS := flow/scripts/views_liberty.tcl flow/scripts/views_model_sdc.tcl \
  flow/scripts/views_boundary.tcl $(VIEWS_SDC) $(VIEWS_ODB) $(VIEWS_COMMON)

$(VIEWS_DIR)/hcu_ss.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS_PARASITICS_SS)
	$(call views_session,flow/scripts/views_liberty.tcl,$@,slow,SLOW_LIB_FILES,VIEWS_SPEF=$(VIEWS_PARASITICS_SS))

$(VIEWS_DIR)/hcu_ff.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS_PARASITICS_FF)
	$(call views_session,flow/scripts/views_liberty.tcl,$@,fast,FAST_LIB_FILES,VIEWS_SPEF=$(VIEWS_PARASITICS_FF))

$(VIEWS_DIR)/hcu_ss_database.slack $(VIEWS_DIR)/hcu_ss_hold.lib: $(VIEWS_DIR)/hcu_ss.lib ;
$(VIEWS_DIR)/hcu_ff_database.slack $(VIEWS_DIR)/hcu_ff_hold.lib: $(VIEWS_DIR)/hcu_ff.lib ;

# Each model timed alone in sta, in a wrapper, with the functional constraints
VIEWS_SLACK_INPUTS := flow/scripts/views_model_slack.tcl flow/scripts/views_model_sdc.tcl \
  flow/scripts/views_boundary.tcl $(VIEWS_SDC) $(VIEWS_DIR)/hcu.ports
views_model_settings = VIEWS_LIB=$(VIEWS_DIR)/hcu_$(1).lib VIEWS_HOLD_LIB=$(VIEWS_DIR)/hcu_$(1)_hold.lib \
  VIEWS_DATABASE_SLACK=$(VIEWS_DIR)/hcu_$(1)_database.slack \
  VIEWS_PORTS=$(VIEWS_DIR)/hcu.ports

$(VIEWS_DIR)/hcu_ss_model.slack: $(VIEWS_SLACK_INPUTS) $(VIEWS_DIR)/hcu_ss.lib $(VIEWS_DIR)/hcu_ss_hold.lib \
  $(VIEWS_DIR)/hcu_ss_database.slack
	$(call views_session,flow/scripts/views_model_slack.tcl,$@,slow,,$(call views_model_settings,ss),$(VIEWS_STA))

$(VIEWS_DIR)/hcu_ff_model.slack: $(VIEWS_SLACK_INPUTS) $(VIEWS_DIR)/hcu_ff.lib $(VIEWS_DIR)/hcu_ff_hold.lib \
  $(VIEWS_DIR)/hcu_ff_database.slack
	$(call views_session,flow/scripts/views_model_slack.tcl,$@,fast,,$(call views_model_settings,ff),$(VIEWS_STA))

# constraints of each mode for integration, read at the slow corner
$(VIEWS_DIR)/hcu_func.sdc: flow/scripts/views_sdc.tcl $(VIEWS_SDC) $(VIEWS_ODB) $(VIEWS_COMMON) $(VIEWS_PARASITICS_SS)
	$(call views_session,flow/scripts/views_sdc.tcl,$@,slow,SLOW_LIB_FILES,VIEWS_SPEF=$(VIEWS_PARASITICS_SS) VIEWS_MODE=func)

$(VIEWS_DIR)/hcu_shift.sdc: flow/scripts/views_sdc.tcl $(VIEWS_SHIFT_SDC) $(VIEWS_ODB) $(VIEWS_COMMON) $(VIEWS_PARASITICS_SS)
	$(call views_session,flow/scripts/views_sdc.tcl,$@,slow,SLOW_LIB_FILES,VIEWS_SPEF=$(VIEWS_PARASITICS_SS) VIEWS_SDC=$(VIEWS_SHIFT_SDC) VIEWS_MODE=shift)

views-gds: $(VIEWS_DIR)/hcu.gds
views-lef: $(VIEWS_DIR)/hcu.lef
views-netlist: $(VIEWS_DIR)/hcu.v
views-spef-ss: $(VIEWS_DIR)/hcu_ss.spef
views-spef-ff: $(VIEWS_DIR)/hcu_ff.spef
views-lib-ss: $(VIEWS_DIR)/hcu_ss.lib
views-lib-ff: $(VIEWS_DIR)/hcu_ff.lib
views-sdc: $(VIEWS_DIR)/hcu_func.sdc $(VIEWS_DIR)/hcu_shift.sdc
views-slack: $(addprefix $(VIEWS_DIR)/,$(VIEWS_SLACK_FILES))

# Check the views named in VIEWS_CHECK, which are all of them unless a
# subset is named while views are tried one at a time. A named view that
# is missing or empty fails. Naming a slack file brings in the sign-off
# report, which must then be there too.
VIEWS_CHECK ?= $(VIEWS_FILES) $(VIEWS_SLACK_FILES)
views_check_option = $(if $(filter $(1),$(VIEWS_CHECK)),$(2) $(VIEWS_DIR)/$(1))
views_signoff_options = $(if $(filter %.slack,$(VIEWS_CHECK)),--signoff-report $(VIEWS_SIGNOFF_REPORT) \
  --database $(VIEWS_ODB) --tolerance $(VIEWS_SLACK_TOLERANCE))
views-check: $(VIEWS_DIR)/hcu.ports
	@echo "views-check: checking $(VIEWS_CHECK)"
	@missing=""; for view in $(VIEWS_CHECK); do [ -s $(VIEWS_DIR)/$$view ] || missing="$$missing $$view"; done; \
	status=0; \
	$(VIEWS_PYTHON) flow/scripts/views_check.py --top hcu --ports $(VIEWS_DIR)/hcu.ports --clocks clk reg_clk --supply-layer M9 \
	  $(call views_check_option,hcu.lef,--lef) $(call views_check_option,hcu.v,--netlist) \
	  $(call views_check_option,hcu_ss.spef,--slow-spef) $(call views_check_option,hcu_ff.spef,--fast-spef) \
	  $(call views_check_option,hcu_ss.lib,--slow-lib) $(call views_check_option,hcu_ff.lib,--fast-lib) \
	  $(call views_check_option,hcu_func.sdc,--func-sdc) $(call views_check_option,hcu_shift.sdc,--shift-sdc) \
	  $(call views_check_option,hcu.gds,--gds) \
	  $(call views_check_option,hcu_ss_model.slack,--slow-model-slack) \
	  $(call views_check_option,hcu_ss_database.slack,--slow-database-slack) \
	  $(call views_check_option,hcu_ff_model.slack,--fast-model-slack) \
	  $(call views_check_option,hcu_ff_database.slack,--fast-database-slack) \
	  $(views_signoff_options) \
	  | tee $(VIEWS_DIR)/check.txt || status=$$?; \
	if [ -n "$$missing" ]; then echo "views-check: FAIL, missing or empty:$$missing"; exit 1; fi; \
	[ $$status -eq 0 ] || { echo "views-check: FAIL"; exit 1; }; \
	echo "views-check: PASS ($(VIEWS_STAGE) stage, $(VIEWS_ODB))"

# Build every view and the slack of the models, check them together and
# write the guide beside them
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES) $(VIEWS_SLACK_FILES))
	@$(MAKE) --no-print-directory views-check VIEWS_CHECK="$(VIEWS_FILES) $(VIEWS_SLACK_FILES)"
	@$(VIEWS_PYTHON) flow/scripts/views_readme.py $(VIEWS_DIR)

# Show the Liberty, corner and slack checks rejecting bad inputs. The case
# names five ports, leaves reg_ack out, gives clk no clock attribute and is
# compared with itself, so the corners cannot differ. Its SS model is 60 ps
# more optimistic than its database on the input paths, and its sign-off
# report names another database. The FF figures agree, and must pass.
VIEWS_CASE_FAULTS := slow_lib_ports slow_lib_clock corners slow_setup_inputs signoff_database
VIEWS_CASE_PASSES := fast_setup_inputs fast_hold_inputs fast_hold_outputs slow_hold_outputs
views-case:
	@mkdir -p $(VIEWS_DIR)
	@echo "views-case: running the Liberty and slack checks on tests/cases/views_bad.lib and tests/cases/views_case_*"
	@status=0; \
	$(VIEWS_PYTHON) flow/scripts/views_check.py --top hcu --ports tests/cases/views_bad.ports --clocks clk \
	  --slow-lib tests/cases/views_bad.lib --fast-lib tests/cases/views_bad.lib \
	  --slow-model-slack tests/cases/views_case_ss_model.slack --slow-database-slack tests/cases/views_case_ss_database.slack \
	  --fast-model-slack tests/cases/views_case_ff_model.slack --fast-database-slack tests/cases/views_case_ff_database.slack \
	  --signoff-report tests/cases/views_case_report.json --database tests/cases/views_bad.lib \
	  --tolerance $(VIEWS_SLACK_TOLERANCE) \
	  > $(VIEWS_DIR)/case.log 2>&1 || status=$$?; \
	cat $(VIEWS_DIR)/case.log; \
	missing=""; \
	for fault in $(VIEWS_CASE_FAULTS); do \
	  grep -q "views_check: FAIL $$fault " $(VIEWS_DIR)/case.log || missing="$$missing $$fault"; \
	done; \
	for item in $(VIEWS_CASE_PASSES); do \
	  grep -q "views_check: pass $$item " $(VIEWS_DIR)/case.log || missing="$$missing $$item(pass)"; \
	done; \
	if [ $$status -eq 0 ] || [ -n "$$missing" ] || ! grep -q "FAIL slow_lib_ports .*missing reg_ack," $(VIEWS_DIR)/case.log; then \
	  echo "views-case: FAIL (exit $$status, not reported as planted:$$missing)"; exit 1; \
	fi; \
	echo "views-case: PASS, the check rejected every planted fault and passed the figures that agree"
