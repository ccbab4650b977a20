.PHONY: memory-clock-pins lowpower-arrival-target lowpower-arrival-target-bad

# MEMORY CLOCK PINS
# Arrival and slew at every memory clock pin at the slow corner on the clock tree stage, with the flow's
# estimate (make lowpower-memory-clock-pins for release 1.4, make memory-clock-pins for release 1.0).
memory-clock-pins: $(LAYOUT_DIR)/4_cts.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/memory_clock_report.tcl) > $(LAYOUT_DIR)/memory_clock_pins.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/memory_clock_pins.log; exit 1; }
	cat $(LAYOUT_DIR)/reports/memory_clock_pins.rpt

# MEAN ARRIVAL TARGET
# Release 1.4 keeps the mean register clock arrival of clk within ARRIVAL_TOLERANCE (ps) of release 1.3's
# at every corner, on the routed layout of make lowpower-finish with its parasitics. The mean is the one
# that the constraints take their port budgets from, measured by the same procedure in one timer session
# a corner, as sign-off does.
ARRIVAL_LAYOUT_DIR ?= $(LOWPOWER_LAYOUT_DIR)
ARRIVAL_CONSTRAINTS ?= $(LOWPOWER_CONSTRAINTS)
ARRIVAL_REFERENCE ?= runs/r15_grade_release.rst
ARRIVAL_COLUMN := release 1.3
ARRIVAL_TOLERANCE := 10
ARRIVAL_LIBS_SS = $(LIB_LIST)
ARRIVAL_LIBS_TT = $(TYPICAL_LIB_LIST)
ARRIVAL_LIBS_FF = $(FAST_LIB_LIST)
ARRIVAL_MEANS = $(foreach corner,SS TT FF,$(ARRIVAL_LAYOUT_DIR)/arrival/mean_$(corner).txt)
ARRIVAL_CHECK = python3 flow/arrival_target.py --column "$(ARRIVAL_COLUMN)" --tolerance $(ARRIVAL_TOLERANCE) \
  $(ARRIVAL_MEANS)

$(ARRIVAL_LAYOUT_DIR)/arrival/mean_%.txt: $(ARRIVAL_LAYOUT_DIR)/6_final.v $(ARRIVAL_LAYOUT_DIR)/6_final.spef \
  $(ARRIVAL_CONSTRAINTS)/func.sdc $(LIBRARY_INPUTS) $(TYPICAL_LIB_LIST) flow/arrival_means.tcl
	@mkdir -p $(@D)
	ARRIVAL_CORNER=$* ARRIVAL_LIB_LIST=$(ARRIVAL_LIBS_$*) ARRIVAL_NETLIST=$(ARRIVAL_LAYOUT_DIR)/6_final.v \
	  ARRIVAL_SPEF=$(ARRIVAL_LAYOUT_DIR)/6_final.spef ARRIVAL_SDC=$(ARRIVAL_CONSTRAINTS)/func.sdc ARRIVAL_OUTPUT=$@ \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/arrival_means.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

lowpower-arrival-target: $(ARRIVAL_MEANS)
	$(ARRIVAL_CHECK) --reference $(ARRIVAL_REFERENCE)

# The same layout must fail against release 1.3's figures moved 20 ps later.
lowpower-arrival-target-bad: $(ARRIVAL_MEANS)
	@$(ARRIVAL_CHECK) --reference tests/cases/arrival_target_shifted.rst > $(ARRIVAL_LAYOUT_DIR)/arrival/bad.log 2>&1; \
	status=$$?; cat $(ARRIVAL_LAYOUT_DIR)/arrival/bad.log; \
	test $$status -eq 1 && grep -q "^FAIL clk SS" $(ARRIVAL_LAYOUT_DIR)/arrival/bad.log
