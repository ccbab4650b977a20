# MEMORY CLOCK GATE PROBE (RELEASE 1.4)
# The workload run on release 1.4's RTL must keep every memory clock pin within the terms that the
# specification gives its gate. A gate held open and a gate one cycle late must both be caught.
GATE_PROBE_OPEN := tests/cases/probes/gate_open_snap4.patch
GATE_PROBE_LATE := tests/cases/probes/gate_late_orig_write.patch

.PHONY: lowpower-probe-gates

lowpower-probe-gates: $(LOWPOWER_DESIGN)
	THREADS=$(THREADS) tools/gate_probe.sh --source $(LOWPOWER_SRC) --spec doc/spec.rst \
	  --expect b $(GATE_PROBE_OPEN) --expect a $(GATE_PROBE_LATE)

# REGISTER RESET RUN AT 2 AND 8 LANES (RELEASE 1.4.1)
# The register reset run that design.json gives at the design's 2 lanes, at 8 lanes as well, where the
# loads fall in other cycles. Its plusargs must match design.json's.
RESET_LANES_RUNS := "+test=register_reset +case=random +seed=7 +reg_phase_ns=2.6"

.PHONY: lowpower-reset-lanes

lowpower-reset-lanes: $(LOWPOWER_DESIGN)
	THREADS=$(THREADS) tools/lanes_bench.sh --source $(LOWPOWER_SRC) --lanes "2 8" --period $(GRADE_PERIOD_NS) \
	  --out $(LOWPOWER_DIR)/lanes_bench $(RESET_LANES_RUNS)

# Release 1.4's RTL, without patch 7, must fail the run at both lane counts, and for both faults it
# looks for: a mixed load decides otherwise than its reported set, and ctx_ready is high in a register
# reset.
RESET_LANES_UNMENDED := build/lowpower_unmended

.PHONY: lowpower-reset-lanes-bad

lowpower-reset-lanes-bad:
	$(MAKE) --no-print-directory lowpower-src LOWPOWER_DIR=$(RESET_LANES_UNMENDED) \
	  LOWPOWER_PATCHES="$(filter-out lowpower/7_%,$(LOWPOWER_PATCHES))"
	@THREADS=$(THREADS) tools/lanes_bench.sh --source $(RESET_LANES_UNMENDED)/src --lanes "2 8" \
	  --period $(GRADE_PERIOD_NS) --out $(RESET_LANES_UNMENDED)/lanes_bench $(RESET_LANES_RUNS) \
	  > $(RESET_LANES_UNMENDED)/lanes_bench.log 2>&1; \
	caught=0; \
	for lanes in 2 8; do \
	  logs=$(RESET_LANES_UNMENDED)/lanes_bench/$$lanes; \
	  grep -qE '^FAIL .*mb [0-9]+ (decision|reconstruction) beat' $$logs/run0.log && caught=$$((caught + 1)); \
	  grep -qE '^FAIL .*ctx_ready high in [1-9]' $$logs/run0.log && caught=$$((caught + 1)); \
	done; \
	if [ $$caught -ne 4 ]; then \
	  tail -n 12 $(RESET_LANES_UNMENDED)/lanes_bench.log; \
	  echo "lowpower-reset-lanes-bad: $$caught of 4 fault lines found (2 faults at 2 and 8 lanes) on the RTL without patch 7"; exit 1; fi; \
	echo "lowpower-reset-lanes-bad: the run fails for both faults at 2 and 8 lanes on the RTL without patch 7"
