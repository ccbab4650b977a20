# The release's settings, or a derivative's file that includes them
LAYOUT_CONFIG ?= flow/config.mk
include $(LAYOUT_CONFIG)
include tools/layout_tools.mk

LAYOUT_DIR = build/layout
IMAGE_EXE ?= openroad

STAMP ?= python3 flow/stamp.py
LIBRARY_INPUTS = $(RESTRICTED_LIB_DIR)/summary.txt $(LIB_LIST) $(FAST_LIB_LIST) $(RESTRICTED_LIB_DIR)/liberty \
  $(MACRO_LIB_FILES)

# OPENROAD-FLOW-SCRIPTS
# The flow's own stages run from its Makefile with this project's settings and hooks. Each call runs the
# named stages without looking at dates, and the content stamps below decide which calls are due.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  $(FLOW_TOOLS) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  RESULTS_DIR=$(abspath $(LAYOUT_DIR)) LOG_DIR=$(abspath $(LAYOUT_DIR))/logs \
  REPORTS_DIR=$(abspath $(LAYOUT_DIR))/reports OBJECTS_DIR=$(abspath $(LAYOUT_DIR))/objects
FLOW_STAGE = $(FLOW_MAKE) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(2).log; exit 1; }

# A derivative's file names the settings file that it includes, if not the release's.
LAYOUT_SETTINGS = $(sort flow/config.mk $(LAYOUT_CONFIG) $(LAYOUT_BASE_CONFIG))
FLOW_SETTINGS = $(LAYOUT_SETTINGS) tools/layout_tools.mk
FLOORPLAN_INPUTS = $(SYNTH_NETLIST_FILES) $(LIBRARY_INPUTS) $(FLOW_SETTINGS) $(FUNC_SDC_FILE) \
  $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) $(MACRO_PLACES_TCL) $(PDN_TCL) $(POST_PDN_TCL) flow/memory_clocks.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(LIBRARY_INPUTS) $(FLOW_SETTINGS) $(PRE_GLOBAL_PLACE_TCL) \
  $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(PRE_IO_PLACEMENT_TCL) $(PIN_ORDER) $(PIN_POSITIONS) \
  $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
MODE_INPUTS = $(FUNC_SDC_FILE) $(SHIFT_SDC_FILE) flow/modes.tcl
CTS_INPUTS = $(LAYOUT_DIR)/3_place.odb $(LIBRARY_INPUTS) $(FLOW_SETTINGS) $(MODE_INPUTS) $(PRE_CTS_TCL) \
  $(POST_CTS_TCL) flow/scan_order.tcl flow/scan_chains.tcl flow/memory_clocks.tcl
ROUTE_INPUTS = $(LAYOUT_DIR)/4_cts.odb $(LIBRARY_INPUTS) $(FLOW_SETTINGS) $(MODE_INPUTS) $(PRE_GLOBAL_ROUTE_TCL) \
  $(POST_GLOBAL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(POST_FILLCELL_TCL)
FINISH_INPUTS = $(LAYOUT_DIR)/5_route.odb $(LIBRARY_INPUTS) $(FLOW_SETTINGS) $(MODE_INPUTS) $(POST_DENSITY_FILL_TCL) \
  $(POST_FINAL_REPORT_TCL)
GDS_INPUTS = $(LAYOUT_DIR)/6_final.def $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ADDITIONAL_GDS) \
  $(FLOW_SETTINGS)
IR_INPUTS = $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef $(SDC_FILE) $(LIBRARY_INPUTS) $(TYPICAL_LIB_LIST) $(LAYOUT_SETTINGS) flow/ir.tcl

.PHONY: floorplan place cts global-route route finish gds ir ir-liberty endpoint-classes hold-classes layout-image floorplan-image route-image check-targets check-targets-bad \
  check-targets-step-bad check-targets-pin-order-bad check-targets-pin-position-bad FORCE

# FLOORPLAN
# The flow copies the handed-in netlist and constraints, then builds the floorplan from them.
build/stamps/floorplan.sha: $(SYNTH_NETLIST) $(LIB_DIR)/summary.txt FORCE
	@$(STAMP) $@ --text '$(FLOW_MAKE)' $(FLOORPLAN_INPUTS)

$(LAYOUT_DIR)/2_floorplan.odb: build/stamps/floorplan.sha
	@mkdir -p $(LAYOUT_DIR)
	$(call FLOW_STAGE,do-yosys do-1_synth do-floorplan,2_floorplan)

$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/2_floorplan.odb

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

