# MEMORY CLOCK GATE PROBE (RELEASE 1.4)
# The workload run on release 1.4's RTL must keep every memory clock pin within the terms that the
# specification gives its gate. A gate held open and a gate one cycle late must both be caught.
GATE_PROBE_OPEN := tests/cases/probes/gate_open_snap4.patch
GATE_PROBE_LATE := tests/cases/probes/gate_late_orig_write.patch

.PHONY: lowpower-probe-gates

lowpower-probe-gates: $(LOWPOWER_DESIGN)
	THREADS=$(THREADS) tools/gate_probe.sh --source $(LOWPOWER_SRC) --spec doc/spec.rst \
	  --expect b $(GATE_PROBE_OPEN) --expect a $(GATE_PROBE_LATE)
