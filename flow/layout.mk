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

.PHONY: floorplan place layout-image check-targets check-targets-bad FORCE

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
	  && grep -q "pin mb_valid is on the east edge" $(LAYOUT_DIR)/check_targets_bad.log
