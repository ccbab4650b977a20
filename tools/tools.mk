# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/tsd.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT) $(LIB_DIR) $(FUNC_SDC) $(SYNTH_DIR) $(RTL)

build/stamps/synth.sha: FORCE $(LIB_DIR)/summary.txt
	@$(STAMP) $@ --text '$(SYNTH_CMD)' build/stamps/lib.sha $(SYNTH_SCRIPT) $(FUNC_SDC) $(RTL)

# An SDC line that synthesis cannot run is only a warning (SDC-002), and a barred cell that is still
# needed is only reported, so both end the stage here.
$(SYNTH_NETLIST): build/stamps/synth.sha
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E 'SDC-002|ERROR' $(SYNTH_DIR)/synth.log
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through a link, so each job runs in the
# real build folder with copies of its inputs one level below. Boxes are the memories, compared at their pins.
EQUIV_LIBS = $(realpath $(shell cat $(LIB_DIR)/SS.txt) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib))
EQUIV_REF_CMD = $(GATESYN) ref --top tsd --threads $(THREADS) \
	$(addprefix --lib ,$(EQUIV_LIBS)) --findings in/findings.txt -o in/ref.v $(realpath $(RTL))
empty :=
space := $(empty) $(empty)
comma := ,

# $(call prove_equivalent,FOLDER,NETLIST,STAGES,EXTRA JOB LINES)
define prove_equivalent
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/net.v
	$(if $(3),cp -r $(3) $(1)/in/stages)
	cd "$$(realpath $(1))" && $(EQUIV_REF_CMD) > ref.log 2>&1 || { cat ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tsd'" \
	  "verilog_design2_top: 'tsd'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'reg_clk']" \
	  "control_rule: off" \
	  $(if $(3),"hints: ['in/stages']") \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "budget_wall_s: 1200" \
	  "threads: $(THREADS)" \
	  $(4) > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; test $$status -eq 0 || rm -f report.json; exit $$status
endef

build/equiv/synth/report.json: $(SYNTH_NETLIST)
	$(call prove_equivalent,build/equiv/synth,$(SYNTH_NETLIST),$(SYNTH_STAGES))

# PLACE AND ROUTE
# OpenROAD-flow-scripts runs the router in place of openroad when given OPENROAD_EXE.
OPENROAD_EXE := $(LAYPNR)
ROUTER_CMD = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION
SIM_CMD = $(POPPY) sim --threads $(THREADS)
SIM_RANDOM_START = --two-state=random:$(SEED) --two-state-module tsd
SIM_GATE_OPTS = -nospecify
VERILATE_CMD = $(POPPY) verilate
