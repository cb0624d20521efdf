SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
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

# A step whose tool is missing stops at once and names the tool. No other tool
# takes its place.
require_tool = command -v $(1) > /dev/null 2>&1 || { echo "stop: $(1) ($(2)) is not installed on this machine, so the $(2) step cannot run"; exit 127; }
REQUIRE_SYNTH = $(call require_tool,$(SYNTH_TOOL),synthesis)
REQUIRE_PNR = $(call require_tool,$(PNR_TOOL),layout)
REQUIRE_SIM = $(call require_tool,$(SIM_TOOL),simulation)
REQUIRE_EQUIV = $(call require_tool,$(EQUIV_TOOL),equivalence)

# laypnr's own congestion estimate at the end of placement
PLACE_HOOK = tools/congestion.tcl

# laypnr's own wiring check on the routed design, counted with the final stage's flow checks
FINAL_HOOK = tools/wiring.tcl
