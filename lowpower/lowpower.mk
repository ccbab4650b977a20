# POWER RECOVERY (RELEASE 1.4)
# The speed grade with a clock gate on every memory clock pin. Its sources are the grade's patched
# sources with the patches of lowpower/ on top, and its constraints are the grade's. A folder of its
# own holds them where the release's rules look for sources and constraints, as for the grade.
LOWPOWER_DIR ?= build/lowpower
LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_ROOT := $(LOWPOWER_DIR)/root
LOWPOWER_CONSTRAINTS := $(LOWPOWER_DIR)/constraints
LOWPOWER_DESIGN := $(LOWPOWER_DIR)/design.json
LOWPOWER_LAYOUT_DIR := $(LOWPOWER_DIR)/layout
LOWPOWER_CONFIG := lowpower/config.mk
LOWPOWER_PATCHES ?= $(sort $(wildcard lowpower/*.patch))
LOWPOWER_STAMP := build/stamps/$(notdir $(LOWPOWER_DIR))_src.sha
LOWPOWER_SIGNOFF_CONFIG := signoff/tsd_1g25_lp.toml
# The views are read back against release 1.3's insertion delay, to which the chip's tree is balanced.
LOWPOWER_MAKE = $(MAKE) --no-print-directory -C $(LOWPOWER_ROOT) THREADS=$(THREADS) LAYOUT_CONFIG=$(LOWPOWER_CONFIG) \
  SYNTH_SDC=$(GRADE_SYNTH_SDC) -o build/lib/summary.txt -o $(abspath $(LOWPOWER_ROOT))/build/lib/summary.txt \
  READBACK_BALANCE=$(abspath $(GRADE_LAYOUT_DIR))/views

.PHONY: lowpower lowpower-src lowpower-signoff-own lowpower-probe-distortion lowpower-ci lowpower-ci-function lowpower-ci-layout

# PATCHED COPY
$(LOWPOWER_STAMP): $(GRADE_DESIGN) FORCE
	@$(STAMP) $@ $(addprefix $(GRADE_SRC)/,rtl model tb doc tests design.json) $(GRADE_CONSTRAINTS) $(LOWPOWER_PATCHES) \
	  eco/relocate_design.py

$(LOWPOWER_DESIGN): $(LOWPOWER_STAMP)
	rm -rf $(LOWPOWER_SRC) $(LOWPOWER_CONSTRAINTS)
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb $(GRADE_SRC)/doc $(GRADE_SRC)/tests \
	  $(GRADE_SRC)/design.json $(LOWPOWER_SRC)/
	cp -r $(GRADE_CONSTRAINTS) $(LOWPOWER_CONSTRAINTS)
	for patch in $(LOWPOWER_PATCHES); do patch -d $(LOWPOWER_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/relocate_design.py $(LOWPOWER_SRC)/design.json --root $(LOWPOWER_SRC) --flow-config $(LOWPOWER_CONFIG) \
	  --sdc $(LOWPOWER_CONSTRAINTS)/func.sdc --clock-period clk=$(GRADE_PERIOD_NS) --output $@

lowpower-src: $(LOWPOWER_DESIGN)

$(LOWPOWER_ROOT)/Makefile:
	mkdir -p $(LOWPOWER_ROOT)/build/stamps $(LOWPOWER_DIR)/synth $(LOWPOWER_LAYOUT_DIR)
	for entry in Makefile compact eco flow grade lowpower signoff tools; do \
	  ln -sfn $(abspath $$entry) $(LOWPOWER_ROOT)/$$entry; done
	for entry in rtl model tb tests doc; do ln -sfn $(abspath $(LOWPOWER_SRC))/$$entry $(LOWPOWER_ROOT)/$$entry; done
	ln -sfn $(abspath $(LOWPOWER_CONSTRAINTS)) $(LOWPOWER_ROOT)/constraints
	ln -sfn $(abspath $(LIB_DIR)) $(LOWPOWER_ROOT)/build/lib
	ln -sfn $(abspath build/stamps/lib.sha) $(LOWPOWER_ROOT)/build/stamps/lib.sha
	ln -sfn $(abspath $(LOWPOWER_DIR))/synth $(LOWPOWER_ROOT)/build/synth
	ln -sfn $(abspath $(LOWPOWER_LAYOUT_DIR)) $(LOWPOWER_ROOT)/build/layout

# Any synthesis, layout, view or check target of the release, made for release 1.4 (make lowpower-synth,
# lowpower-place, lowpower-gds, lowpower-views, lowpower-ir, lowpower-check-targets, lowpower-throughput).
lowpower-%: $(LOWPOWER_DESIGN) $(LIB_DIR)/summary.txt $(LOWPOWER_ROOT)/Makefile FORCE
	$(LOWPOWER_MAKE) $*

lowpower: lowpower-gds lowpower-views lowpower-ir

include lowpower/checks.mk
include lowpower/layout_checks.mk

# OWN CHECKS ON RELEASE 1.4.1
# The grade's own checks in release 1.4's folder, the gate probe, the grade's case for mutant 107, the
# register reset runs at 2 and 8 lanes, and the mean clock arrival against release 1.3's, each with
# its failing case.
lowpower-signoff-own: lowpower-gds lowpower-views lowpower-ir lowpower-ir-liberty build/layout/views/tsd.lef grade-views
	@failed=""; \
	$(call GRADE_OWN_CHECKS,$(LOWPOWER_MAKE),$(LOWPOWER_DIR)); \
	$(MAKE) --no-print-directory lowpower-probe-gates || failed="$$failed gate-probe"; \
	$(MAKE) --no-print-directory lowpower-probe-distortion || failed="$$failed distortion-probe"; \
	$(MAKE) --no-print-directory lowpower-reset-lanes || failed="$$failed reset-lanes"; \
	$(MAKE) --no-print-directory lowpower-reset-lanes-bad || failed="$$failed reset-lanes-bad"; \
	$(MAKE) --no-print-directory lowpower-arrival-target || failed="$$failed arrival"; \
	$(MAKE) --no-print-directory lowpower-arrival-target-bad || failed="$$failed arrival-bad"; \
	if [ -n "$$failed" ]; then echo "lowpower-signoff-own: failed:$$failed"; exit 1; fi; \
	echo "lowpower-signoff-own: all own checks passed on release 1.4.1's layout"

# Sign-off's control mutant 107 of release 1.4 is the grade's: the grade's own case must catch its RTL
# form on release 1.4's RTL too.
lowpower-probe-distortion: $(LOWPOWER_DESIGN) $(LOWPOWER_ROOT)/Makefile
	cd $(LOWPOWER_ROOT) && PROBE_RUN="$(GRADE_PROBE_RUN)" THREADS=$(THREADS) \
	  tools/probe.sh $(abspath tests/cases/probes/recon_dist4_bit16.patch)

# CONTINUOUS INTEGRATION
# The locked bench with its mutants and coverage on release 1.4's RTL and, beside it, its synthesis and
# placement with the target checks and the early sign-off, within the grade's time budget.
lowpower-ci: $(LOWPOWER_DESIGN) $(LOWPOWER_ROOT)/Makefile
	@timeout $(GRADE_CI_BUDGET) bash -c '$(call SIDE_BY_SIDE,lowpower-ci-function,lowpower-ci-layout,ci_lowpower_layout)' \
	  || { echo "lowpower-ci: failed or over $(GRADE_CI_BUDGET) s"; exit 1; }

lowpower-ci-function:
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/ci_lowpower_function
	$(MAKE) --no-print-directory lowpower-bench-lanes

# Every bench run of release 1.4.1's design.json at 4 and 8 lanes on its RTL, as bench-lanes on release
# 1.0's.
.PHONY: lowpower-bench-lanes
lowpower-bench-lanes: $(LOWPOWER_DESIGN)
	THREADS=$(THREADS) tools/lanes_bench.sh --source $(LOWPOWER_SRC) --lanes "$(BENCH_LANES)" \
	  --design $(LOWPOWER_DESIGN) --out build/lanes_bench/lowpower

lowpower-ci-layout: lowpower-check-targets lowpower-check-targets-pin-position-bad
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --early $(LOWPOWER_LAYOUT_DIR)/3_place.def -j $(THREADS) \
	  --out build/signoff/ci_lowpower_early
