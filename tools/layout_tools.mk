OPENROAD_EXE ?= $(or $(LAYPNR),laypnr)
# The layout stages run on a fixed thread count, so that a rerun repeats a layout exactly and a stage's
# stamp does not change with the caller's THREADS.
LAYOUT_THREADS := 8
LAYOUT_RUN = $(OPENROAD_EXE) -no_splash -threads $(LAYOUT_THREADS) -exit

# The router's tree builder spends skew on timing unless -max_skew bounds it.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -no_inverters
