# OPEN TOOLS FOR THE BACK END
# KLayout's Python merges the GDS, draws the picture and reads the GDS for the layer check.
GDS_PYTHON := $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# OpenROAD reads the final DEF for the clock arrival report. Argument: script.
OPENROAD ?= openroad -no_splash -no_init -threads $(THREADS) -exit
open_timer = $(OPENROAD) $(1)

# The layout tool's timer counts inputs of a gate that carry one signal as switching together, which the
# sign-off timer does not. Scripts that reproduce sign-off's figures source this after their constraints.
TIMER_LIKE_SIGNOFF := tools/timer_like_signoff.tcl
export TIMER_LIKE_SIGNOFF
