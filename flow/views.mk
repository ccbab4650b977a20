VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
READBACK_CORNERS = slow fast
split_check = $(word $2,$(subst _, ,$1))
SDC_CHECKS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEW_LIBRARIES = $(LIBRARY_INPUTS) $(FAST_LIB_LIST) $(TYPICAL_LIB_LIST)
VIEW_FILES = $(VIEWS_DIR)/tsd.lef $(VIEWS_DIR)/tsd.v $(VIEWS_DIR)/tsd_lvs.v \
  $(SDC_CHECKS:%=$(VIEWS_DIR)/tsd_%.sdc) $(VIEW_CORNERS:%=$(VIEWS_DIR)/tsd_%.lib) \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/tsd_%.spef)
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) RESULTS_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN)
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
STA_RUN = sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: views views-check views-check-bad

views: $(LAYOUT_DIR)/6_final.gds $(VIEW_FILES)

# ABSTRACT AND NETLISTS
build/stamps/views_abstract.sha: $(LAYOUT_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN)' $(LAYOUT_DIR)/6_final.odb $(LAYOUT_SETTINGS) flow/views_abstract.tcl

$(VIEWS_DIR)/tsd.lef: build/stamps/views_abstract.sha
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) flow/views_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/tsd.v $(VIEWS_DIR)/tsd_lvs.v: $(VIEWS_DIR)/tsd.lef

# CONSTRAINTS
# One session a mode and corner writes the constraints with the budgets resolved at that corner, since
# the register nearest the mean clock arrival, which each budget names, differs between corners. It
# runs in the timer that sign-off uses, because the sign-off helper picks the reference registers there.
$(SDC_CHECKS:%=build/stamps/views_sdc_%.sha): build/stamps/views_sdc_%.sha: $(VIEWS_DIR)/tsd.v FORCE
	@$(STAMP) $@ --text '$(STA_RUN) $*' $(VIEWS_DIR)/tsd.v $(LAYOUT_DIR)/6_final.spef $(SDC_FILE) \
	  $(SHIFT_SDC_FILE) $(VIEW_LIBRARIES) $(LAYOUT_SETTINGS) flow/views_sdc.tcl

$(SDC_CHECKS:%=$(VIEWS_DIR)/tsd_%.sdc): $(VIEWS_DIR)/tsd_%.sdc: build/stamps/views_sdc_%.sha
	VIEW_MODE=$(call split_check,$*,1) VIEW_CORNER=$(call split_check,$*,2) VIEWS_DIR=$(VIEWS_DIR) \
	  RESULTS_DIR=$(LAYOUT_DIR) $(STA_RUN) flow/views_sdc.tcl \
	  > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	@! grep -nE '^ *(source|set_driving_cell)|at_mean_arrival' $@

# TIMING MODELS AND PARASITICS
# Each corner is written in a session of its own, because a session with several corners gives the
# fast model the slow clock-to-output.
$(VIEW_CORNERS:%=build/stamps/views_%.sha): build/stamps/views_%.sha: $(VIEWS_DIR)/tsd_func_%.sdc FORCE
	@$(STAMP) $@ --text '$(LAYOUT_RUN) $*' $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/tsd_func_$*.sdc $(VIEW_LIBRARIES) \
	  $(RCX_RULES) $(LAYOUT_SETTINGS) flow/views.tcl

$(VIEW_CORNERS:%=$(VIEWS_DIR)/tsd_%.lib): $(VIEWS_DIR)/tsd_%.lib: build/stamps/views_%.sha
	VIEW_CORNER=$* $(VIEWS_RUN) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/tsd_%.spef: $(VIEWS_DIR)/tsd_%.lib ;

# CHECKS
# The abstract against the routed layout, each written SDC read alone against its source, and the
# read-back of the views at the top level against flat timing of the block. A report that cannot be
# made stops the target. Every comparison runs even after one fails, and the target fails if any did.
BLOCK_REPORTS = $(READBACK_CORNERS:%=$(VIEWS_CHECK_DIR)/block_%.txt)
READBACK_REPORTS = $(READBACK_CORNERS:%=$(VIEWS_CHECK_DIR)/top_%.txt)

$(VIEWS_CHECK_DIR)/source_%.txt: $(VIEW_FILES) flow/interfaces.tcl flow/views_sdc_check.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	VIEW_SDC=$(VIEWS_DIR)/$(call split_check,$*,1)_source.sdc VIEW_CORNER=$(call split_check,$*,2) \
	  VIEW_REPORT=$@ VIEWS_DIR=$(VIEWS_DIR) $(STA_RUN) flow/views_sdc_check.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }

$(VIEWS_CHECK_DIR)/written_%.txt: $(VIEW_FILES) flow/interfaces.tcl flow/views_sdc_check.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	VIEW_SDC=$(VIEWS_DIR)/tsd_$*.sdc VIEW_CORNER=$(call split_check,$*,2) \
	  VIEW_REPORT=$@ VIEWS_DIR=$(VIEWS_DIR) $(STA_RUN) flow/views_sdc_check.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }

$(VIEWS_CHECK_DIR)/block_%.txt: $(VIEW_FILES) $(SDC_FILE) flow/interfaces.tcl flow/views_block.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	VIEW_CORNER=$* VIEW_REPORT=$@ VIEWS_DIR=$(VIEWS_DIR) $(STA_RUN) flow/views_block.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }

