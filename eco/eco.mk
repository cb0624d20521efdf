# Release 1.1: SRAM clock gates as an ECO on release 1.0's routed database
#
# Release 1.0's RTL and scripts stay as they are, so the stages in the Makefile
# still rebuild its database. The ECO's RTL is a copy of rtl/ with
# eco/clock_gates.patch applied; its synthesis gives the netlist that sign-off's
# equivalence check compares with, and flow/eco.tcl edits release 1.0's final
# database into the ECO's.

ECO_DIR := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCH := eco/clock_gates.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR := $(ECO_DIR)/final
ECO_DB := $(ECO_LAYOUT_DIR)/final.odb
ECO_DEF := $(ECO_LAYOUT_DIR)/$(TOP).def
ECO_GDS := $(ECO_LAYOUT_DIR)/$(TOP).gds
ECO_GATES := eco/gates.txt

.PHONY: eco-rtl eco-synth eco

# The copy is rewritten only where its content changes, so that the checksums
# downstream see the same files.
# Each call patches in a folder of its own, since CI's two lanes may both call it.
eco-rtl: $(ECO_DIR)/design.json
	@new=$(ECO_DIR)/rtl.new.$$$$; rm -rf $$new && mkdir -p $$new $(ECO_RTL_DIR) && cp $(RTL_FILES) $$new/ && \
	{ patch --quiet -p1 -d $$new < $(ECO_PATCH) || { echo "eco-rtl: $(ECO_PATCH) does not apply to rtl/"; rm -rf $$new; exit 1; }; } && \
	for f in $$new/*.v; do cmp -s $$f $(ECO_RTL_DIR)/$$(basename $$f) || cp $$f $(ECO_RTL_DIR)/; done; \
	rm -rf $$new

# the design description of the patched RTL, for the ECO's sign-off configuration
$(ECO_DIR)/design.json: design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json,sys; d=json.load(open("design.json")); d["files"]=[f.replace("rtl/","$(ECO_RTL_DIR)/",1) for f in d["files"]]; json.dump(d,open("$@","w"),indent=2)'

eco-synth: $(ECO_NETLIST)

# The inner make synthesizes into the ECO's folder, where the Makefile's own rule
# names the same netlist, so this rule stands in the outer make alone. Synthesis
# reruns only when the checksum of its inputs changes.
ifeq ($(SYNTH_DIR),$(BUILD)/synth)
$(ECO_NETLIST): eco-rtl
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

# layout: gates, enable and hold repair, incremental route and fill
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_ROUTED_DB := $(ECO_ROUTE_DIR)/routed.odb
ECO_ROUTED_DEF := $(ECO_ROUTE_DIR)/routed.def
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_START_DB := $(FINAL_DIR)/final.odb
ECO_START_SPEF := $(FINAL_DIR)/$(TOP).spef

.PHONY: eco-layout eco-views eco-update-views eco-checks eco-picture eco-report eco-check-gates

eco: eco-synth $(ECO_GDS)
eco-layout: $(ECO_GDS)

$(ECO_ROUTE_DIR)/inputs.sha: $(FINAL_GDS) FORCE
	$(call checksum,$(ECO_START_DB) $(ECO_START_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/eco.tcl scripts/spef_filter.py,$(FAST_LIBS))

$(ECO_ROUTED_DEF): $(ECO_ROUTE_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" START_DB=$(ECO_START_DB) START_SPEF=$(ECO_START_SPEF) PYTHON=$(PYTHON) OUT_DIR=$(ECO_ROUTE_DIR) \
	$(PNR) $(PNR_LOG) $(ECO_ROUTE_DIR)/eco.log flow/eco.tcl > /dev/null 2>&1 || { tail -30 $(ECO_ROUTE_DIR)/eco.log; exit 1; }
	@grep -E '^eco: [0-9]' $(ECO_ROUTE_DIR)/eco.log

# extraction, reports, netlist and GDS, as for release 1.0
$(ECO_LAYOUT_DIR)/inputs.sha: $(ECO_ROUTED_DEF) FORCE
	$(call checksum,$(ECO_ROUTED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/final.tcl $(FINAL_HOOK),$(FAST_LIBS))

$(ECO_DEF): $(ECO_LAYOUT_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" ROUTED_DB=$(ECO_ROUTED_DB) OUT_DIR=$(ECO_LAYOUT_DIR) FINAL_HOOK=$(FINAL_HOOK) $(PNR) $(PNR_LOG) $(ECO_LAYOUT_DIR)/final.log flow/final.tcl \
	> /dev/null 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/final.log; exit 1; }

$(ECO_GDS): $(ECO_DEF) flow/gds.py $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_DEF) --lefs "$(LEFS)" --cells "$(CELL_GDS)" \
	--layers $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) --out $@ > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }

# The Makefile's view, top and check targets run again on the ECO's layout, with
# its folders in place of release 1.0's. The ECO's final stage is taken as it
# stands there, so that no rule of release 1.0 rebuilds it.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_LAYOUT_DIR)/inputs.sha -o $(ECO_DEF) -o $(ECO_GDS) \
	FINAL_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) TOP_DIR=$(ECO_DIR)/top

eco-views: $(ECO_GDS)
	@$(ECO_MAKE) views

# committed beside release 1.0's, which its own configuration compares
eco-update-views: eco-views
	@mkdir -p views/power
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/power/

ECO_CHECKS := eco-check-flow eco-check-targets eco-check-floorplan eco-hold-classes eco-check-top eco-check-scan eco-check-reset-gates eco-check-gates eco-report
.PHONY: $(ECO_CHECKS)

eco-checks: $(ECO_GDS)
	@status=0; \
	for step in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { echo "eco-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

eco-check-flow: $(ECO_GDS)
	$(PYTHON) scripts/check_flow.py --checks $(ECO_LAYOUT_DIR)/checks.rpt \
		--setup $(ECO_LAYOUT_DIR)/check_setup_func.rpt $(ECO_LAYOUT_DIR)/check_setup_shift.rpt --drc $(ECO_ROUTE_DIR)/drc.rpt

eco-check-targets: $(ECO_GDS)
	@$(MAKE) --no-print-directory check-targets FINAL_DEF=$(ECO_DEF) CLOCK_REPORT=$(ECO_LAYOUT_DIR)/clock.rpt

eco-check-floorplan: $(ECO_GDS)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --final-def $(ECO_DEF)

eco-hold-classes: $(ECO_GDS)
	$(PYTHON) scripts/hold_classes.py $(ECO_LAYOUT_DIR)/$(TOP).v --earlier cts=$(CTS_DEF) --earlier route=$(ROUTED_DEF) --last-stage eco

eco-check-top: eco-views
	@$(ECO_MAKE) check-top

eco-check-scan: $(ECO_GDS)
	@$(MAKE) --no-print-directory check-scan NETLIST=$(ECO_LAYOUT_DIR)/$(TOP).v SCAN_DIR=$(ECO_DIR)/scan

eco-check-reset-gates: $(ECO_GDS)
	@$(MAKE) --no-print-directory check-reset-gates GATE_NETLIST=$(ECO_LAYOUT_DIR)/$(TOP).v RESET_DIR=$(ECO_DIR)/reset

eco-picture: runs/eco.png

runs/eco.png: $(ECO_DEF) scripts/picture.py
	$(PYTHON) scripts/picture.py --def $(ECO_DEF) --lefs "$(LEFS)" --notch $(NOTCH) --out $@

# sign-off of the ECO's configuration
eco-signoff-full: eco
	signoff run signoff/$(TOP)-power.toml -j 8 --record --out $(BUILD)/signoff/power

eco-check-gates: $(ECO_GDS)
	@$(MAKE) --no-print-directory check-eco-gates GATE_CHECK_NETLIST=$(ECO_LAYOUT_DIR)/$(TOP).v GATE_CHECK_DIR=$(ECO_DIR)/gates-final


# the macros' clock, enable and pin timing before and after the ECO
eco-report: $(ECO_DIR)/macros_release.tsv $(ECO_DIR)/macros_eco.tsv
	@column -t $^

$(ECO_DIR)/macros_release.tsv: $(FINAL_GDS) flow/eco_report.tcl
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" FINAL_DB=$(FINAL_DIR)/final.odb FINAL_SPEF=$(FINAL_DIR)/$(TOP).spef OUT_FILE=$@ \
	$(PNR) $(PNR_LOG) $(ECO_DIR)/report_release.log flow/eco_report.tcl > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/report_release.log; exit 1; }

$(ECO_DIR)/macros_eco.tsv: $(ECO_GDS) flow/eco_report.tcl
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" FINAL_DB=$(ECO_LAYOUT_DIR)/final.odb FINAL_SPEF=$(ECO_LAYOUT_DIR)/$(TOP).spef OUT_FILE=$@ \
	$(PNR) $(PNR_LOG) $(ECO_DIR)/report_eco.log flow/eco_report.tcl > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/report_eco.log; exit 1; }
