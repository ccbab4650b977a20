.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256

LIB_DIR := build/lib
SYNTH_DIR := build/synth
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Stages depend on content stamps (see flow/stamp.py), which are remade on every call.
STAMP := python3 flow/stamp.py
.PHONY: FORCE
FORCE:

include tools/tools.mk

# RESTRICTED LIBRARY
LIB_INPUTS := flow/restrict_lib.py \
	$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_*.lib*)) \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LIB_CMD = python3 flow/restrict_lib.py --out $(LIB_DIR) --platform $(PLATFORM_DIR) $(addprefix --macro ,$(MACROS))

build/stamps/lib.sha: FORCE
	@$(STAMP) $@ --text '$(LIB_CMD)' $(LIB_INPUTS)

$(LIB_DIR)/summary.txt: build/stamps/lib.sha
	$(LIB_CMD) --jobs $(THREADS)

# CELL LIST AND VT CHECKS
# Later stages add their netlists and DEF files to these lists.
CHECK_CELLS_FILES := $(SYNTH_NETLIST)
SLVT_FILES := $(SYNTH_NETLIST)
BANNED_CASE := tests/cases/banned_cell.v

-include flow/layout.mk
-include flow/views.mk
-include eco/eco.mk
-include compact/compact.mk
-include grade/grade.mk
-include lowpower/lowpower.mk

.PHONY: lib synth equiv-synth equiv-layout check-cells slvt check-banned

