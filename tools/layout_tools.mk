OPENROAD_EXE ?= $(or $(LAYPNR),laypnr)
LAYOUT_RUN = $(OPENROAD_EXE) -no_splash -threads $(or $(THREADS),4) -exit