# PLACEMENT
build/stamps/place.sha: $(LAYOUT_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --text '$(FLOW_MAKE)' $(PLACE_INPUTS)

$(LAYOUT_DIR)/3_place.odb: build/stamps/place.sha
	$(call FLOW_STAGE,do-place,3_place)

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.odb flow/place_image.tcl
	RESULTS_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_splash -exit flow/place_image.tcl > $(LAYOUT_DIR)/place_image.log 2>&1

# FLOORPLAN PICTURE
# Registers coloured by unit on the placed design, with the memories and the pins.
FLOORPLAN_IMAGE_CMD = $(or $(PYTHON_EXE),python3) flow/floorplan_image.py --def $(LAYOUT_DIR)/3_place.def \
  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) --output $(LAYOUT_DIR)/floorplan.png

$(LAYOUT_DIR)/floorplan.png: $(LAYOUT_DIR)/3_place.def flow/floorplan_image.py flow/layout_picture.py flow/check_targets.py
	$(FLOORPLAN_IMAGE_CMD)

place: $(LAYOUT_DIR)/3_place.odb

layout-image: $(LAYOUT_DIR)/place.png

floorplan-image: $(LAYOUT_DIR)/floorplan.png

# CLOCK TREE
build/stamps/cts.sha: $(LAYOUT_DIR)/3_place.odb FORCE
	@$(STAMP) $@ --text '$(FLOW_MAKE)' $(CTS_INPUTS)

$(LAYOUT_DIR)/4_cts.odb: build/stamps/cts.sha
	$(call FLOW_STAGE,do-cts,4_cts)

cts: $(LAYOUT_DIR)/4_cts.odb

# ROUTING AND FILL
build/stamps/route.sha: $(LAYOUT_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ --text '$(FLOW_MAKE)' $(ROUTE_INPUTS)

$(LAYOUT_DIR)/5_route.odb: build/stamps/route.sha
	$(call FLOW_STAGE,do-route,5_route)

route: $(LAYOUT_DIR)/5_route.odb

# Global routing alone, to judge a floorplan before detailed routing starts.
global-route: $(LAYOUT_DIR)/4_cts.odb
	$(call FLOW_STAGE,do-5_1_grt,5_1_grt)

# ECO AND FINAL DATABASE
build/stamps/finish.sha: $(LAYOUT_DIR)/5_route.odb FORCE
	@$(STAMP) $@ --text '$(FLOW_MAKE)' $(FINISH_INPUTS)

$(LAYOUT_DIR)/6_final.odb: build/stamps/finish.sha
	$(call FLOW_STAGE,do-finish,6_final)

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb

finish: $(LAYOUT_DIR)/6_final.odb

# GDS
build/stamps/gds.sha: $(LAYOUT_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --text '$(FLOW_MAKE)' $(GDS_INPUTS)

$(LAYOUT_DIR)/6_final.gds: build/stamps/gds.sha
	$(call FLOW_STAGE,do-gds,6_final_gds)

gds: $(LAYOUT_DIR)/6_final.gds

# IR DROP
build/stamps/ir.sha: $(LAYOUT_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN)' $(IR_INPUTS)

$(LAYOUT_DIR)/ir/ir.rpt: build/stamps/ir.sha
	@mkdir -p $(LAYOUT_DIR)/ir
	RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/ir.tcl > $(LAYOUT_DIR)/ir/ir.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/ir/ir.log; exit 1; }

ir: $(LAYOUT_DIR)/ir/ir.rpt

# The same analysis with each memory at its Liberty power in place of MEMORY_POWER.
$(LAYOUT_DIR)/ir_liberty/ir.rpt: $(LAYOUT_DIR)/ir/ir.rpt
	@mkdir -p $(LAYOUT_DIR)/ir_liberty
	MEMORY_POWER= IR_DIR=$(abspath $(LAYOUT_DIR))/ir_liberty RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/ir.tcl \
	  > $(LAYOUT_DIR)/ir_liberty/ir.log 2>&1 || { tail -20 $(LAYOUT_DIR)/ir_liberty/ir.log; exit 1; }

ir-liberty: $(LAYOUT_DIR)/ir_liberty/ir.rpt

# ROUTED LAYOUT AND CONGESTION PICTURES
$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/6_final.def flow/config.mk flow/route_image.tcl
	RESULTS_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_splash -exit flow/route_image.tcl \
	  > $(LAYOUT_DIR)/route_image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/route_image.log; exit 1; }

route-image: $(LAYOUT_DIR)/route.png

# FAILING ENDPOINTS
# Endpoints under ENDPOINT_SLACK_MAX (ps) in func mode at the slow corner, counted by unit and by path
# class, on the placed database or on the stage named by ENDPOINT_STAGE.
ENDPOINT_STAGE ?= 3_place
ENDPOINT_SLACK_MAX ?= 0
ENDPOINT_FILE = $(abspath $(LAYOUT_DIR))/endpoints_$(ENDPOINT_STAGE)

