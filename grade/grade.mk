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

.PHONY: grade grade-src

# PATCHED COPY
build/stamps/grade_src.sha: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ --text '$(GRADE_PERIOD)' $(ECO_SRC)/rtl $(GRADE_PATCHES) eco/relocate_design.py \
	  constraints flow/period_sdc.py

$(GRADE_DESIGN): build/stamps/grade_src.sha
	rm -rf $(GRADE_SRC) $(GRADE_CONSTRAINTS)
	mkdir -p $(GRADE_SRC) $(GRADE_CONSTRAINTS)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/doc $(ECO_SRC)/tests $(ECO_SRC)/design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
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
