OPENROAD_EXE ?= $(or $(LAYPNR),laypnr)
# OpenROAD-flow-scripts runs its stages on the router and takes the netlist from synthesis as it is.
SYNTH_NETLIST_FILES = $(abspath $(SYNTH_NETLIST))
FLOW_TOOLS = OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES)
# The layout stages run on a fixed thread count, so that a rerun repeats a layout exactly and a stage's
# stamp does not change with the caller's THREADS.
LAYOUT_THREADS := 8
LAYOUT_RUN = $(OPENROAD_EXE) -no_splash -threads $(LAYOUT_THREADS) -exit

# The router's tree builder spends skew on timing unless -max_skew bounds it. These options replace
# the flow's own, so the buffers are named here too.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) -max_skew $(CTS_MAX_SKEW) \
  -max_slew $(CTS_MAX_SLEW) -no_inverters
