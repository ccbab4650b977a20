# COMPACT DERIVATIVE (RELEASE 1.2)
# Release 1.1's function, synthesized from the patched sources, is laid out from the start on a smaller
# outline. The release's layout and view rules run unchanged in a folder of their own, whose settings
# are the derivative's and whose netlist is the patched synthesis.
COMPACT_DIR ?= build/compact
COMPACT_CONFIG ?= compact/config.mk
COMPACT_ROOT := $(COMPACT_DIR)/root
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_SIGNOFF_CONFIG := signoff/tsd_compact.toml
# The folder's build/synth is the patched synthesis, which its own rules must never remake from the
# release sources, so every make call there is told to take it as it is.
COMPACT_KEEP = -o build/synth/tsd.v -o build/lib/summary.txt -o $(abspath $(COMPACT_ROOT))/build/lib/summary.txt
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_ROOT) THREADS=$(THREADS) LAYOUT_CONFIG=$(COMPACT_CONFIG) \
  $(COMPACT_KEEP)

.PHONY: compact compact-signoff-own compact-ci compact-pin-order

$(COMPACT_ROOT)/Makefile:
	mkdir -p $(COMPACT_ROOT)/build/stamps $(COMPACT_LAYOUT_DIR)
	for entry in Makefile compact constraints eco flow model rtl signoff tb tests tools; do \
	  ln -sfn $(abspath $$entry) $(COMPACT_ROOT)/$$entry; done
	ln -sfn $(abspath $(LIB_DIR)) $(COMPACT_ROOT)/build/lib
	ln -sfn $(abspath $(ECO_SYNTH_DIR)) $(COMPACT_ROOT)/build/synth
	ln -sfn $(abspath $(COMPACT_LAYOUT_DIR)) $(COMPACT_ROOT)/build/layout

$(COMPACT_DESIGN): $(ECO_DESIGN) eco/relocate_design.py
	@mkdir -p $(COMPACT_DIR)
	python3 eco/relocate_design.py $(ECO_SRC)/design.json --root $(ECO_SRC) --flow-config compact/config.mk --output $@

# Any layout, view or check target of the release, made for the derivative (make compact-place,
# compact-gds, compact-views, compact-ir, compact-check-targets, compact-floorplan-image).
compact-%: $(ECO_SYNTH_NETLIST) $(LIB_DIR)/summary.txt $(COMPACT_ROOT)/Makefile $(COMPACT_DESIGN) FORCE
	$(COMPACT_MAKE) $*

compact: compact-gds compact-views compact-ir

# The derivative's pins keep release 1.0's edges, layers and order, listed from its placed DEF.
compact-pin-order: build/layout/3_place.def flow/pin_order.py
	python3 flow/pin_order.py build/layout/3_place.def --halo $(MEMORY_HALO) \
	  $(addprefix --lef ,$(filter %fakeregfile_64x64.lef %fakeregfile_128x64.lef %fakeram7_64x28.lef %fakeram7_64x256.lef,$(ADDITIONAL_LEFS))) \
	  --output compact/pin_order.txt

# OWN CHECKS ON THE DERIVATIVE
# The release's own checks, with the patched sources as the reference of equivalence and simulation.
COMPACT_OWN_ARGS = OWN_EQUIV_ARGS="--rtl $(abspath $(ECO_SRC))/rtl --stages $(abspath $(ECO_SYNTH_DIR))/stages" \
  OWN_FOURSTATE_ARGS="--rtl $(abspath $(ECO_SRC))/rtl" OWN_THROUGHPUT_ARGS="--source $(abspath $(ECO_SRC))"

# The routed files are taken as they are, as the ECO's view check does.
COMPACT_FINAL = $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds,-o build/layout/$(file))

compact-signoff-own: compact-gds compact-views
	$(COMPACT_MAKE) $(COMPACT_FINAL) signoff-own $(COMPACT_OWN_ARGS) OWN_MAKE_FLAGS="$(COMPACT_KEEP) $(COMPACT_FINAL)"

# CONTINUOUS INTEGRATION
# The derivative through detailed placement, its target checks, and the early sign-off of its placement.
compact-ci: compact-check-targets compact-check-targets-step-bad compact-check-targets-pin-order-bad
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_LAYOUT_DIR)/3_place.def -j $(THREADS) \
	  --out build/signoff/ci_compact_early
