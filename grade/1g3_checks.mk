# The speed grade: views, own checks and picture
#
# The Makefile's view, top and check targets run again on the grade's layout,
# with its folders and the grade's constraints in place of release 1.0's, as
# eco/spares.mk runs them on release 1.2's. The final stage is taken as it stands
# there, so that no rule of an earlier release rebuilds it.

G13_VIEWS_DIR := $(G13_DIR)/views
G13_TOP_DIR := $(G13_DIR)/top
G13_CHECK_DIR := $(G13_DIR)/checks
G13_NETLIST_FINAL := $(G13_FINAL_DIR)/$(TOP).v
G13_VIEW_FILES := $(SPARES_VIEW_FILES) $(TOP)_pins.rst
G13_COMMITTED_VIEWS := $(SPARES_COMMITTED_VIEWS)
G13_MAKE = $(MAKE) --no-print-directory -o $(G13_FINAL_DIR)/inputs.sha -o $(G13_FINAL_DEF) -o $(G13_FINAL_GDS) \
	FINAL_DIR=$(G13_FINAL_DIR) VIEWS_DIR=$(G13_VIEWS_DIR) TOP_DIR=$(G13_TOP_DIR) VIEW_FILES="$(G13_VIEW_FILES)" \
	FUNC_SDC=$(G13_FUNC_SDC) SHIFT_SDC=$(G13_SHIFT_SDC)

.PHONY: g13-views g13-update-views g13-checks g13-picture

# views
g13-views: $(G13_FINAL_GDS)
	@$(G13_MAKE) models
	@$(G13_MAKE) views

# The Makefile's mode SDC rule reads constraints/MODE.sdc; the grade's views take
# the grade's constraints.
$(G13_VIEWS_DIR)/$(TOP)_func.sdc: $(G13_FUNC_SDC) $(G13_FINAL_GDS) flow/mode_sdc.tcl flow/setup.tcl
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(VIEW_ENV) MODE_SDC=$< OUT_SDC=$@ \
	$(PNR) $(PNR_LOG) $(G13_VIEWS_DIR)/sdc_func.log flow/mode_sdc.tcl > /dev/null 2>&1 || { tail -20 $(G13_VIEWS_DIR)/sdc_func.log; exit 1; }

$(G13_VIEWS_DIR)/$(TOP)_shift.sdc: $(G13_SHIFT_SDC) $(G13_FINAL_GDS) flow/mode_sdc.tcl flow/setup.tcl
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(VIEW_ENV) MODE_SDC=$< OUT_SDC=$@ \
	$(PNR) $(PNR_LOG) $(G13_VIEWS_DIR)/sdc_shift.log flow/mode_sdc.tcl > /dev/null 2>&1 || { tail -20 $(G13_VIEWS_DIR)/sdc_shift.log; exit 1; }

# committed in a folder of their own, which the grade's configuration compares
g13-update-views: g13-views
	@mkdir -p views/1g3
	cp $(addprefix $(G13_VIEWS_DIR)/,$(G13_COMMITTED_VIEWS)) views/1g3/

# checks, each run even when an earlier one fails
G13_CHECKS := g13-floorplan-check g13-lef-pins g13-check-flow g13-check-targets g13-check-floorplan g13-hold-classes g13-check-top \
	g13-check-top-shift g13-check-top-tt g13-check-scan g13-check-reset-gates g13-check-gates g13-check-spares g13-shift-macros \
	g13-macro-report
.PHONY: $(G13_CHECKS)

