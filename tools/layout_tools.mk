OPENROAD_EXE ?= $(or $(LAYPNR),laypnr)
LAYOUT_RUN = $(OPENROAD_EXE) -no_splash -threads $(or $(THREADS),4) -exit

# The router's tree builder spends skew on timing unless -max_skew bounds it.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -no_inverters