# READBACK_BALANCE, where given, is the views folder of the release whose insertion delay the top keeps.
READBACK_BALANCE ?=

$(VIEWS_CHECK_DIR)/top_%.txt: $(VIEW_FILES) tests/cases/views_top.v tests/cases/views_top.sdc flow/interfaces.tcl \
  flow/views_readback.tcl $(READBACK_BALANCE:%=%/tsd_slow.lib)
	@mkdir -p $(VIEWS_CHECK_DIR)
	VIEW_CORNER=$* VIEW_REPORT=$@ VIEWS_DIR=$(VIEWS_DIR) READBACK_BALANCE=$(READBACK_BALANCE) \
	  $(LAYOUT_RUN) flow/views_readback.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }

SDC_REPORTS = $(foreach check,$(SDC_CHECKS),$(VIEWS_CHECK_DIR)/source_$(check).txt $(VIEWS_CHECK_DIR)/written_$(check).txt)

views-check: $(VIEW_FILES) $(SDC_REPORTS) $(BLOCK_REPORTS) $(READBACK_REPORTS)
	@failed=""; \
	python3 flow/check_lef.py --lef $(VIEWS_DIR)/tsd.lef --def $(LAYOUT_DIR)/6_final.def \
	  --pin-layers $(IO_PLACER_H) $(IO_PLACER_V) || failed="$$failed abstract"; \
	python3 flow/check_netlists.py --timing $(VIEWS_DIR)/tsd.v --lvs $(VIEWS_DIR)/tsd_lvs.v \
	  --physical '$(TAP_CELL_NAME) $(DECAP_CELLS) $(FILL_CELLS)' || failed="$$failed netlists"; \
	for check in $(SDC_CHECKS); do \
	  echo "sdc $$check:"; \
	  python3 flow/compare_slacks.py $(VIEWS_CHECK_DIR)/source_$$check.txt --tolerance 0.01 \
	    --candidate $(VIEWS_CHECK_DIR)/written_$$check.txt || failed="$$failed sdc_$$check"; \
	done; \
	python3 flow/compare_slacks.py --table $(BLOCK_REPORTS) --views $(READBACK_REPORTS) || failed="$$failed read-back"; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi; \
	echo "views-check: all view checks passed"

# Each check must reject its bad case for the right reasons, so this target passes only when all
# three fail as expected. The bad SDC is the written one with the context budget cut by 12.95 ps.
views-check-bad: $(VIEWS_CHECK_DIR)/source_func_slow.txt
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 flow/check_lef.py --lef tests/cases/views_bad.lef --def tests/cases/views_bad.def \
	  > $(VIEWS_CHECK_DIR)/bad_lef.log; status=$$?; cat $(VIEWS_CHECK_DIR)/bad_lef.log; test $$status -eq 1
	@grep -q 'pin mb_valid at .* does not reach the west edge' $(VIEWS_CHECK_DIR)/bad_lef.log
	@grep -q 'pin rb_req is on M4, expected M5' $(VIEWS_CHECK_DIR)/bad_lef.log
	@grep -q 'supply pin VDD has a shape on M8' $(VIEWS_CHECK_DIR)/bad_lef.log
	@grep -q 'the abstract blocks M8, above M7' $(VIEWS_CHECK_DIR)/bad_lef.log
	@grep -q 'M5 is blocked over 50.0%' $(VIEWS_CHECK_DIR)/bad_lef.log
	@python3 flow/check_netlists.py --timing tests/cases/views_bad_timing.v --lvs tests/cases/views_bad_lvs.v \
	  --physical '$(TAP_CELL_NAME) $(DECAP_CELLS) $(FILL_CELLS)' > $(VIEWS_CHECK_DIR)/bad_netlists.log; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/bad_netlists.log; test $$status -eq 1
	@grep -q 'timing netlist holds FILLER_ASAP7_75t_L' $(VIEWS_CHECK_DIR)/bad_netlists.log
	@grep -q 'LVS netlist has no port VSS' $(VIEWS_CHECK_DIR)/bad_netlists.log
	@sed 's/^set_input_delay 612.9500 /set_input_delay 600.0000 /' $(VIEWS_DIR)/tsd_func_slow.sdc > $(VIEWS_CHECK_DIR)/bad_func.sdc
	@VIEW_SDC=$(VIEWS_CHECK_DIR)/bad_func.sdc VIEW_CORNER=slow VIEW_REPORT=$(VIEWS_CHECK_DIR)/bad_func_slow.txt \
	  VIEWS_DIR=$(VIEWS_DIR) $(STA_RUN) flow/views_sdc_check.tcl > $(VIEWS_CHECK_DIR)/bad_func_slow.log 2>&1
	@python3 flow/compare_slacks.py $(VIEWS_CHECK_DIR)/source_func_slow.txt \
	  --candidate $(VIEWS_CHECK_DIR)/bad_func_slow.txt > $(VIEWS_CHECK_DIR)/bad_sdc.log; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/bad_sdc.log; test $$status -eq 1
	@grep -q 'FAIL slow context setup' $(VIEWS_CHECK_DIR)/bad_sdc.log
	@echo "views-check-bad: the abstract, netlist and SDC checks reject their bad cases as expected"
