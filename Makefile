include tools/tools.mk
include tests/tests.mk
include tests/scan.mk
include tests/reset.mk
include tests/targets.mk
include tools/equiv.mk

TOP := vyatka_dfu
THREADS := 6
BUILD := build
PYTHON ?= python3
# a Python with the klayout module, for the GDS merge
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# sources
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)

# libraries, slow corner
# The first file sets the time unit (ps), so the SRAM views, which are in ns, come last.
VT_FLAVORS := RVT LVT SLVT
SS_LIBS := $(foreach vt,$(VT_FLAVORS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FF_LIBS := $(foreach vt,$(VT_FLAVORS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACROS := fakeram_256x128 fakeram_256x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# Flops map only to DFFHQNx1-3, whose scan twins SDFHx1-3 are swapped in after the
# floorplan. DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

LIBS := $(SS_LIBS) $(MACRO_LIBS)
# The SRAMs have a typical view alone, which serves both corners.
FAST_LIBS := $(FF_LIBS) $(MACRO_LIBS)
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The layout scripts read their settings from the environment. They are passed
# to each command alone, so that no other make (the testbench's) inherits them.
FLOW_ENV = TOP=$(TOP) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(LIBS)" LEFS="$(LEFS)" SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACED_DB := $(PLACE_DIR)/placed.odb
PLACED_DEF := $(PLACE_DIR)/placed.def
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
CTS_DB := $(CTS_DIR)/cts.odb
CTS_DEF := $(CTS_DIR)/cts.def
ROUTED_DB := $(ROUTE_DIR)/routed.odb
ROUTED_DEF := $(ROUTE_DIR)/routed.def
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

# A stage reruns only when the content of its inputs changes: each stage's
# checksum file is rewritten only when the checksum differs.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: check-layout-tool-bad all synth floorplan place cts route final picture early early-synth check-floorplan check-floorplan-bad check-flow check-flow-bad \
	power-sources check-power-sources check-power-sources-bad hold-classes hold-classes-bad \
	ci signoff signoff-front signoff-full views update-views check-top check-top-bad versions FORCE
.DELETE_ON_ERROR:

all: place

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call checksum,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TOP) $(DONT_USE) $(SS_LIBS) $(MACRO_LIBS) $(SYNTH_EFFORT))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@$(REQUIRE_SYNTH)
	@$(FLOW_ENV) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_OUT=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC) SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py $(NETLIST) > $(SYNTH_DIR)/units.txt

# floorplan: outline, macros, pins, taps, grid, scan flops
floorplan: $(FLOORPLAN_DB)

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call checksum,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(LEFS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) NETLIST=$(NETLIST) OUT_DIR=$(FLOORPLAN_DIR) $(PNR) $(PNR_LOG) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl \
	> /dev/null 2>&1 || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

# placement and scan stitching
place: $(PLACED_DEF)

PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan.tcl $(PLACE_HOOK)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call checksum,$(FLOORPLAN_DB) $(FUNC_SDC) $(PLACE_SCRIPTS),)

