export DESIGN_NAME = tsd
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# INPUTS
export SYNTH_NETLIST_FILES ?= build/synth/tsd.v
export SDC_FILE ?= constraints/func.sdc

# LIBRARIES
MACRO_MASTERS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256
RESTRICTED_LIB_DIR ?= build/lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_LIST ?= $(RESTRICTED_LIB_DIR)/SS.txt
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export DONT_USE_FILE ?= $(RESTRICTED_LIB_DIR)/dont_use.txt
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_*
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# FLOORPLAN
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.6667
# 8 rows and 40 sites, so the core stays on the site grid
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
export MACRO_PLACE_HALO = 2
# 10 um needed, the rest absorbs snapping to sites
export MACRO_PAIR_SPACING = 12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_MIN_DISTANCE = 0.2

# POWER GRID
export PDN_TCL = flow/pdn.tcl

# SCAN
export SCAN_CHAINS = 16
export SCAN_REG_CLOCK_CHAINS = 1
export SCAN_CELL_FLAVOUR = L
export SCAN_ENABLE_FANOUT = 24

# PLACEMENT
export PLACE_DENSITY = 0.62
# percent, over the middle band
export CENTRE_MAX_DENSITY = 45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_SUPPLY_LAYER = M9
