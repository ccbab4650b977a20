# TOOLS
comma := ,
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/tsd.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
# The constraints that synthesis reads, comma-separated
SYNTH_SDC ?= $(FUNC_SDC)
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT) $(LIB_DIR) $(SYNTH_SDC) $(SYNTH_DIR) $(RTL)

build/stamps/synth.sha: FORCE $(LIB_DIR)/summary.txt
	@$(STAMP) $@ --text '$(SYNTH_CMD)' build/stamps/lib.sha $(SYNTH_SCRIPT) $(subst $(comma), ,$(SYNTH_SDC)) $(RTL)

# An SDC line that synthesis cannot run is only a warning (SDC-002), and a barred cell that is still
# needed is only reported, so both end the stage here.
$(SYNTH_NETLIST): build/stamps/synth.sha
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E 'SDC-002|ERROR' $(SYNTH_DIR)/synth.log
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# equiv.sh writes the reference, the job and the verdict under build/equiv; only a proof passes.
build/equiv/synth/report.json: $(SYNTH_NETLIST)
	THREADS=$(THREADS) tools/equiv.sh --netlist $(SYNTH_NETLIST)

build/equiv/layout/report.json: build/layout/3_place.def
	THREADS=$(THREADS) tools/equiv.sh --layout --netlist build/layout/3_place.def

# OWN SIMULATIONS
.PHONY: throughput fourstate scan-shift
throughput:
	tools/throughput.sh

fourstate:
	tools/fourstate.sh

scan-shift: build/layout/3_place.def
	tools/scan_shift.sh --netlist build/layout/3_place.def --chains build/layout/scan_chains.txt

# PLACE AND ROUTE
# OpenROAD-flow-scripts runs the router in place of openroad when given OPENROAD_EXE.
OPENROAD_EXE := $(LAYPNR)
ROUTER_CMD = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION
SIM_CMD = $(POPPY) sim --threads $(THREADS)
SIM_RANDOM_START = --two-state=random:$(SEED) --two-state-module tsd
SIM_GATE_OPTS = -nospecify
VERILATE_CMD = $(POPPY) verilate
