# SPEED GRADE (RELEASE 1.3)
# Release 1.1's function at a core period of 800 ps on release 1.x's outline. The grade's sources are
# the patched sources of ECO 1 with the grade's own patches on top, and its constraints are the
# release's at the grade's period. A folder of its own holds them in the places where the release's
# rules look for sources and constraints, so the release's synthesis, layout, view and check rules run
# there unchanged with the grade's settings.
GRADE_DIR ?= build/grade
# ps, and in ns for the design description
GRADE_PERIOD := 800
GRADE_PERIOD_NS := 0.800
GRADE_SRC := $(GRADE_DIR)/src
GRADE_ROOT := $(GRADE_DIR)/root
GRADE_CONSTRAINTS := $(GRADE_DIR)/constraints
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SYNTH_NETLIST := $(GRADE_DIR)/synth/tsd.v
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_CONFIG := grade/config.mk
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SIGNOFF_CONFIG := signoff/tsd_1g25.toml
# Synthesis reads a margin of its own after the constraints.
GRADE_SYNTH_SDC ?= constraints/func.sdc,grade/synthesis.sdc
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_ROOT) THREADS=$(THREADS) LAYOUT_CONFIG=$(GRADE_CONFIG) \
  SYNTH_SDC=$(GRADE_SYNTH_SDC) -o build/lib/summary.txt -o $(abspath $(GRADE_ROOT))/build/lib/summary.txt

.PHONY: grade grade-src grade-signoff-own grade-probe-distortion grade-ci grade-ci-function grade-ci-layout

# PATCHED COPY
build/stamps/grade_src.sha: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ --text '$(GRADE_PERIOD)' $(addprefix $(ECO_SRC)/,rtl model tb doc tests design.json) $(GRADE_PATCHES) \
	  eco/relocate_design.py constraints flow/period_sdc.py

$(GRADE_DESIGN): build/stamps/grade_src.sha
	rm -rf $(GRADE_SRC) $(GRADE_CONSTRAINTS)
	mkdir -p $(GRADE_SRC) $(GRADE_CONSTRAINTS)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/doc $(ECO_SRC)/tests $(ECO_SRC)/design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	# The views' read-back at a top level runs at the grade's period, with the same shares of it.
	sed -i 's/^set core_period 943$$/set core_period $(GRADE_PERIOD)/' $(GRADE_SRC)/tests/cases/views_top.sdc
	grep -qx 'set core_period $(GRADE_PERIOD)' $(GRADE_SRC)/tests/cases/views_top.sdc
	for mode in func shift; do \
	  python3 flow/period_sdc.py constraints/$$mode.sdc --mode $$mode --period $(GRADE_PERIOD) \
	    --output $(GRADE_CONSTRAINTS)/$$mode.sdc || exit 1; done
	python3 eco/relocate_design.py $(GRADE_SRC)/design.json --root $(GRADE_SRC) --flow-config $(GRADE_CONFIG) \
	  --sdc $(GRADE_CONSTRAINTS)/func.sdc --clock-period clk=$(GRADE_PERIOD_NS) --output $@

grade-src: $(GRADE_DESIGN)

# The grade's folder takes its sources and constraints from the copies above, and everything else
# from the project.
$(GRADE_ROOT)/Makefile:
	mkdir -p $(GRADE_ROOT)/build/stamps $(GRADE_DIR)/synth $(GRADE_LAYOUT_DIR)
	for entry in Makefile compact eco flow grade signoff tools; do \
	  ln -sfn $(abspath $$entry) $(GRADE_ROOT)/$$entry; done
	for entry in rtl model tb tests doc; do ln -sfn $(abspath $(GRADE_SRC))/$$entry $(GRADE_ROOT)/$$entry; done
	ln -sfn $(abspath $(GRADE_CONSTRAINTS)) $(GRADE_ROOT)/constraints
	ln -sfn $(abspath $(LIB_DIR)) $(GRADE_ROOT)/build/lib
	ln -sfn $(abspath build/stamps/lib.sha) $(GRADE_ROOT)/build/stamps/lib.sha
	ln -sfn $(abspath $(GRADE_DIR))/synth $(GRADE_ROOT)/build/synth
	ln -sfn $(abspath $(GRADE_LAYOUT_DIR)) $(GRADE_ROOT)/build/layout

# Any synthesis, layout, view or check target of the release, made for the grade (make grade-synth,
# grade-place, grade-gds, grade-views, grade-ir, grade-check-targets, grade-throughput).
grade-%: $(GRADE_DESIGN) $(LIB_DIR)/summary.txt $(GRADE_ROOT)/Makefile FORCE
	$(GRADE_MAKE) $*

grade: grade-gds grade-views grade-ir

