# Four-state reset check, register port check and scan shift simulation

SCAN_ODB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_REPORT ?= build/flow/reports/asap7/hcu/base/scan_chains.txt

.PHONY: four-state four-state-case four-state-traffic-case reg-port reg-port-case scan-shift scan-shift-case

four-state:
	sh tests/four_state/four_state.sh

# Show the check rejecting an egress whose tx_valid keeps its value in reset.
# Both orders must reach their summaries and name link_tx_valid.
four-state-case:
	@mkdir -p build/four_state
	@log=build/four_state/case.log; status=0; \
	echo "four-state-case: running the check on tests/cases/four_state_unreset_valid.sed"; \
	sh tests/four_state/four_state.sh tests/cases/four_state_unreset_valid.sed > $$log 2>&1 || status=$$?; \
	grep -E '^four_state: .*(FAIL|order .*passed)' $$log || true; \
	summaries=$$(grep -c '^four_state: order .*: [0-9]* passed, [0-9]* failed' $$log || true); \
	if [ $$status -eq 0 ] || [ "$$summaries" != 2 ] || ! grep -q 'FAIL, first unknown port link_tx_valid' $$log; then \
	  echo "four-state-case: FAIL (the check did not reject the case, see $$log)"; exit 1; \
	fi; \
	echo "four-state-case: PASS, the check named link_tx_valid"

# Show the traffic phase rejecting a tag matcher whose pending flag is left
# undriven. Both orders must pass their three resets and fail the traffic.
four-state-traffic-case:
	@mkdir -p build/four_state
	@log=build/four_state/traffic_case.log; status=0; \
	echo "four-state-traffic-case: running the check on tests/cases/four_state_pending_undriven.sed"; \
	sh tests/four_state/four_state.sh tests/cases/four_state_pending_undriven.sed > $$log 2>&1 || status=$$?; \
	grep -E '^four_state: .*(FAIL|order .*passed)' $$log || true; \
	summaries=$$(grep -c '^four_state: order .*: 3 passed, 1 failed' $$log || true); \
	traffic=$$(grep -c '^four_state: traffic  *FAIL, first unknown port' $$log || true); \
	if [ $$status -eq 0 ] || [ "$$summaries" != 2 ] || [ "$$traffic" != 2 ]; then \
	  echo "four-state-traffic-case: FAIL (the check did not reject the case in the traffic phase, see $$log)"; exit 1; \
	fi; \
	echo "four-state-traffic-case: PASS, the traffic phase found an unknown control output"

reg-port:
	sh tests/reg_port/reg_port.sh

# Show the check rejecting a register port that reloads its held read data
# when a core reset repeats a read. Every phase must reach its summary, and
# the check must name rdata_hold.
reg-port-case:
	@mkdir -p build/reg_port
	@log=build/reg_port/case.log; status=0; \
	echo "reg-port-case: running the check on tests/cases/reg_port_reload.sed"; \
	sh tests/reg_port/reg_port.sh tests/cases/reg_port_reload.sed > $$log 2>&1 || status=$$?; \
	grep -E '^reg_port: ([0-9]+ cases, |FAIL \(|phase .* did not reach)' $$log || true; \
	if [ $$status -eq 0 ] || ! grep -qE '^reg_port: [0-9]+ cases, ' $$log || grep -q 'did not reach its summary' $$log \
	  || ! grep -q '^reg_port: FAIL rdata_hold ' $$log; then \
	  echo "reg-port-case: FAIL (the check did not reject the case, see $$log)"; exit 1; \
	fi; \
	echo "reg-port-case: PASS, the check named rdata_hold"

scan-shift:
	SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) sh tests/scan/scan_shift.sh

# Show the check rejecting a netlist with the last scan input of chain 5 cut.
# The trace and the shift must both name chain 5, and only chain 5 may fail
# the shift.
scan-shift-case:
	@mkdir -p build/scan
	@log=build/scan/case.log; status=0; \
	echo "scan-shift-case: running the check with tests/cases/scan_cut_si.tcl on $(SCAN_ODB)"; \
	SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) SCAN_CASE=tests/cases/scan_cut_si.tcl \
	  sh tests/scan/scan_shift.sh > $$log 2>&1 || status=$$?; \
	grep -E '^scan_(cut_si|trace: FAIL|shift: chain .*FAIL|shift: chain trace)' $$log || true; \
	if [ $$status -eq 0 ] || ! grep -q '^scan_trace: FAIL chain 5 ' $$log \
	  || ! grep -qE '^scan_shift: chain 5 .*FAIL' $$log || ! grep -q '^scan_shift: chain trace [0-9]* failures, shift 16 passed, 1 failed$$' $$log; then \
	  echo "scan-shift-case: FAIL (the check did not reject chain 5 alone, see $$log)"; exit 1; \
	fi; \
	echo "scan-shift-case: PASS, the trace and the shift named chain 5"

# The SPEF editing script of the second ECO round on a hand-written SPEF:
# one good edit, and an absent net and a join to an absent pin, which it
# must reject
.PHONY: spef-case
spef-case:
	sh tests/spef_case.sh build/spef_case
