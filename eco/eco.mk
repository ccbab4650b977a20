# ECO 1: TRANSFORM-SIZE BIAS
# The release 1.0 database stays as it is. The patches make a changed copy of the sources, whose
# synthesis is the reference of the netlist change, and the ECO stage edits a copy of the routed
# database next to the release's.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/tsd.v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SIGNOFF_CONFIG := signoff/tsd_eco.toml

include tools/eco_tools.mk

.PHONY: eco-src eco-synth eco-change eco-layout eco-views eco-views-check eco-ir eco-signoff-own eco-ci \
  eco-derive-bad eco-image

# PATCHED COPY
# The cases of the changed bench are generated again by the changed model.
ECO_SOURCES := rtl model tb doc design.json tests/cases
ECO_CASES_CMD := python3 -m model.gen_cases --out tests/cases

build/stamps/eco_src.sha: FORCE
	@$(STAMP) $@ --text '$(ECO_CASES_CMD)' $(ECO_SOURCES) $(ECO_PATCHES) eco/relocate_design.py

$(ECO_DESIGN): build/stamps/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb doc design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && $(ECO_CASES_CMD) > $(abspath $(ECO_DIR))/cases.log
	python3 eco/relocate_design.py $(ECO_SRC)/design.json --root $(ECO_SRC) --output $@

eco-src: $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
build/stamps/eco_synth.sha: $(ECO_DESIGN) $(LIB_DIR)/summary.txt FORCE
	@$(STAMP) $@ --text '$(ECO_SYNTH_CMD)' build/stamps/lib.sha $(SYNTH_SCRIPT) $(FUNC_SDC) $(ECO_SRC)/rtl

eco-synth: $(ECO_SYNTH_NETLIST)

# NETLIST CHANGE
ECO_CHANGE := $(ECO_LAYOUT_DIR)/eco_change.json
ECO_DERIVE_CMD = python3 eco/derive_change.py --old build/layout/6_final.v --new $(ECO_SYNTH_NETLIST) \
  --liberty-list $(LIB_LIST) $(addprefix --macro-liberty ,$(MACRO_LIB_FILES)) \
  --output $(ECO_CHANGE) --report $(ECO_LAYOUT_DIR)/eco_change.txt

build/stamps/eco_change.sha: $(ECO_SYNTH_NETLIST) build/layout/6_final.v FORCE
	@$(STAMP) $@ --text '$(ECO_DERIVE_CMD)' eco/derive_change.py $(ECO_SYNTH_NETLIST) build/layout/6_final.v \
	  $(LIBRARY_INPUTS)

$(ECO_CHANGE): build/stamps/eco_change.sha
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(ECO_DERIVE_CMD) > $(ECO_LAYOUT_DIR)/eco_change.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco_change.log; exit 1; }

eco-change: $(ECO_CHANGE)

# The derivation must refuse a new netlist that needs what the old one lacks.
eco-derive-bad:
	@mkdir -p $(ECO_DIR)
	@python3 eco/derive_change.py --old tests/cases/eco_derive_bad/old.v --new tests/cases/eco_derive_bad/new.v \
	  --liberty-list $(LIB_LIST) --output $(ECO_DIR)/bad_change.json --report $(ECO_DIR)/bad_change.txt \
	  > $(ECO_DIR)/derive_bad.log 2>&1; status=$$?; cat $(ECO_DIR)/derive_bad.log; test $$status -eq 1

# ECO STAGE ON THE ROUTED DATABASE
# The flow's own final stage then reads what the ECO stage writes, in the ECO's folder.
ECO_FLOW_MAKE = $(subst $(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT_DIR)),$(FLOW_MAKE))
ECO_INPUTS = $(ECO_CHANGE) build/layout/6_final.odb build/layout/6_final.sdc build/layout/scan_chains_cts.txt \
  $(LIBRARY_INPUTS) $(FLOW_SETTINGS) $(MODE_INPUTS) eco/eco_layout.tcl eco/eco_scan.tcl flow/scan_chains.tcl
ECO_ENV = ECO_START_ODB=$(abspath build/layout/6_final.odb) ECO_START_SDC=$(abspath build/layout/6_final.sdc) \
  ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_CHAINS=$(abspath build/layout/scan_chains_cts.txt)

build/stamps/eco_layout.sha: $(ECO_CHANGE) build/layout/6_final.odb FORCE
	@$(STAMP) $@ --text '$(ECO_FLOW_MAKE) $(ECO_ENV)' $(ECO_INPUTS)

$(ECO_LAYOUT_DIR)/6_1_fill.odb: build/stamps/eco_layout.sha
	$(ECO_ENV) $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco_layout.tcl) > $(ECO_LAYOUT_DIR)/eco_layout.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT_DIR)/eco_layout.log; exit 1; }

$(ECO_LAYOUT_DIR)/scan_chains_cts.txt: $(ECO_LAYOUT_DIR)/6_1_fill.odb

# The flow's own copy of the constraints would take them from its route stage, which the ECO has not run.
$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_LAYOUT_DIR)/6_1_fill.odb
	$(ECO_FLOW_MAKE) do-6_report > $(ECO_LAYOUT_DIR)/6_final.log 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/6_final.log; exit 1; }
	cp $(ECO_LAYOUT_DIR)/6_1_fill.sdc $(ECO_LAYOUT_DIR)/6_final.sdc