g13-checks: $(G13_FINAL_GDS)
	@status=0; \
	for step in $(G13_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { echo "g13-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

# the LEF abstract's pins equal release 1.3's (design review, G4)
g13-lef-pins: g13-views
	$(PYTHON) scripts/compare_lef_pins.py --lef $(G13_VIEWS_DIR)/$(TOP).lef --reference views/minspots/$(TOP).lef

# Spare flops carry no clock, so the constraint check lists their clock pins as
# unclocked. Those lines alone are taken out before the flow check reads it.
g13-check-flow: $(G13_FINAL_GDS)
	@mkdir -p $(G13_CHECK_DIR)
	@for mode in func shift; do \
		$(PYTHON) scripts/spare_setup_filter.py $(G13_FINAL_DIR)/check_setup_$$mode.rpt --netlist $(G13_NETLIST_FINAL) \
			--out $(G13_CHECK_DIR)/check_setup_$${mode}_logic.rpt || exit 1; \
	done
	$(PYTHON) scripts/check_flow.py --checks $(G13_FINAL_DIR)/checks.rpt \
		--setup $(G13_CHECK_DIR)/check_setup_func_logic.rpt $(G13_CHECK_DIR)/check_setup_shift_logic.rpt --drc $(G13_ROUTE_DIR)/drc.rpt

g13-check-targets: $(G13_FINAL_GDS)
	@$(MAKE) --no-print-directory check-targets FINAL_DEF=$(G13_FINAL_DEF) PLACED_DEF=$(G13_PLACED_DEF) CLOCK_REPORT=$(G13_FINAL_DIR)/clock.rpt

# The spares stand in no chain, so the final chains are traced with them set aside.
g13-check-floorplan: $(G13_FINAL_GDS)
	$(PYTHON) scripts/check_floorplan.py --def $(G13_PLACED_DEF)
	$(PYTHON) scripts/check_spare_chains.py --final-def $(G13_FINAL_DEF)

g13-hold-classes: $(G13_FINAL_GDS)
	$(PYTHON) scripts/hold_classes.py $(G13_NETLIST_FINAL) --earlier cts=$(G13_CTS_DEF) --last-stage route

g13-check-top: g13-views
	@$(G13_MAKE) check-top

g13-check-top-shift: g13-views
	@$(G13_MAKE) check-top-shift

g13-check-top-tt: g13-views
	@$(G13_MAKE) check-top-tt

# the shift on a copy of the netlist without the spares, against the chains of
# the grade's clock step
g13-check-scan: $(G13_FINAL_GDS)
	@mkdir -p $(G13_DIR)/scan
	$(PYTHON) scripts/strip_spares.py $(G13_NETLIST_FINAL) --out $(G13_DIR)/scan/logic.v
	@$(MAKE) --no-print-directory check-scan NETLIST=$(G13_DIR)/scan/logic.v SCAN_DIR=$(G13_DIR)/scan CHAINS=$(G13_CTS_DIR)/chains.txt

g13-check-reset-gates: $(G13_FINAL_GDS)
	@$(MAKE) --no-print-directory check-reset-gates GATE_NETLIST=$(G13_NETLIST_FINAL) RESET_DIR=$(G13_DIR)/reset

# mix and reach, with the places of the needs where the plan put them
g13-check-spares: $(G13_FINAL_GDS)
	@$(MAKE) --no-print-directory check-spares SPARES_DEF=$(G13_FINAL_DEF) SPARES_NETLIST=$(G13_NETLIST_FINAL) SPARES_PLACES=$(G13_SPARE_PLACES_FILE)

g13-shift-macros: $(G13_FINAL_GDS)
	@$(MAKE) --no-print-directory shift-macros SHIFT_DB=$(G13_FINAL_DIR)/final.odb SHIFT_SPEF=$(G13_FINAL_DIR)/$(TOP).spef \
		SHIFT_TIMING_DIR=$(G13_DIR)/shift_timing SHIFT_SDC=$(G13_SHIFT_SDC)

g13-picture: runs/1g3.png

runs/1g3.png: $(G13_FINAL_DEF) scripts/spare_picture.py scripts/picture.py
	$(PYTHON) scripts/spare_picture.py --def $(G13_FINAL_DEF) --lefs "$(LEFS)" --notch $(NOTCH) --places $(G13_SPARE_PLACES_FILE) --out $@

# sign-off of the grade's configuration
# Its design description gives core_clk 0.769 ns, and its [frozen] start is
# release 1.3's final DEF, which is built first.
.PHONY: g13-signoff-full bench-2.1 bench-2.1-release13

g13-signoff-full: $(G13_FINAL_GDS) g13-synth g13-design g13-views $(MINSPOTS_DEF)
	signoff run signoff/$(TOP)-1g3.toml -j 8 --record --out $(BUILD)/signoff/1g3

# Release 2.1's benches: release 1.3's, each in a folder of its own on the
# grade's RTL, and the frame benches
bench-2.1: bench-2.1-release13 bench-frames

bench-2.1-release13:
	@$(MAKE) --no-print-directory bench-1.3 bench-min-spots MIN_SPOTS_RTL_DIR=$(G13_RTL_DIR) MIN_SPOTS_PATCHES="$(G13_PATCHES)" \
		RELEASE13_DIR=$(G13_DIR)/release13 MIN_SPOTS_BENCH_DIR=$(G13_DIR)/min_spots_bench

# make signoff-2.1: release 2.1 laid out anew, its views, sign-off and own checks,
# and its benches; each step runs even when an earlier one fails
SIGNOFF_STEPS_2.1 := g13-views g13-signoff-full g13-checks bench-2.1

signoff-2.1: $(MINSPOTS_GDS) $(G13_FINAL_GDS)
	$(call signoff_steps,$(SIGNOFF_STEPS_2.1))