lib: $(LIB_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

equiv-synth: build/equiv/synth/report.json

equiv-layout: build/equiv/layout/report.json

check-cells: $(LIB_DIR)/summary.txt $(CHECK_CELLS_FILES)
	python3 flow/check_cells.py --approved $(LIB_DIR)/approved_cells.txt $(CHECK_CELLS_FILES)

slvt: $(SLVT_FILES)
	for file in $(SLVT_FILES); do python3 flow/slvt_share.py $$file || exit 1; done

# Both checks must reject the banned netlist for the right instances. A pass, a crash or a missing
# instance in their reports fails this target.
check-banned: $(LIB_DIR)/summary.txt
	@mkdir -p build/checks
	@python3 flow/check_cells.py --approved $(LIB_DIR)/approved_cells.txt $(BANNED_CASE) \
	  > build/checks/banned_cells.log; status=$$?; cat build/checks/banned_cells.log; test $$status -eq 1
	@grep -q 'u_nand NAND2xp5_ASAP7_75t_R$$' build/checks/banned_cells.log
	@grep -q 'u_aoi AOI31xp33_ASAP7_75t_SL$$' build/checks/banned_cells.log
	@! grep -qE 'u_(inv|buf|flop) ' build/checks/banned_cells.log
	@python3 flow/slvt_share.py $(BANNED_CASE) > build/checks/banned_vt.log; status=$$?; \
	  cat build/checks/banned_vt.log; test $$status -eq 1
	@grep -q 'u_flop DFFHQNx1_ASAP7_75t_SL is a register' build/checks/banned_vt.log
	@grep -q 'SLVT share 60.0% above 32%' build/checks/banned_vt.log
	@echo "check-banned: both checks reject $(BANNED_CASE) as expected"

# BENCH AT 4 AND 8 LANES
# Sign-off's bench, mutant and coverage runs build the RTL at its own 2 lanes, so the front end's code
# for 4 and 8 lanes runs in none of them. Every bench run of design.json runs again at 4 and 8 lanes,
# here on the RTL and in each release's rules on its patched copy.
BENCH_LANES := 4 8
LANES_FAULT := tests/cases/probes/queue_second_word.patch
LANES_FAULT_DIR := build/lanes_bench/fault

.PHONY: bench-lanes bench-lanes-bad

bench-lanes:
	THREADS=$(THREADS) tools/lanes_bench.sh --lanes "$(BENCH_LANES)" --design design.json \
	  --out build/lanes_bench/release

# A copy of the RTL without the store of the second level word into the empty queue, which exists only
# at 8 lanes, must pass every run at the design's 2 lanes, as sign-off's bench sees it, and fail at
# 8 lanes on a level beat.
bench-lanes-bad:
	@rm -rf $(LANES_FAULT_DIR); mkdir -p $(LANES_FAULT_DIR)/src/tests
	@cp -r rtl tb design.json $(LANES_FAULT_DIR)/src/ && cp -r tests/cases $(LANES_FAULT_DIR)/src/tests/
	@patch -d $(LANES_FAULT_DIR)/src -p1 -s --no-backup-if-mismatch < $(LANES_FAULT) \
	  || { echo "bench-lanes-bad: $(LANES_FAULT) does not apply to rtl/"; exit 1; }
	@THREADS=$(THREADS) tools/lanes_bench.sh --source $(LANES_FAULT_DIR)/src --lanes "2 8" --design design.json \
	  --out $(LANES_FAULT_DIR)/bench > $(LANES_FAULT_DIR)/bench.log 2>&1; status=$$?; \
	runs=$$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	passed2=$$(grep -cE '^2 +pass ' $(LANES_FAULT_DIR)/bench.log); \
	failed8=$$(grep -cE '^8 +fail ' $(LANES_FAULT_DIR)/bench.log); \
	level8=$$(cat $(LANES_FAULT_DIR)/bench/8/run*.log | grep -cE '^FAIL .* level beat '); \
	cat $(LANES_FAULT_DIR)/bench.log | grep -E '^(lanes|2 |8 |LANES)'; \
	if [ $$status -ne 1 ] || [ "$$passed2" -ne "$$runs" ] || [ "$$failed8" -eq 0 ] || [ "$$level8" -eq 0 ]; then \
	  echo "bench-lanes-bad: expected all $$runs runs to pass at 2 lanes and a level beat to fail at 8 lanes; got status $$status, $$passed2 passed at 2, $$failed8 failed at 8, $$level8 level beat lines"; \
	  exit 1; fi; \
	echo "bench-lanes-bad: $(LANES_FAULT) passes all $$runs runs at 2 lanes and fails $$failed8 at 8 lanes ($$level8 level beat lines)"

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off runs each get their own folder, since a run empties its folder.
SIGNOFF_CONFIG := signoff/tsd.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-release ci-derivatives ci-speed-grades ci-model ci-function ci-flow ci-early

# The release's steps and the derivative's placement run side by side once their common inputs stand.
# Each side is a make call of its own, whose log is printed when it ends.
SIDE_BY_SIDE = mkdir -p build/logs; \
	$(MAKE) --no-print-directory $(2) > build/logs/$(3).log 2>&1 & side=$$!; \
	status=0; $(MAKE) --no-print-directory $(1) || status=1; \
	wait $$side || { status=1; echo "$(3): failed"; }; \
	cat build/logs/$(3).log; exit $$status

ci: $(LIB_DIR)/summary.txt $(ECO_SYNTH_NETLIST)
	@$(call SIDE_BY_SIDE,ci-release,ci-derivatives,ci_derivatives)
	@echo "ci: all steps passed"

ci-release: ci-model ci-function bench-lanes bench-lanes-bad check-banned check-targets-bad ci-flow ci-early eco-ci \
	eco-derive-bad

# The compact derivative's, the speed grade's and release 1.4's chains, side by side.
ci-derivatives:
	@$(call SIDE_BY_SIDE,compact-ci,ci-speed-grades,ci_speed_grades)

# Release 1.4's sources are made from the grade's, so both copies are made before the two chains start.
ci-speed-grades: $(GRADE_DESIGN) $(LOWPOWER_DESIGN)
	@$(call SIDE_BY_SIDE,grade-ci,lowpower-ci,ci_lowpower)

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/ci_function

ci-flow: check-cells slvt check-targets equiv-layout scan-shift

ci-early: build/layout/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early build/layout/3_place.def -j $(THREADS) --out build/signoff/ci_early

# SIGN-OFF
# The whole sign-off run of each configuration, release 1.0, ECO 1, the compact derivative, the speed
# grade and its power recovery, which records its figures in runs/signoff.csv, each followed by our own
# checks on its routed design. Every check runs even after one fails, and the target fails if any did.
LAYOUT_NETLISTS := $(SYNTH_NETLIST) build/layout/3_place.def build/layout/4_cts.def build/layout/5_route.def \
	build/layout/6_final.def

.PHONY: signoff signoff-layouts derivative-layouts speed-grade-layouts signoff-own

signoff: signoff-layouts
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory eco-signoff-own || status=1; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory compact-signoff-own || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory grade-signoff-own || status=1; \
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory lowpower-signoff-own || status=1; \
	exit $$status

# Release 1.0 with its ECO, the derivative, the speed grade and release 1.4 are independent layouts.
RELEASE_LAYOUTS := build/layout/6_final.gds $(VIEW_FILES) build/layout/ir/ir.rpt eco-views eco-ir

signoff-layouts: $(LIB_DIR)/summary.txt $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@$(call SIDE_BY_SIDE,$(RELEASE_LAYOUTS),derivative-layouts,signoff_derivatives)

derivative-layouts:
	@$(call SIDE_BY_SIDE,compact,speed-grade-layouts,signoff_speed_grades)

# Release 1.4's sources are made from the grade's, so both copies are made before the two layouts start.
speed-grade-layouts: $(LIB_DIR)/summary.txt $(GRADE_DESIGN) $(LOWPOWER_DESIGN)
	@$(call SIDE_BY_SIDE,grade grade-ir-liberty,lowpower lowpower-ir-liberty,signoff_lowpower)

# A derivative passes the sources it was built from, and the files that its view check must take as
# they are, since options that keep make from remaking a file do not reach a make call of a recipe.
OWN_MAKE_FLAGS ?=
OWN_EQUIV_ARGS ?=
OWN_FOURSTATE_ARGS ?=
OWN_THROUGHPUT_ARGS ?=

signoff-own: build/layout/6_final.gds
	@failed=""; \
	python3 flow/check_cells.py --approved $(LIB_DIR)/approved_cells.txt $(LAYOUT_NETLISTS) || failed="$$failed cells"; \
	python3 flow/slvt_share.py build/layout/6_final.def || failed="$$failed slvt"; \
	python3 flow/check_targets.py --floorplan build/layout/2_floorplan.def \
	  --placed build/layout/6_final.def || failed="$$failed targets"; \
	tools/scan_shift.sh --netlist build/layout/6_final.v --chains build/layout/scan_chains_cts.txt || failed="$$failed scan"; \
	THREADS=$(THREADS) tools/equiv.sh --layout --netlist build/layout/6_final.v $(OWN_EQUIV_ARGS) || failed="$$failed equivalence"; \
	tools/fourstate.sh $(OWN_FOURSTATE_ARGS) || failed="$$failed four-state"; \
	tools/throughput.sh $(OWN_THROUGHPUT_ARGS) || failed="$$failed throughput"; \
	$(MAKE) --no-print-directory $(OWN_MAKE_FLAGS) views-check || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: all own checks passed"
