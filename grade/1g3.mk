# The 1.3 GHz speed grade (core_clk at 769 ps), laid out anew from synthesis in
# release 1.3's outline, pins and macros. Its RTL is release 1.3's patched RTL
# with eco/frame_fixes.patch on top (release 2.1). Its stages run in build/1g3 on
# the grade's constraints; release 1.0's stage scripts are used as they stand
# wherever the grade needs no other step.

G13_DIR := $(BUILD)/1g3
G13_FUNC_SDC := constraints/1g3/func.sdc
G13_SHIFT_SDC := constraints/1g3/shift.sdc
G13_ENV = $(FLOW_ENV) SDC=$(G13_FUNC_SDC) SHIFT_SDC=$(G13_SHIFT_SDC)

G13_RTL_DIR := $(G13_DIR)/rtl
G13_PATCHES := $(MIN_SPOTS_PATCHES) eco/frame_fixes.patch
G13_RTL_FILES = $(patsubst rtl/%,$(G13_RTL_DIR)/%,$(RTL_FILES))
G13_SYNTH_DIR := $(G13_DIR)/synth
G13_NETLIST := $(G13_SYNTH_DIR)/$(TOP).v
G13_FLOORPLAN_DIR := $(G13_DIR)/floorplan
G13_FLOORPLAN_DB := $(G13_FLOORPLAN_DIR)/floorplan.odb
G13_PLACE_DIR := $(G13_DIR)/place
G13_PLACED_DB := $(G13_PLACE_DIR)/placed.odb
G13_PLACED_DEF := $(G13_PLACE_DIR)/placed.def
# the signal pins, macro columns and M8/M9 mesh of the drop-in (design review, G4)
G13_REFERENCE_DEF := $(MINSPOTS_DEF)
# With G13_REFERENCE_AS_IS=1 the reference is read as it stands and its rule is
# not followed, so that CI's grade lane runs no rule of an earlier release
# beside the layout lane. Its content still counts in the floorplan's checksum.
G13_REFERENCE_DEP := $(if $(filter 1,$(G13_REFERENCE_AS_IS)),,$(G13_REFERENCE_DEF))

.PHONY: g13-rtl g13-synth g13-floorplan g13-place g13-floorplan-check g13-floorplan-check-bad

# the grade's RTL, patched as release 1.3's is in a folder of its own
g13-rtl:
	@$(MAKE) --no-print-directory min-spots-rtl MIN_SPOTS_RTL_DIR=$(G13_RTL_DIR) MIN_SPOTS_PATCHES="$(G13_PATCHES)"

# synthesis at 769 ps
# The inner make synthesizes into a folder of its own, where the Makefile's rule
# names the same netlist, so this rule stands in the outer make alone.
g13-synth: $(G13_NETLIST)
ifeq ($(SYNTH_DIR),$(BUILD)/synth)
$(G13_NETLIST): g13-rtl FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(G13_SYNTH_DIR) RTL_FILES="$(G13_RTL_FILES)" FUNC_SDC=$(G13_FUNC_SDC)
endif

# floorplan: release 1.0's stage, then the signal pins from release 1.3's DEF
g13-floorplan: $(G13_FLOORPLAN_DB)

$(G13_FLOORPLAN_DIR)/inputs.sha: $(G13_NETLIST) $(G13_REFERENCE_DEP) FORCE
	$(call checksum,$(G13_NETLIST) $(G13_FUNC_SDC) $(FLOORPLAN_SCRIPTS) flow/grade_floorplan.tcl $(G13_REFERENCE_DEF),$(LEFS))

$(G13_FLOORPLAN_DB): $(G13_FLOORPLAN_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(G13_ENV) NETLIST=$(G13_NETLIST) OUT_DIR=$(G13_FLOORPLAN_DIR) PIN_REFERENCE=$(G13_REFERENCE_DEF) \
	$(PNR) $(PNR_LOG) $(G13_FLOORPLAN_DIR)/floorplan.log flow/grade_floorplan.tcl \
	> /dev/null 2>&1 || { tail -30 $(G13_FLOORPLAN_DIR)/floorplan.log; exit 1; }

# the drop-in's floorplan against release 1.3's final DEF
g13-floorplan-check: $(G13_FLOORPLAN_DB)
	$(PYTHON) scripts/compare_floorplan.py --def $(G13_FLOORPLAN_DIR)/floorplan.def --reference $(G13_REFERENCE_DEF)

# a copy of the grade's floorplan with one signal pin moved by one pitch must fail it
g13-floorplan-check-bad: $(G13_FLOORPLAN_DB)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("\nPINS "); \
	match = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start); \
	open(sys.argv[2], "w").write(text[:match.start()] + "+ PLACED ( %s %d )" % (match.group(1), int(match.group(2)) + 336) + text[match.end():])' \
		$(G13_FLOORPLAN_DIR)/floorplan.def $(G13_FLOORPLAN_DIR)/floorplan_bad.def
	@if $(PYTHON) scripts/compare_floorplan.py --def $(G13_FLOORPLAN_DIR)/floorplan_bad.def --reference $(G13_REFERENCE_DEF) --show 2; then \
		echo "g13-floorplan-check-bad: a floorplan with a moved pin passed"; exit 1; \
	else echo "g13-floorplan-check-bad: failed as it must"; fi