# OWN CHECKS ON THE GRADE
# The release's own checks run in the grade's folder on the grade's sources and layout. The grade adds
# the abstract's supply pins against release 1.0's, and its drop target, with each memory at 1.5 mW and
# at its Liberty power. The supply and drop checks must reject their bad cases. Release 1.4 runs the
# same checks in its own folder: $(1) is the folder's make call and $(2) its build folder.
GRADE_FINAL = $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds,-o build/layout/$(file))
GRADE_DROP_TARGET := 1.7
GRADE_OWN_CHECKS = \
	$(1) $(GRADE_FINAL) signoff-own OWN_MAKE_FLAGS="$(GRADE_FINAL)" || failed="$$failed release-checks"; \
	python3 flow/check_lef.py --lef $(2)/layout/views/tsd.lef --def $(2)/layout/6_final.def \
	  --supply-reference build/layout/views/tsd.lef || failed="$$failed supply-pins"; \
	python3 flow/check_lef.py --lef $(2)/layout/views/tsd.lef --def $(2)/layout/6_final.def \
	  --supply-reference tests/cases/supply_reference_moved.lef > $(2)/supply_bad.log 2>&1 \
	  && failed="$$failed supply-pins-bad"; \
	grep -q "supply pin VDD has a shape at (200.96, 2.151, 202.56, 138.249) that the reference lacks" \
	  $(2)/supply_bad.log || failed="$$failed supply-pins-bad"; \
	python3 flow/ir_target.py $(2)/layout/ir/ir.rpt $(2)/layout/ir_liberty/ir.rpt --target $(GRADE_DROP_TARGET) \
	  || failed="$$failed drop"; \
	python3 flow/ir_target.py $(2)/layout/ir/ir.rpt --target 0.1 > $(2)/drop_bad.log 2>&1 \
	  && failed="$$failed drop-bad"; \
	grep -q "^FAIL .*VDD drops" $(2)/drop_bad.log || failed="$$failed drop-bad"

grade-signoff-own: grade-gds grade-views grade-ir grade-ir-liberty build/layout/views/tsd.lef
	@failed=""; \
	$(call GRADE_OWN_CHECKS,$(GRADE_MAKE),$(GRADE_DIR)); \
	$(MAKE) --no-print-directory grade-probe-distortion || failed="$$failed distortion-probe"; \
	if [ -n "$$failed" ]; then echo "grade-signoff-own: failed:$$failed"; exit 1; fi; \
	echo "grade-signoff-own: all own checks passed on the grade's layout"

# The grade's own case for bit 16 of the third quadrant's 4x4 distortion sum (tests/cases/distortion.py),
# which no case of the locked bench reaches: the bench must pass it on the grade's RTL and fail it with
# the reconstruction changed so that the bit follows the other quadrants' sums, as mutant 107 of the
# grade's sign-off does.
GRADE_PROBE_RUN = +test=random +case=distortion +seed=1 +cases=$(abspath tests/cases) +period_ns=$(GRADE_PERIOD_NS)

grade-probe-distortion: $(GRADE_DESIGN) $(GRADE_ROOT)/Makefile
	cd $(GRADE_ROOT) && PROBE_RUN="$(GRADE_PROBE_RUN)" THREADS=$(THREADS) \
	  tools/probe.sh $(abspath tests/cases/probes/recon_dist4_bit16.patch)

# CONTINUOUS INTEGRATION
# The locked bench with its mutants and coverage on the grade's RTL and, beside it, the grade's synthesis
# and placement with the target checks and the early sign-off, within a time budget of their own (s).
GRADE_CI_BUDGET := 1320

grade-ci: $(GRADE_DESIGN) $(GRADE_ROOT)/Makefile
	@timeout $(GRADE_CI_BUDGET) bash -c '$(call SIDE_BY_SIDE,grade-ci-function,grade-ci-layout,ci_grade_layout)' \
	  || { echo "grade-ci: failed or over $(GRADE_CI_BUDGET) s"; exit 1; }

grade-ci-function:
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/ci_grade_function
	$(MAKE) --no-print-directory grade-bench-lanes

# Every bench run of the grade's design.json at 4 and 8 lanes on its RTL, as bench-lanes on release 1.0's.
.PHONY: grade-bench-lanes
grade-bench-lanes: $(GRADE_DESIGN)
	THREADS=$(THREADS) tools/lanes_bench.sh --source $(GRADE_SRC) --lanes "$(BENCH_LANES)" --design $(GRADE_DESIGN) \
	  --out build/lanes_bench/grade

grade-ci-layout: grade-check-targets grade-check-targets-pin-position-bad
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_LAYOUT_DIR)/3_place.def -j $(THREADS) \
	  --out build/signoff/ci_grade_early
