SYNTH_TOOL := gatesyn
# The layout scripts keep to OpenROAD's commands, so OpenROAD stands in for
# laypnr on a machine that lacks it (tools/README.rst, Layout).
PNR_TOOL := $(if $(shell command -v laypnr 2> /dev/null),laypnr,openroad)

# laypnr takes the layout to GDS in CI's time (22 minutes for all of CI), while
# OpenROAD's placement stage alone took 37 minutes at 6 threads on this design
LAYOUT_IN_CI := $(if $(filter laypnr,$(PNR_TOOL)),full,placement)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: gatesyn runs a Tcl script, and takes its settings from the environment
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT ?= medium

# layout: laypnr runs the OpenROAD scripts in flow/ as written
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
PNR_LOG = -log

# open OpenROAD, for pictures and the scripts' portability check
VIEW = openroad -exit -no_splash -threads $(THREADS)

# simulation and equivalence
SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL) --config

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# laypnr's own congestion estimate at the end of placement, and its wiring check
# on the routed design, counted with the final stage's flow checks; OpenROAD has
# neither, and the flow check then fails on the missing wiring figure
PLACE_HOOK = $(if $(filter laypnr,$(PNR_TOOL)),tools/congestion.tcl)
FINAL_HOOK = $(if $(filter laypnr,$(PNR_TOOL)),tools/wiring.tcl)
