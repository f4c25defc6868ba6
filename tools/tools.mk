# Every tool runs on a fixed thread count, so that runs repeat exactly.
THREADS    ?= 8

# TOOLS
GATESYN    ?= gatesyn
LAYPNR     ?= laypnr
POPPY      ?= poppy
EQCHECK    ?= eqcheck

# COMMAND LINES
SYNTH_RUN   = $(GATESYN) tools/synth.tcl
PNR_RUN     = $(LAYPNR) -threads $(THREADS) -no_splash -exit
TOOL_FILES  = tools/tools.mk tools/synth.tcl
