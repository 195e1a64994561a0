# HCU protocol models

BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 4
TIME_LIMIT = 300
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --counterexample-trace full

# Run one verifier at a time, because each one takes every thread allowed.
.NOTPARALLEL:

# configurations that must pass
CONFIGS = message-quota message-vc pipeline-16 pipeline-8

message-quota.model = hcu_message.m
message-quota.set =

message-vc.model = hcu_message.m
message-vc.set = VC_CASE=true

pipeline-16.model = hcu_pipeline.m
pipeline-16.set =

pipeline-8.model = hcu_pipeline.m
pipeline-8.set = LANES=8

# variants with a known outcome, most of them a counterexample
VARIANTS = message-order message-own-unit message-own-unit-deadlock \
  message-node-order message-shared-vc message-no-cap \
  pipeline-no-bypass pipeline-no-distance-2 pipeline-no-first-rule \
  pipeline-no-half-compare pipeline-early-reuse

message-order.model = hcu_message.m
message-order.set = WINDOW=WINDOW_NONE QUOTA_CHECK=false
message-order.expect = deadlock

message-own-unit.model = hcu_message.m
message-own-unit.set = WINDOW=WINDOW_OWN_UNIT
message-own-unit.expect = invariant "quota never holds a head" failed

message-own-unit-deadlock.model = hcu_message.m
message-own-unit-deadlock.set = WINDOW=WINDOW_OWN_UNIT QUOTA_CHECK=false

message-node-order.model = hcu_message.m
message-node-order.set = COMMON_ORDER=false QUOTA_CHECK=false
message-node-order.expect = deadlock

message-shared-vc.model = hcu_message.m
message-shared-vc.set = VC_CASE=true PER_VC=false
message-shared-vc.expect = deadlock

message-no-cap.model = hcu_message.m
message-no-cap.set = VC_CASE=true VC_CAP=false
message-no-cap.expect = deadlock

pipeline-no-bypass.model = hcu_pipeline.m
pipeline-no-bypass.set = ALLOCATION_BYPASS=false
pipeline-no-bypass.expect = invariant "entries close with their blocks" failed

pipeline-no-distance-2.model = hcu_pipeline.m
pipeline-no-distance-2.set = DISTANCE_2=false
pipeline-no-distance-2.expect = undefined SRAM data reached the adder

pipeline-no-first-rule.model = hcu_pipeline.m
pipeline-no-first-rule.set = FIRST_RULE=false
pipeline-no-first-rule.expect = undefined SRAM data reached the adder

pipeline-no-half-compare.model = hcu_pipeline.m
pipeline-no-half-compare.set = LANES=8 HALF_COMPARE=false
pipeline-no-half-compare.expect = partial sum differs from the contributions

pipeline-early-reuse.model = hcu_pipeline.m
pipeline-early-reuse.set = EARLY_REUSE=true
pipeline-early-reuse.expect = flit reached stage M after its entry was freed

.PHONY: all variants clean $(CONFIGS) $(VARIANTS)

all: $(CONFIGS)

variants: $(VARIANTS)

$(CONFIGS) $(VARIANTS):
	@mkdir -p $(BUILD)

	@# write the configured model
	@echo "$@: generating the verifier from $($@.model) $($@.set)"
	@cp $(CURDIR)/$($@.model) $(BUILD)/$@.m
	@for setting in $($@.set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $(BUILD)/$@.m; \
	  grep -q "^  $$name: $$value;$$" $(BUILD)/$@.m || { echo "$@: FAIL, constant $$name not found"; exit 1; }; \
	done

	@# generate and compile
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread

	@# explore and judge the outcome
	@echo "$@: exploring, time limit $(TIME_LIMIT) s"
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	summary=$$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in [0-9]*s\)\.$$/\1/p' $(BUILD)/$@.log); \
	found=$$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q}' $(BUILD)/$@.log); \
	expect='$($@.expect)'; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, no result within $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ -z "$$summary" ]; then \
	  echo "$@: FAIL, no summary line in $(BUILD)/$@.log (exit status $$status)"; exit 1; \
	fi; \
	if [ -z "$$expect" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "$@: FAIL, $$found ($$summary), trace in $(BUILD)/$@.log"; exit 1; \
	  fi; \
	  echo "$@: pass, no error ($$summary)"; \
	else \
	  if [ $$status -ne 1 ] || [ "$$found" != "$$expect" ]; then \
	    echo "$@: FAIL, expected '$$expect', got '$$found' (exit status $$status, $$summary)"; exit 1; \
	  fi; \
	  echo "$@: pass, found '$$found' as expected ($$summary), trace in $(BUILD)/$@.log"; \
	fi

clean:
	rm -rf $(BUILD)
