export DESIGN_NAME = tsd
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# INPUTS
# The flow reads the functional constraints. Hooks that time both modes read the two files by these names.
export SDC_FILE = $(abspath constraints/func.sdc)
export FUNC_SDC_FILE = $(abspath constraints/func.sdc)
export SHIFT_SDC_FILE = $(abspath constraints/shift.sdc)

# LIBRARIES
# The restricted library is written at build time, one list of files a corner.
MACRO_MASTERS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256
RESTRICTED_LIB_DIR ?= $(abspath build/lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The flow reads one cell LEF, so the other flavours come with the memories.
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(foreach flavour,R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_LIST ?= $(RESTRICTED_LIB_DIR)/SS.txt
export FAST_LIB_LIST ?= $(RESTRICTED_LIB_DIR)/FF.txt
export TYPICAL_LIB_LIST ?= $(RESTRICTED_LIB_DIR)/TT.txt
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(shell cat $(LIB_LIST) 2>/dev/null) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(shell cat $(FAST_LIB_LIST) 2>/dev/null) $(MACRO_LIB_FILES)
export WC_NLDM_LIB_FILES = $(SLOW_LIB_FILES)
export BC_NLDM_LIB_FILES = $(FAST_LIB_FILES)
# The flow maps a plain flop to DFFHQx4, which has no scan twin. Flops and clock gates stay LVT,
# so their other flavours are barred from repair.
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* $(foreach flavour,R SL,$(foreach group,DFF SDF ICG,$(group)*_ASAP7_75t_$(flavour)))
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L
# The flow's reports repeat what the stage hooks print per mode and corner.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# Frozen outline, sized at RTL freeze for this utilization of the netlist after scan insertion
# and an aspect of 3:2. The margin is 8 rows and 40 sites, so the core stays on the site grid.
export TARGET_UTILIZATION = 53
export CORE_WIDTH = 204.444
export CORE_HEIGHT = 136.080
export CORE_AREA = 2.16 2.16 206.604 138.240
export DIE_AREA = 0 0 208.764 140.400
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MACRO_PLACEMENT_TCL = $(abspath flow/macros.tcl)
export MACRO_PLACES_TCL = $(abspath flow/macro_places.tcl)
# um of halo round each memory. Hooks of later stages read it under its own name, since the flow keeps
# its halo setting to the floorplan.
export MEMORY_HALO = 2
export MACRO_PLACE_HALO = $(MEMORY_HALO) $(MEMORY_HALO)
# 10 um needed, the rest absorbs snapping to sites
export MACRO_PAIR_SPACING = 12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN SWAP
# Flops become scan flops once the floorplan stands.
export POST_FLOORPLAN_TCL = $(abspath flow/scan_swap.tcl)

# PINS
export PRE_IO_PLACEMENT_TCL = $(abspath flow/pins.tcl)
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_MIN_DISTANCE = 0.2

# POWER GRID
export PDN_TCL = $(abspath flow/pdn.tcl)
# um between the straps of each net on M6, and on M7 to M9
export PDN_M6_PITCH = 5.4
export PDN_TOP_PITCH = 10.8
export POST_PDN_TCL = $(abspath flow/floorplan_checks.tcl)

# SCAN
export SCAN_CHAINS = 16
export SCAN_REG_CLOCK_CHAINS = 1
export SCAN_CELL_FLAVOUR = L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath flow/scan_stitch.tcl)
# Candidate fanouts of each level of the scan-enable tree, and the slew its loads may see at the slow
# corner (ps), half the library's limit of 320 ps, which leaves room for the routed wires.
export SCAN_ENABLE_FANOUTS = 4 8 12 16 24 32 48
export SCAN_ENABLE_MAX_SLEW = 160
export SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_R
export SCAN_ENABLE_ROOT_BUFFER = BUFx12f_ASAP7_75t_R

# PLACEMENT
export PLACE_DENSITY = 0.62
# percent, over the middle band, whose west, south, east and north edges are given as shares of the core
# (a derivative may list several boxes)
export CENTRE_MAX_DENSITY = 45
export CENTRE_BAND = 0.2 0.4 0.9 0.6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath flow/centre_band.tcl)
export PRE_GLOBAL_PLACE_TCL = $(abspath flow/centre_band.tcl)
export POST_GLOBAL_PLACE_TCL = $(abspath flow/centre_band_off.tcl)
export POST_DETAIL_PLACE_TCL = $(abspath flow/place_checks.tcl)

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
export CTS_WIRE_LAYER = M5
# ps, so registers on port paths stay within 30 ps of the mean arrival
export CTS_MAX_SKEW = 30
# ps at the slow corner, which keeps clock pins under 60 ps at the typical one
export CTS_MAX_SLEW = 60
export PRE_CTS_TCL = $(abspath flow/cts_memories_off.tcl)
export POST_CTS_TCL = $(abspath flow/cts.tcl)
# Port budgets follow the tree, so timing repair runs in the hook above once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1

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
# The platform's wire models and extraction rules, also for the views and the IR stage.
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(abspath flow/route_modes.tcl)
export POST_GLOBAL_ROUTE_TCL = $(abspath flow/global_route_checks.tcl)
export POST_DETAIL_ROUTE_TCL = $(abspath flow/route_checks.tcl)
export OR_SEED = 1

# FINISHING
# Gaps are filled in the flavour of their neighbours, so every flavour in use is listed.
export DECAP_CELLS = $(foreach flavour,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavour)))
export FILL_MASTERS = $(DECAP_CELLS) $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
export FILL_CELLS = $(FILL_MASTERS)
export POST_FILLCELL_TCL = $(abspath flow/fill_checks.tcl)

# ECO
# The routed database is repaired in place where extracted timing misses these margins (ps).
export POST_DENSITY_FILL_TCL = $(abspath flow/eco.tcl)
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0

# FINAL
export POST_FINAL_REPORT_TCL = $(abspath flow/final_checks.tcl)
# The IR stage below gives each memory its power and feeds the grid from its M9 straps, so the flow's
# own drop analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The platform names the R cells' layout, the other flavours come here. The fake memories ship no
# layout, so their cells stay empty in the GDS.
export ADDITIONAL_GDS = $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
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
