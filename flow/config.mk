export DESIGN_NAME = tsd
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# INPUTS
export SYNTH_NETLIST_FILES ?= build/synth/tsd.v
export SDC_FILE ?= constraints/func.sdc
export SHIFT_SDC_FILE ?= constraints/shift.sdc

# LIBRARIES
MACRO_MASTERS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256
RESTRICTED_LIB_DIR ?= build/lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_LIST ?= $(RESTRICTED_LIB_DIR)/SS.txt
export FAST_LIB_LIST ?= $(RESTRICTED_LIB_DIR)/FF.txt
export TYPICAL_LIB_LIST ?= $(RESTRICTED_LIB_DIR)/TT.txt
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export DONT_USE_FILE ?= $(RESTRICTED_LIB_DIR)/dont_use.txt
# Flops and clock gates stay LVT, so their other flavours are barred from repair.
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* $(foreach flavour,R SL,$(foreach group,DFF SDF ICG,$(group)*_ASAP7_75t_$(flavour)))
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# FLOORPLAN
# Frozen outline, sized at RTL freeze for this utilization of the netlist after scan insertion
# and an aspect of 3:2
export CORE_UTILIZATION = 53
export CORE_WIDTH = 204.444
export CORE_HEIGHT = 136.080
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
export SCAN_ENABLE_FANOUT = 16
export SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_R
export SCAN_ENABLE_ROOT_BUFFER = BUFx12f_ASAP7_75t_R

# PLACEMENT
export PLACE_DENSITY = 0.62
# percent, over the middle band
export CENTRE_MAX_DENSITY = 45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
export CTS_WIRE_LAYER = M5
# ps, so registers on port paths stay within 30 ps of the mean arrival
export CTS_MAX_SKEW = 30
# ps at the slow corner, which keeps clock pins under 60 ps at the typical one
export CTS_MAX_SLEW = 60

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
# ps, for the few picoseconds that flat timing at the top loses against the block
export HOLD_SLACK_MARGIN = 10

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_SUPPLY_LAYER = M9
export MIN_CLK_ROUTING_LAYER = M4

# ROUTING
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTING_LAYER_ADJUSTMENT = 0.25

# FINISHING
# Gaps are filled in the flavour of their neighbours, so every flavour in use is listed.
export DECAP_CELLS = $(foreach flavour,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavour)))
export FILL_CELLS = $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
export GDS_FILES = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
export GDS_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The fake memories ship no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*

# IR DROP
# M8 and M9 have no resistance in the platform, so the extraction rules' values are set.
export M8_RESISTANCE = 8.44656e-3
export M9_RESISTANCE = 8.89465e-3
# W, each memory
export MEMORY_POWER = 1.5e-3
# toggles per clock cycle on every data net
export POWER_ACTIVITY = 0.1
# V, typical corner
export SUPPLY_VOLTAGE = 0.7