# placement: release 1.0's stage on the grade's constraints
g13-place: $(G13_PLACED_DEF)

$(G13_PLACE_DIR)/inputs.sha: $(G13_FLOORPLAN_DB) FORCE
	$(call checksum,$(G13_FLOORPLAN_DB) $(G13_FUNC_SDC) $(PLACE_SCRIPTS),)

$(G13_PLACED_DEF): $(G13_PLACE_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(G13_ENV) FLOORPLAN_DB=$(G13_FLOORPLAN_DB) OUT_DIR=$(G13_PLACE_DIR) PLACE_HOOK=$(PLACE_HOOK) \
	$(PNR) $(PNR_LOG) $(G13_PLACE_DIR)/place.log flow/place.tcl \
	> /dev/null 2>&1 || { tail -30 $(G13_PLACE_DIR)/place.log; exit 1; }

# clock trees: release 1.0's stage with the SRAM clock gates kept (design review, G2)
G13_CTS_DIR := $(G13_DIR)/cts
G13_CTS_DB := $(G13_CTS_DIR)/cts.odb
G13_CTS_DEF := $(G13_CTS_DIR)/cts.def

.PHONY: g13-cts g13-route g13-final

g13-cts: $(G13_CTS_DEF)

$(G13_CTS_DIR)/inputs.sha: $(G13_PLACED_DEF) FORCE
	$(call checksum,$(G13_PLACED_DB) $(G13_FUNC_SDC) $(G13_SHIFT_SDC) flow/setup.tcl flow/grade_cts.tcl flow/scan.tcl,$(FAST_LIBS))

$(G13_CTS_DEF): $(G13_CTS_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(G13_ENV) FAST_LIBS="$(FAST_LIBS)" PLACED_DB=$(G13_PLACED_DB) OUT_DIR=$(G13_CTS_DIR) \
	$(PNR) $(PNR_LOG) $(G13_CTS_DIR)/cts.log flow/grade_cts.tcl \
	> /dev/null 2>&1 || { tail -30 $(G13_CTS_DIR)/cts.log; exit 1; }

# spare groups after the clock tree (design review, G1): release 1.2's mix and
# reach, with the places of release 1.3's change at the new layout's modules
G13_SPARES_DIR := $(G13_DIR)/spares
G13_SPARE_PLAN := $(G13_SPARES_DIR)/plan.tsv
G13_SPARES_DB := $(G13_SPARES_DIR)/spares.odb
G13_SPARES_DEF := $(G13_SPARES_DIR)/spares.def
G13_SPARE_PLACES := --place-at registers=u_reg_core_registers --place-at "loader_0=g_cluster[0].u_solver_cluster.u_loader" \
	--place-at "loader_1=g_cluster[1].u_solver_cluster.u_loader"

.PHONY: g13-spares

g13-spares: $(G13_SPARES_DEF)

G13_SPARE_PLACES_FILE := $(G13_SPARES_DIR)/places.tsv

$(G13_SPARE_PLAN) $(G13_SPARE_PLACES_FILE) &: $(G13_CTS_DEF) $(SPARE_NEEDS) scripts/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --def $(G13_CTS_DEF) --lefs "$(LEFS)" --needs $(SPARE_NEEDS) --space sites $(G13_SPARE_PLACES) \
		--places-out $(G13_SPARE_PLACES_FILE) --out $(G13_SPARE_PLAN).new
	@mv $(G13_SPARE_PLAN).new $(G13_SPARE_PLAN)

$(G13_SPARES_DIR)/inputs.sha: $(G13_SPARE_PLAN) FORCE
	$(call checksum,$(G13_CTS_DB) $(G13_SPARE_PLAN) flow/setup.tcl flow/grade_spares.tcl,)

$(G13_SPARES_DEF): $(G13_SPARES_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(G13_ENV) CTS_DB=$(G13_CTS_DB) SPARE_PLAN=$(G13_SPARE_PLAN) OUT_DIR=$(G13_SPARES_DIR) \
	$(PNR) $(PNR_LOG) $(G13_SPARES_DIR)/spares.log flow/grade_spares.tcl \
	> /dev/null 2>&1 || { tail -30 $(G13_SPARES_DIR)/spares.log; exit 1; }
	@grep -E '^spares: ' $(G13_SPARES_DIR)/spares.log

# global and detailed routing, fill: release 1.0's stage
G13_ROUTE_START_DB := $(G13_SPARES_DB)
G13_ROUTE_DIR := $(G13_DIR)/route
G13_ROUTED_DB := $(G13_ROUTE_DIR)/routed.odb
G13_ROUTED_DEF := $(G13_ROUTE_DIR)/routed.def

g13-route: $(G13_ROUTED_DEF)

$(G13_ROUTE_DIR)/inputs.sha: $(G13_SPARES_DEF) FORCE
	$(call checksum,$(G13_ROUTE_START_DB) $(G13_FUNC_SDC) $(G13_SHIFT_SDC) flow/setup.tcl flow/route.tcl,$(FAST_LIBS))

$(G13_ROUTED_DEF): $(G13_ROUTE_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(G13_ENV) FAST_LIBS="$(FAST_LIBS)" CTS_DB=$(G13_ROUTE_START_DB) OUT_DIR=$(G13_ROUTE_DIR) \
	$(PNR) $(PNR_LOG) $(G13_ROUTE_DIR)/route.log flow/route.tcl \
	> /dev/null 2>&1 || { tail -30 $(G13_ROUTE_DIR)/route.log; exit 1; }

# extraction, reports, netlist and GDS: release 1.0's stage
G13_FINAL_DIR := $(G13_DIR)/final
G13_FINAL_DEF := $(G13_FINAL_DIR)/$(TOP).def
G13_FINAL_GDS := $(G13_FINAL_DIR)/$(TOP).gds

g13-final: $(G13_FINAL_GDS)

$(G13_FINAL_DIR)/inputs.sha: $(G13_ROUTED_DEF) FORCE
	$(call checksum,$(G13_ROUTED_DB) $(G13_FUNC_SDC) $(G13_SHIFT_SDC) flow/setup.tcl flow/final.tcl $(FINAL_HOOK),$(FAST_LIBS))

$(G13_FINAL_DEF): $(G13_FINAL_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(G13_ENV) FAST_LIBS="$(FAST_LIBS)" ROUTED_DB=$(G13_ROUTED_DB) OUT_DIR=$(G13_FINAL_DIR) FINAL_HOOK=$(FINAL_HOOK) \
	$(PNR) $(PNR_LOG) $(G13_FINAL_DIR)/final.log flow/final.tcl \
	> /dev/null 2>&1 || { tail -30 $(G13_FINAL_DIR)/final.log; exit 1; }

$(G13_FINAL_GDS): $(G13_FINAL_DEF) flow/gds.py $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(G13_FINAL_DEF) --lefs "$(LEFS)" --cells "$(CELL_GDS)" \
	--layers $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) --out $@ > $(G13_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(G13_FINAL_DIR)/gds.log; exit 1; }

# design description of the grade (design review, G3): its patched RTL,
# core_clk's period and target at 0.769 ns, so that every bench and the power
# figure of sign-off run at 1.3 GHz, and the grade's constraints
G13_DESIGN := $(G13_DIR)/design.json

.PHONY: g13-design

g13-design: g13-rtl $(G13_DESIGN)

$(G13_DESIGN): design.json grade/1g3.mk
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	d["files"] = [f.replace("rtl/", "$(G13_RTL_DIR)/", 1) for f in d["files"]]; \
	clocks = [c for c in d["clocks"] if c["port"] == "core_clk"]; assert len(clocks) == 1; \
	clocks[0]["period_ns"] = 0.769; clocks[0]["target_ns"] = 0.769; \
	d["flow"]["sdc"] = ["$(G13_FUNC_SDC)", "$(G13_SHIFT_SDC)"]; \
	json.dump(d, open("$@.new", "w"), indent=2)' && mv $@.new $@

# release 1.1's gate checks on the grade's netlists (design review, G2): each
# of the 15 SRAM clock gates wired to its macro, before and after layout, and
# each macro's clock, gate enable and pin timing on the final layout
G13_REPORT_DIR := $(G13_DIR)/report

.PHONY: g13-check-gates g13-macro-report

g13-check-gates: $(G13_FINAL_GDS)
	@$(MAKE) --no-print-directory check-eco-gates GATE_CHECK_NETLIST=$(G13_NETLIST) GATE_CHECK_DIR=$(G13_DIR)/gates-synth
	@$(MAKE) --no-print-directory check-eco-gates GATE_CHECK_NETLIST=$(G13_FINAL_DIR)/$(TOP).v GATE_CHECK_DIR=$(G13_DIR)/gates-final

g13-macro-report: $(G13_REPORT_DIR)/macros.tsv
	@column -t $<

$(G13_REPORT_DIR)/macros.tsv: $(G13_FINAL_GDS) flow/eco_report.tcl
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(G13_ENV) FAST_LIBS="$(FAST_LIBS)" FINAL_DB=$(G13_FINAL_DIR)/final.odb FINAL_SPEF=$(G13_FINAL_DIR)/$(TOP).spef OUT_FILE=$@ \
	$(PNR) $(PNR_LOG) $(G13_REPORT_DIR)/macros.log flow/eco_report.tcl > /dev/null 2>&1 || { tail -20 $(G13_REPORT_DIR)/macros.log; exit 1; }