$(PLACED_DEF): $(PLACE_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FLOORPLAN_DB=$(FLOORPLAN_DB) OUT_DIR=$(PLACE_DIR) PLACE_HOOK=$(PLACE_HOOK) $(PNR) $(PNR_LOG) $(PLACE_DIR)/place.log flow/place.tcl \
	> /dev/null 2>&1 || { tail -30 $(PLACE_DIR)/place.log; exit 1; }

# clock trees, with repair at both corners from here on
cts: $(CTS_DEF)

$(CTS_DIR)/inputs.sha: $(PLACED_DEF) FORCE
	$(call checksum,$(PLACED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/cts.tcl flow/scan.tcl,$(FAST_LIBS))

$(CTS_DEF): $(CTS_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" PLACED_DB=$(PLACED_DB) OUT_DIR=$(CTS_DIR) $(PNR) $(PNR_LOG) $(CTS_DIR)/cts.log flow/cts.tcl \
	> /dev/null 2>&1 || { tail -30 $(CTS_DIR)/cts.log; exit 1; }

# global and detailed routing, fill
route: $(ROUTED_DEF)

$(ROUTE_DIR)/inputs.sha: $(CTS_DEF) FORCE
	$(call checksum,$(CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/route.tcl,$(FAST_LIBS))

$(ROUTED_DEF): $(ROUTE_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" CTS_DB=$(CTS_DB) OUT_DIR=$(ROUTE_DIR) $(PNR) $(PNR_LOG) $(ROUTE_DIR)/route.log flow/route.tcl \
	> /dev/null 2>&1 || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }

# extraction, reports, netlist and GDS
# The fakeram macros have no layout, so they stay black boxes in the GDS.
final: $(FINAL_GDS)

# An ECO's sub-make points FINAL_DIR at the ECO's own layout, whose rules its
# include gives, so these stand only for release 1.0's folder and DEF.
ifeq ($(FINAL_DIR) $(FINAL_DEF),$(BUILD)/final $(BUILD)/final/$(TOP).def)
$(FINAL_DIR)/inputs.sha: $(ROUTED_DEF) FORCE
	$(call checksum,$(ROUTED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/final.tcl $(FINAL_HOOK),$(FAST_LIBS))

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" ROUTED_DB=$(ROUTED_DB) OUT_DIR=$(FINAL_DIR) FINAL_HOOK=$(FINAL_HOOK) $(PNR) $(PNR_LOG) $(FINAL_DIR)/final.log flow/final.tcl \
	> /dev/null 2>&1 || { tail -30 $(FINAL_DIR)/final.log; exit 1; }

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --lefs "$(LEFS)" --cells "$(CELL_GDS)" \
	--layers $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
endif

# hand-off views: LEF abstract, Liberty models at SS and FF, SDC of both modes,
# with the final netlist, SPEF and GDS and a manifest of them all
# The models come from the functional constraints without set_driving_cell,
# whose delay would count into every arc of the model once more at the top.
# The kit has one set of extraction rules, so the final SPEF serves both corners.
VIEWS_DIR := $(BUILD)/views
VIEW_FILES := $(TOP).gds $(TOP).v $(TOP).spef $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_pins.rst
VIEW_ENV = $(FLOW_ENV) FINAL_DB=$(FINAL_DIR)/final.odb FINAL_SPEF=$(FINAL_DIR)/$(TOP).spef OUT_DIR=$(VIEWS_DIR)

views: $(VIEWS_DIR)/manifest.txt $(VIEWS_DIR)/$(TOP)_pins.rst

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) scripts/manifest.py FORCE
	$(PYTHON) scripts/manifest.py --out $@ $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# Hard links where the build folder allows them, since the three files take 390 MB.
$(addprefix $(VIEWS_DIR)/,$(TOP).gds $(TOP).v $(TOP).spef): $(VIEWS_DIR)/%: $(FINAL_GDS)
	@mkdir -p $(@D)
	ln -f $(FINAL_DIR)/$* $@ 2>/dev/null || cp $(FINAL_DIR)/$* $@

$(VIEWS_DIR)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/ports_ss.tsv $(VIEWS_DIR)/abstract_raw.lef $(VIEWS_DIR)/outline.txt &: \
		$(FINAL_GDS) $(VIEWS_DIR)/views.sdc flow/views.tcl flow/setup.tcl
	@$(REQUIRE_PNR)
	@$(VIEW_ENV) VIEW_SDC=$(VIEWS_DIR)/views.sdc VIEW_CORNER=ss \
	$(PNR) $(PNR_LOG) $(VIEWS_DIR)/views_ss.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/views_ss.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_ff.lib $(VIEWS_DIR)/ports_ff.tsv &: $(FINAL_GDS) $(VIEWS_DIR)/views.sdc flow/views.tcl flow/setup.tcl
	@$(REQUIRE_PNR)
	@$(VIEW_ENV) LIBS="$(FAST_LIBS)" VIEW_SDC=$(VIEWS_DIR)/views.sdc VIEW_CORNER=ff \
	$(PNR) $(PNR_LOG) $(VIEWS_DIR)/views_ff.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/views_ff.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract_raw.lef $(VIEWS_DIR)/outline.txt scripts/abstract_lef.py
	$(PYTHON) scripts/abstract_lef.py --raw $(VIEWS_DIR)/abstract_raw.lef --outline $(VIEWS_DIR)/outline.txt --out $@

$(VIEWS_DIR)/$(TOP)_pins.rst: $(VIEWS_DIR)/$(TOP).lef scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --lef $< --out $@

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(FINAL_GDS) flow/mode_sdc.tcl flow/setup.tcl
	@$(REQUIRE_PNR)
	@$(VIEW_ENV) MODE_SDC=$< OUT_SDC=$@ \
	$(PNR) $(PNR_LOG) $(VIEWS_DIR)/sdc_$*.log flow/mode_sdc.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# Copies the views just built over the committed ones, which sign-off holds to them.
update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# a small top that reads the views
# Every port of the block is registered by a kit flop on its clock and timed on
# the block's port budgets, one corner a session. The check fails on an overlap
# of the notch's stand-in with the block's pins or obstructions, and on a model
# arc that differs from the block's own timing by more than ARC_TOLERANCE ps.
TOP_DIR := $(BUILD)/top
ARC_TOLERANCE := 5.0
# the kit's flops, with CORNER for SS or FF
TOP_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_CORNER_nldm_220123.lib
TOP_INPUTS = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib $(VIEWS_DIR)/ports_ss.tsv \
	$(VIEWS_DIR)/ports_ff.tsv $(VIEWS_DIR)/outline.txt $(TOP_DIR)/top.v flow/top.tcl $(FUNC_SDC)

# run_top: corner, LEF abstract, Liberty model, output folder
define run_top
mkdir -p $(4) && rm -f $(4)/top_$(1).rpt $(4)/top_$(1).log && TOP=$(TOP) CORNER=$(1) BLOCK_LEF=$(2) BLOCK_LIB=$(3) OUT_DIR=$(4) PORTS=$(VIEWS_DIR)/ports_$(1).tsv \
	OUTLINE=$(VIEWS_DIR)/outline.txt TOP_NETLIST=$(TOP_DIR)/top.v TECH_LEF=$(TECH_LEF) \
	CELL_LEF=$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef CELL_LIB=$(subst CORNER,$$(echo $(1) | tr a-z A-Z),$(TOP_FLOP_LIB)) FUNC_SDC=$(FUNC_SDC) \
	ARC_TOLERANCE=$(ARC_TOLERANCE) $(PNR) $(PNR_LOG) $(4)/top_$(1).log flow/top.tcl > /dev/null 2>&1
endef

$(TOP_DIR)/top.v: $(VIEWS_DIR)/ports_ss.tsv scripts/top_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_netlist.py --ports $< --block $(TOP) --out $@

check-top: $(TOP_INPUTS)
	@$(REQUIRE_PNR)
	@status=0; \
	for corner in ss ff; do \
		$(call run_top,$$corner,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP)_$$corner.lib,$(TOP_DIR)) || status=1; \
		cat $(TOP_DIR)/top_$$corner.rpt 2>/dev/null || { echo "check-top: no report at $$corner"; status=1; }; \
		grep -h '^top check' $(TOP_DIR)/top_$$corner.log || { echo "check-top: the $$corner run did not finish"; status=1; }; \
	done; \
	exit $$status

# bad inputs: a copy of the abstract with an obstruction in the notch, and a
# copy of the SS model with one setup arc 20 ps later. Each must add its own
# fault, and no other, to those of the good views.
TOP_BAD := $(TOP_DIR)/bad

check-top-bad: $(TOP_INPUTS) tests/cases/top/bad_views.py
	@$(REQUIRE_PNR)
	@mkdir -p $(TOP_BAD)/notch $(TOP_BAD)/arc $(TOP_BAD)/good
	@$(PYTHON) tests/cases/top/bad_views.py --lef $(VIEWS_DIR)/$(TOP).lef --lib $(VIEWS_DIR)/$(TOP)_ss.lib \
		--outline $(VIEWS_DIR)/outline.txt --out $(TOP_BAD)
	@if $(call run_top,ss,$(TOP_BAD)/$(TOP).lef,$(VIEWS_DIR)/$(TOP)_ss.lib,$(TOP_BAD)/notch); then \
		echo "FAIL: the top check passed an obstruction in the notch"; exit 1; fi
	@grep -q '^fault: overlap: obstruction on M5' $(TOP_BAD)/notch/top_ss.rpt || \
		{ echo "FAIL: the top check missed the obstruction in the notch"; exit 1; }
	@if $(call run_top,ss,$(VIEWS_DIR)/$(TOP).lef,$(TOP_BAD)/$(TOP)_ss.lib,$(TOP_BAD)/arc); then \
		echo "FAIL: the top check passed an edited arc"; exit 1; fi
	@grep -q '^fault: arc: late required time of flood_tdata\[31\]' $(TOP_BAD)/arc/top_ss.rpt || \
		{ echo "FAIL: the top check missed the edited arc"; exit 1; }
	@$(call run_top,ss,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP)_ss.lib,$(TOP_BAD)/good) || true
	@test -f $(TOP_BAD)/good/top_ss.rpt || { echo "FAIL: the top check on the good views wrote no report"; exit 1; }
	@grep '^fault' $(TOP_BAD)/good/top_ss.rpt > $(TOP_BAD)/good/faults.txt || true
	@! grep '^fault' $(TOP_BAD)/notch/top_ss.rpt | grep -vxF -f $(TOP_BAD)/good/faults.txt | grep -v overlap || \
		{ echo "FAIL: other faults with the notch obstruction"; exit 1; }
	@! grep '^fault' $(TOP_BAD)/arc/top_ss.rpt | grep -vxF -f $(TOP_BAD)/good/faults.txt | grep -v 'arc: .* flood_tdata\[31\]' || \
		{ echo "FAIL: other faults with the edited arc"; exit 1; }
	@echo "top check caught both bad views: $$(grep -h '^fault' $(TOP_BAD)/notch/top_ss.rpt $(TOP_BAD)/arc/top_ss.rpt | wc -l) faults"

# picture of the final block: cells coloured by unit, macros and pins
picture: runs/final.png

runs/final.png: $(FINAL_DEF) scripts/picture.py
	$(PYTHON) scripts/picture.py --def $(FINAL_DEF) --lefs "$(LEFS)" --notch $(NOTCH) --out $@

# checks
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/early --early $(PLACED_DEF)

early-synth: $(NETLIST)
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/early-synth --early $(NETLIST)

# the floorplan and first stitch on the placed layout, and the chains again on
# the final layout, after the restitch by leaf clock net and repair
check-floorplan: $(PLACED_DEF) $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --final-def $(FINAL_DEF)

check-floorplan-bad: $(FINAL_DEF)
	@$(MAKE) --no-print-directory -C tests/cases/floorplan

# constraint gaps, supplies, wiring, router DRC and slack of the routed layout
check-flow: $(FINAL_GDS)
	$(PYTHON) scripts/check_flow.py --checks $(FINAL_DIR)/checks.rpt \
		--setup $(FINAL_DIR)/check_setup_func.rpt $(FINAL_DIR)/check_setup_shift.rpt --drc $(ROUTE_DIR)/drc.rpt

check-flow-bad:
	@$(MAKE) --no-print-directory -C tests/cases/flow

# sign-off's feed points follow the bump map over the floorplan's M9 straps
# (the notch corner is the one that flow/setup.tcl derives)
NOTCH := 162.324 119.340
POWER_SOURCES = $(PYTHON) scripts/power_sources.py $(FLOORPLAN_DIR)/floorplan.def --notch $(NOTCH)

power-sources: $(FLOORPLAN_DB)
	@$(POWER_SOURCES)

check-power-sources: $(FLOORPLAN_DB)
	$(POWER_SOURCES) --check signoff/$(TOP).toml

check-power-sources-bad: $(FLOORPLAN_DB)
	@mkdir -p $(BUILD)/power
	@sed -e '/^sources\.VSS/s/\.000\]/.500]/g' signoff/$(TOP).toml > $(BUILD)/power/moved.toml
	@if cmp -s signoff/$(TOP).toml $(BUILD)/power/moved.toml; then echo "FAIL: no feed point was moved"; exit 1; fi
	@if $(POWER_SOURCES) --check $(BUILD)/power/moved.toml; then echo "FAIL: moved feed points passed"; exit 1; fi
	@echo "check-power-sources-bad: moved feed points were refused"

# hold buffers by the class of endpoint they delay and the stage that added them
$(FINAL_DIR)/hold_classes.rpt: $(FINAL_GDS) scripts/hold_classes.py
	$(PYTHON) scripts/hold_classes.py $(FINAL_DIR)/$(TOP).v --earlier cts=$(CTS_DEF) --last-stage route > $@.new
	@mv $@.new $@
	@cat $@

hold-classes: $(FINAL_DIR)/hold_classes.rpt

hold-classes-bad:
	@if $(PYTHON) scripts/hold_classes.py tests/cases/hold/dangling.v; then echo "FAIL: a dangling hold chain passed"; exit 1; fi
	@echo "hold-classes-bad: the dangling hold chain was refused"

# equivalence of the synthesized and the routed netlist with the RTL
equiv-synth: $(NETLIST)
equiv-final: $(FINAL_GDS)

SIGNOFF_FRONT := lock,design,bench,mutants,coverage

signoff-front:
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/front --only $(SIGNOFF_FRONT)

# the whole sign-off on the final layout
signoff-full: $(FINAL_GDS)
	signoff run signoff/$(TOP).toml -j 8 --record --out $(BUILD)/signoff/full

# Everything to GDS from the committed files, the hand-off views (which sign-off
# holds the committed ones to), the whole sign-off run and the project's own
# checks; each step runs even when an earlier one fails. signoff-1.0 to -1.3
# sign off one release, each still rebuilding its stages from release 1.0;
# signoff-2.1, in grade/1g3_checks.mk, builds release 1.3 for its drop-in
# start and release 2.1 anew.
SIGNOFF_STEPS_1.0 := views signoff-full check-flow check-targets check-floorplan check-power-sources hold-classes check-top check-scan check-reset-rtl \
	check-reset-gates equiv-final
SIGNOFF_STEPS_1.1 := eco eco-views eco-signoff-full eco-checks check-capture equiv-eco-rtl
SIGNOFF_STEPS_1.2 := spares spares-views spares-signoff-full spares-checks spare-needs-check
SIGNOFF_STEPS_1.3 := min-spots-eco minspots-views min-spots-signoff-full minspots-checks min-spots-masks min-spots-report min-spots-roles-check \
	bench-1.3 bench-min-spots
SIGNOFF_STEPS := $(SIGNOFF_STEPS_1.0) $(SIGNOFF_STEPS_1.1) $(SIGNOFF_STEPS_1.2) $(SIGNOFF_STEPS_1.3)

define signoff_steps
	@status=0; \
	for step in $(1); do \
		echo "signoff: $$step started $$(date +%H:%M:%S)"; \
		$(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-2.1

signoff: $(FINAL_GDS)
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-1.0: $(FINAL_GDS)
	$(call signoff_steps,$(SIGNOFF_STEPS_1.0))

signoff-1.1: $(FINAL_GDS)
	$(call signoff_steps,$(SIGNOFF_STEPS_1.1))

signoff-1.2: $(FINAL_GDS)
	$(call signoff_steps,$(SIGNOFF_STEPS_1.2))

signoff-1.3: $(FINAL_GDS)
	$(call signoff_steps,$(SIGNOFF_STEPS_1.3))

# CI runs the tests and the front sign-off beside the layout, each lane in its
# own log. Every step runs even when an earlier one fails, and the target fails
# if any did.
# The front lane synthesizes the patched RTL first, well before the layout lane's
# ECO stage asks for it, so that the two lanes never write it at once, and then
# patches release 2.1's RTL for its benches, well before the grade lane's
# synthesis reads it.
# The layout lane builds releases 1.0 to 1.3 first. The grade lane (release 2.1)
# then starts beside the layout lane's checks, with release 1.3's final DEF, its
# drop-in reference, taken as it stands (G13_REFERENCE_AS_IS=1, which sub-makes
# inherit), so that no rule of an earlier release runs in two lanes at once.
CI_FRONT := eco-synth bench-2.1 bench-frames-bad test-model test-generated test-units signoff-front check-capture check-capture-bad \
	equiv-eco-rtl equiv-eco-rtl-bad spare-needs-check spare-needs-bad bench-1.3 bench-1.3-bad bench-min-spots bench-min-spots-bad \
	min-spots-cases-check min-spots-cases-check-bad
CI_LAYOUT_BUILD := final eco spares min-spots-eco
CI_LAYOUT := check-flow early check-floorplan check-power-sources hold-classes check-targets check-scan check-reset-gates equiv-final \
	eco-checks spares-checks min-spots-roles-check min-spots-masks minspots-checks
CI_BAD := check-floorplan-bad check-flow-bad check-power-sources-bad hold-classes-bad check-targets-bad check-scan-bad check-reset-rtl \
	check-reset-bad equiv-bad check-layout-tool-bad check-eco-gates-bad spares-check-flow-bad check-spares-bad spares-check-top-shift-bad \
	min-spots-masks-bad minspots-checks-bad
CI_GRADE := g13-final g13-checks g13-floorplan-check-bad study-1g3-classes-bad

# a layout step on a machine without the layout tool: the floorplan, in a folder
# of its own, must stop before it writes anything and name the tool
NO_TOOL_DIR := $(BUILD)/tests/no-layout-tool

check-layout-tool-bad: $(NETLIST)
	@rm -rf $(NO_TOOL_DIR) && mkdir -p $(dir $(NO_TOOL_DIR))
	@if $(MAKE) --no-print-directory $(NO_TOOL_DIR)/floorplan.odb FLOORPLAN_DIR=$(NO_TOOL_DIR) FLOORPLAN_DB=$(NO_TOOL_DIR)/floorplan.odb \
		PNR_TOOL=$(NO_TOOL_DIR)/missing/$(notdir $(PNR_TOOL)) > $(NO_TOOL_DIR).log 2>&1; then \
		echo "FAIL: the floorplan ran without the layout tool"; exit 1; fi
	@grep -F "stop: $(NO_TOOL_DIR)/missing/$(notdir $(PNR_TOOL))" $(NO_TOOL_DIR).log || \
		{ cat $(NO_TOOL_DIR).log; echo "FAIL: the stop does not name the missing layout tool"; exit 1; }
	@if [ -e $(NO_TOOL_DIR)/floorplan.odb ] || [ -e $(NO_TOOL_DIR)/floorplan.log ]; then \
		echo "FAIL: a layout step ran without the layout tool"; exit 1; fi
	@echo "check-layout-tool-bad: the floorplan stopped and named the missing tool"

# $(call ci_lane,NAME,STEPS,MAKE OPTIONS)
define ci_lane
	for step in $(2); do \
		echo "ci: $$step started $$(date +%H:%M:%S)"; \
		$(MAKE) --no-print-directory $(3) $$step || echo "ci: $$step failed"; \
	done > $(BUILD)/ci/$(1).log 2>&1
endef

CI_LOGS := $(addprefix $(BUILD)/ci/,front.log layout-build.log layout.log grade.log)

ci:
	@mkdir -p $(BUILD)/ci
	@{ $(call ci_lane,front,$(CI_FRONT)); } & \
	{ $(call ci_lane,layout-build,$(CI_LAYOUT_BUILD)); \
		{ $(call ci_lane,grade,$(CI_GRADE),G13_REFERENCE_AS_IS=1); } & \
		{ $(call ci_lane,layout,$(CI_LAYOUT) $(CI_BAD)); }; \
		wait; }; \
	wait; \
	cat $(CI_LOGS); \
	if grep -h '^ci: .* failed' $(CI_LOGS); then exit 1; fi; \
	echo "ci: every step passed"

versions:
	@$(TOOL_VERSIONS)

FORCE:

# release 1.1
include eco/eco.mk
include tests/eco.mk
include tests/capture.mk

# release 1.2, and release 1.3's change that sizes its spares
include eco/spares.mk
include eco/models.mk
include eco/min_spots.mk
include eco/shift_timing.mk
include eco/port_reference.mk
include tests/spares.mk

# release 1.3
include eco/minspots.mk
include eco/minspots_checks.mk
include tests/release13.mk
include tests/min_spots.mk

# the 1.3 GHz speed grade: release 2.0, and release 2.1 with the frame fixes
include grade/1g3.mk
include grade/1g3_checks.mk
include grade/study.mk
include tests/frames.mk