endpoint-classes: $(LAYOUT_DIR)/$(ENDPOINT_STAGE).odb
	ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) ENDPOINT_REPORT=$(ENDPOINT_FILE).txt \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/endpoint_report.tcl) > $(ENDPOINT_FILE).log 2>&1 \
	  || { tail -20 $(ENDPOINT_FILE).log; exit 1; }
	python3 flow/endpoint_classes.py $(ENDPOINT_FILE).txt > $(ENDPOINT_FILE)_classes.txt
	cat $(ENDPOINT_FILE)_classes.txt

# HOLD BUFFERS
# Counted by class after the clock tree, after routing and in the final database.
hold-classes: $(LAYOUT_DIR)/6_final.def
	for stage in 4_cts 5_route 6_final; do python3 flow/hold_classes.py $(LAYOUT_DIR)/$$stage.def || exit 1; done

# TARGET CHECK
check-targets: $(LAYOUT_DIR)/3_place.odb
	python3 flow/check_targets.py \
	  --floorplan $(LAYOUT_DIR)/2_floorplan.def --placed $(LAYOUT_DIR)/3_place.def

# The check must reject the bad case for its memory orientation and its pin
# side, so this target passes only when it fails for both.
check-targets-bad:
	@mkdir -p $(LAYOUT_DIR)
	@python3 flow/check_targets.py --floorplan tests/cases/check_targets_bad.def \
	  --placed tests/cases/check_targets_bad.def > $(LAYOUT_DIR)/check_targets_bad.log 2>&1; \
	status=$$?; cat $(LAYOUT_DIR)/check_targets_bad.log; \
	test $$status -eq 1 \
	  && grep -q "u_orig_ram orientation N," $(LAYOUT_DIR)/check_targets_bad.log \
	  && grep -q "pin mb_valid is on the east edge" $(LAYOUT_DIR)/check_targets_bad.log \
	  && grep -q "frozen outline 204.444 x 136.080 um" $(LAYOUT_DIR)/check_targets_bad.log

# An outline snapped to a grid (OUTLINE_STEP) must fail the check when it is one step larger, for its
# starting utilization.
check-targets-step-bad: $(LAYOUT_DIR)/3_place.odb
	@test -n "$(OUTLINE_STEP)" || { echo "check-targets-step-bad: no OUTLINE_STEP in $(LAYOUT_CONFIG)"; exit 1; }
	python3 flow/grow_outline.py $(LAYOUT_DIR)/2_floorplan.def --step "$(OUTLINE_STEP)" \
	  --output $(LAYOUT_DIR)/grown_floorplan.def
	@python3 flow/check_targets.py --floorplan $(LAYOUT_DIR)/grown_floorplan.def --placed $(LAYOUT_DIR)/3_place.def \
	  > $(LAYOUT_DIR)/check_targets_step_bad.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/check_targets_step_bad.log; \
	test $$status -eq 1 && grep -q "starting utilization" $(LAYOUT_DIR)/check_targets_step_bad.log

# A layout whose pins stand at PIN_POSITIONS must fail the check against the same list with one pin moved.
check-targets-pin-position-bad: $(LAYOUT_DIR)/3_place.odb
	@test -n "$(PIN_POSITIONS)" || { echo "check-targets-pin-position-bad: no PIN_POSITIONS in $(LAYOUT_CONFIG)"; exit 1; }
	@PIN_POSITIONS=$(abspath tests/cases/pin_positions_moved.txt) python3 flow/check_targets.py \
	  --floorplan $(LAYOUT_DIR)/2_floorplan.def --placed $(LAYOUT_DIR)/3_place.def \
	  > $(LAYOUT_DIR)/check_targets_pin_position_bad.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/check_targets_pin_position_bad.log; \
	test $$status -eq 1 && grep -q "pin ctx_data\[11\] is at 72.492 um on the east edge" \
	  $(LAYOUT_DIR)/check_targets_pin_position_bad.log

# A layout whose pins follow PIN_ORDER must fail the check against the same order with two pins swapped.
check-targets-pin-order-bad: $(LAYOUT_DIR)/3_place.odb
	@test -n "$(PIN_ORDER)" || { echo "check-targets-pin-order-bad: no PIN_ORDER in $(LAYOUT_CONFIG)"; exit 1; }
	@PIN_ORDER=$(abspath tests/cases/pin_order_swapped.txt) python3 flow/check_targets.py \
	  --floorplan $(LAYOUT_DIR)/2_floorplan.def --placed $(LAYOUT_DIR)/3_place.def \
	  > $(LAYOUT_DIR)/check_targets_pin_order_bad.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/check_targets_pin_order_bad.log; \
	test $$status -eq 1 && grep -q "pin order on the west edge differs from pin_order_swapped.txt" \
	  $(LAYOUT_DIR)/check_targets_pin_order_bad.log