$(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v $(ECO_LAYOUT_DIR)/6_final.spef: $(ECO_LAYOUT_DIR)/6_final.odb

$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_final.odb
	$(ECO_FLOW_MAKE) do-gds > $(ECO_LAYOUT_DIR)/6_final_gds.log 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/6_final_gds.log; exit 1; }

eco-layout: $(ECO_LAYOUT_DIR)/6_final.gds

# PICTURE
# The ECO's cells, marked larger than they are, on the routed layout, with the release cells left dead.
ECO_IMAGE_CMD = $(or $(PYTHON_EXE),python3) eco/eco_image.py --release-def build/layout/6_final.def \
  --eco-def $(ECO_LAYOUT_DIR)/6_final.def --change $(ECO_CHANGE) \
  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) --output $(ECO_LAYOUT_DIR)/eco.png

$(ECO_LAYOUT_DIR)/eco.png: $(ECO_LAYOUT_DIR)/6_final.def eco/eco_image.py flow/layout_picture.py
	$(ECO_IMAGE_CMD)

eco-image: $(ECO_LAYOUT_DIR)/eco.png

# IR DROP
$(ECO_LAYOUT_DIR)/ir/ir.rpt: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/6_final.spef flow/ir.tcl flow/config.mk
	@mkdir -p $(ECO_LAYOUT_DIR)/ir
	RESULTS_DIR=$(ECO_LAYOUT_DIR) $(LAYOUT_RUN) flow/ir.tcl > $(ECO_LAYOUT_DIR)/ir/ir.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/ir/ir.log; exit 1; }

eco-ir: $(ECO_LAYOUT_DIR)/ir/ir.rpt

# HAND-OFF VIEWS
# The release's view rules run unchanged in a folder whose build/layout is the ECO's, with stamps of
# its own. Make is told not to remake the layout files there, which the ECO stage made.
ECO_VIEWS_ROOT := $(ECO_DIR)/views_root
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory -C $(ECO_VIEWS_ROOT) THREADS=$(THREADS) \
  $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds,-o build/layout/$(file)) \
  -o build/lib/summary.txt -o $(abspath $(ECO_VIEWS_ROOT))/build/lib/summary.txt

$(ECO_VIEWS_ROOT)/Makefile:
	mkdir -p $(ECO_VIEWS_ROOT)/build/stamps
	for entry in Makefile constraints eco flow model rtl signoff tb tests tools; do \
	  ln -sfn $(abspath $$entry) $(ECO_VIEWS_ROOT)/$$entry; done
	ln -sfn $(abspath $(LIB_DIR)) $(ECO_VIEWS_ROOT)/build/lib
	ln -sfn $(abspath $(ECO_LAYOUT_DIR)) $(ECO_VIEWS_ROOT)/build/layout
	ln -sfn $(abspath $(ECO_SYNTH_DIR)) $(ECO_VIEWS_ROOT)/build/synth

eco-views: $(ECO_LAYOUT_DIR)/6_final.gds $(ECO_VIEWS_ROOT)/Makefile
	$(ECO_VIEWS_MAKE) views

eco-views-check: eco-views
	$(ECO_VIEWS_MAKE) views-check

# OWN CHECKS ON THE ECO LAYOUT
# The floorplan of release 1.0 stands for the ECO, whose outline and placement are frozen.
ECO_NETLISTS := $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_DIR)/6_final.def

eco-signoff-own: $(ECO_LAYOUT_DIR)/6_final.gds
	@failed=""; \
	python3 flow/check_cells.py --approved $(LIB_DIR)/approved_cells.txt $(ECO_NETLISTS) || failed="$$failed cells"; \
	python3 flow/slvt_share.py $(ECO_LAYOUT_DIR)/6_final.def || failed="$$failed slvt"; \
	python3 flow/check_targets.py --floorplan build/layout/2_floorplan.def \
	  --placed $(ECO_LAYOUT_DIR)/6_final.def || failed="$$failed targets"; \
	$(ECO_SCAN_SHIFT) || failed="$$failed scan"; \
	$(ECO_EQUIV) || failed="$$failed equivalence"; \
	$(ECO_FOURSTATE) || failed="$$failed four-state"; \
	$(ECO_THROUGHPUT) || failed="$$failed throughput"; \
	$(MAKE) --no-print-directory eco-views-check || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "eco-signoff-own: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff-own: all own checks passed on the ECO layout"

# CONTINUOUS INTEGRATION
# The changed model's tests, and the changed bench on the changed RTL in a sign-off folder of its own.
eco-ci: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out build/signoff/ci_eco_bench
	$(MAKE) --no-print-directory eco-bench-lanes

# Every bench run of the ECO's design.json at 4 and 8 lanes on its RTL, as bench-lanes on release 1.0's.
.PHONY: eco-bench-lanes
eco-bench-lanes: $(ECO_DESIGN)
	THREADS=$(THREADS) tools/lanes_bench.sh --source $(ECO_SRC) --lanes "$(BENCH_LANES)" --design $(ECO_DESIGN) \
	  --out build/lanes_bench/eco
