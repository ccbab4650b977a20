include flow/config.mk
include tools/layout_tools.mk

LAYOUT_DIR = build/layout
IMAGE_EXE ?= openroad

STAMP ?= python3 flow/stamp.py
LIBRARY_INPUTS = $(RESTRICTED_LIB_DIR)/summary.txt $(LIB_LIST) $(RESTRICTED_LIB_DIR)/liberty $(MACRO_LIB_FILES) \
  $(wildcard $(DONT_USE_FILE))
FLOORPLAN_INPUTS = $(SYNTH_NETLIST_FILES) $(LIBRARY_INPUTS) flow/config.mk \
  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl $(PDN_TCL) flow/pins.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(SDC_FILE) $(LIBRARY_INPUTS) flow/config.mk \
  flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl
CTS_INPUTS = $(LAYOUT_DIR)/3_place.odb $(SDC_FILE) $(LIBRARY_INPUTS) $(FAST_LIB_LIST) flow/config.mk flow/session.tcl flow/cts.tcl flow/scan_order.tcl
ROUTE_INPUTS = $(LAYOUT_DIR)/4_cts.odb $(SDC_FILE) $(LIBRARY_INPUTS) $(FAST_LIB_LIST) flow/config.mk flow/session.tcl flow/route.tcl
FINISH_INPUTS = $(LAYOUT_DIR)/5_route.odb $(SDC_FILE) $(LIBRARY_INPUTS) $(FAST_LIB_LIST) flow/config.mk flow/session.tcl flow/finish.tcl
GDS_INPUTS = $(LAYOUT_DIR)/6_final.def $(GDS_FILES) $(GDS_LAYER_MAP) flow/config.mk flow/gds.py
GDS_CMD = python3 flow/gds.py --def $(LAYOUT_DIR)/6_final.def --tech $(GDS_LAYER_MAP) \
  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $(LAYOUT_DIR)/6_final.gds
IR_INPUTS = $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef $(SDC_FILE) $(LIBRARY_INPUTS) $(TYPICAL_LIB_LIST) flow/config.mk flow/ir.tcl

.PHONY: floorplan place cts route finish gds ir layout-image route-image check-targets check-targets-bad FORCE

# FLOORPLAN
build/stamps/floorplan.sha: $(SYNTH_NETLIST_FILES) $(RESTRICTED_LIB_DIR)/summary.txt FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN)' $(FLOORPLAN_INPUTS)

$(LAYOUT_DIR)/2_floorplan.odb: build/stamps/floorplan.sha
	@mkdir -p $(LAYOUT_DIR)
	RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1; }

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

# PLACEMENT
build/stamps/place.sha: $(LAYOUT_DIR)/2_floorplan.odb $(SDC_FILE) FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN)' $(PLACE_INPUTS)

$(LAYOUT_DIR)/3_place.odb: build/stamps/place.sha
	RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/3_place.log; exit 1; }

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.odb flow/place_image.tcl
	RESULTS_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_splash -exit flow/place_image.tcl > $(LAYOUT_DIR)/place_image.log 2>&1

place: $(LAYOUT_DIR)/3_place.odb

layout-image: $(LAYOUT_DIR)/place.png

# CLOCK TREE
build/stamps/cts.sha: $(LAYOUT_DIR)/3_place.odb $(SDC_FILE) FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN) $(CTS_ARGS)' $(CTS_INPUTS)

$(LAYOUT_DIR)/4_cts.odb: build/stamps/cts.sha
	RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/cts.tcl > $(LAYOUT_DIR)/4_cts.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/4_cts.log; exit 1; }

cts: $(LAYOUT_DIR)/4_cts.odb

# ROUTING
build/stamps/route.sha: $(LAYOUT_DIR)/4_cts.odb $(SDC_FILE) FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN)' $(ROUTE_INPUTS)

$(LAYOUT_DIR)/5_route.odb: build/stamps/route.sha
	RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/route.tcl > $(LAYOUT_DIR)/5_route.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/5_route.log; exit 1; }

route: $(LAYOUT_DIR)/5_route.odb

# FILL AND FINAL NETLIST
build/stamps/finish.sha: $(LAYOUT_DIR)/5_route.odb $(SDC_FILE) FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN)' $(FINISH_INPUTS)

$(LAYOUT_DIR)/6_final.odb: build/stamps/finish.sha
	RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/finish.tcl > $(LAYOUT_DIR)/6_final.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_final.log; exit 1; }

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb

finish: $(LAYOUT_DIR)/6_final.odb

# GDS
build/stamps/gds.sha: $(LAYOUT_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --text '$(GDS_CMD)' $(GDS_INPUTS)

$(LAYOUT_DIR)/6_final.gds: build/stamps/gds.sha
	$(GDS_CMD) > $(LAYOUT_DIR)/6_final_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; exit 1; }

gds: $(LAYOUT_DIR)/6_final.gds

# IR DROP
build/stamps/ir.sha: $(LAYOUT_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN)' $(IR_INPUTS)

$(LAYOUT_DIR)/ir/ir.rpt: build/stamps/ir.sha
	@mkdir -p $(LAYOUT_DIR)/ir
	RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/ir.tcl > $(LAYOUT_DIR)/ir/ir.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/ir/ir.log; exit 1; }

ir: $(LAYOUT_DIR)/ir/ir.rpt

# ROUTED LAYOUT AND CONGESTION PICTURES
$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/6_final.def flow/config.mk flow/route_image.tcl
	RESULTS_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_splash -exit flow/route_image.tcl \
	  > $(LAYOUT_DIR)/route_image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/route_image.log; exit 1; }

route-image: $(LAYOUT_DIR)/route.png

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
