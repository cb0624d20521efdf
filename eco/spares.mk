# Release 1.2: spare-cell groups as an ECO on release 1.1's routed database
#
# Release 1.1's RTL, patch and database stay as they are. The groups are planned
# on release 1.1's final DEF by scripts/spare_plan.py, sized by release 1.3's
# needs (eco/spare_needs.tsv), and flow/spares.tcl puts them into filler space
# and routes their tie nets alone.

SPARES_DIR := $(BUILD)/spares
SPARE_NEEDS ?= eco/spare_needs.tsv
SPARES_PLAN := $(SPARES_DIR)/plan.tsv
SPARES_ROUTE_DIR := $(SPARES_DIR)/route
SPARES_ROUTED_DB := $(SPARES_ROUTE_DIR)/routed.odb
SPARES_ROUTED_DEF := $(SPARES_ROUTE_DIR)/routed.def
SPARES_LAYOUT_DIR := $(SPARES_DIR)/final
SPARES_DEF := $(SPARES_LAYOUT_DIR)/$(TOP).def
SPARES_GDS := $(SPARES_LAYOUT_DIR)/$(TOP).gds
SPARES_NETLIST := $(SPARES_LAYOUT_DIR)/$(TOP).v
SPARES_VIEWS_DIR := $(SPARES_DIR)/views

.PHONY: spares spares-plan spares-views spares-update-views spares-checks spares-signoff-full spares-check-flow-bad spares-check-top-shift-bad

# The patched RTL's synthesis and design description are what release 1.2's
# configuration reads, as release 1.1's does.
spares: eco-synth $(ECO_DIR)/design.json $(SPARES_GDS)
spares-plan: $(SPARES_PLAN)

$(SPARES_PLAN): $(ECO_GDS) $(SPARE_NEEDS) scripts/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --def $(ECO_DEF) --lefs "$(LEFS)" --needs $(SPARE_NEEDS) --out $@.new
	@mv $@.new $@

$(SPARES_ROUTE_DIR)/inputs.sha: $(SPARES_PLAN) FORCE
	$(call checksum,$(ECO_DB) $(ECO_LAYOUT_DIR)/$(TOP).spef $(SPARES_PLAN) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/spares.tcl,$(FAST_LIBS))

$(SPARES_ROUTED_DEF): $(SPARES_ROUTE_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" START_DB=$(ECO_DB) START_SPEF=$(ECO_LAYOUT_DIR)/$(TOP).spef SPARE_PLAN=$(SPARES_PLAN) OUT_DIR=$(SPARES_ROUTE_DIR) \
	$(PNR) $(PNR_LOG) $(SPARES_ROUTE_DIR)/spares.log flow/spares.tcl > /dev/null 2>&1 || { tail -30 $(SPARES_ROUTE_DIR)/spares.log; exit 1; }
	@grep -E '^spares: ' $(SPARES_ROUTE_DIR)/spares.log

# extraction, reports, netlist and GDS, as for releases 1.0 and 1.1
$(SPARES_LAYOUT_DIR)/inputs.sha: $(SPARES_ROUTED_DEF) FORCE
	$(call checksum,$(SPARES_ROUTED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/final.tcl $(FINAL_HOOK),$(FAST_LIBS))

$(SPARES_DEF): $(SPARES_LAYOUT_DIR)/inputs.sha
	@$(REQUIRE_PNR)
	@$(FLOW_ENV) FAST_LIBS="$(FAST_LIBS)" ROUTED_DB=$(SPARES_ROUTED_DB) OUT_DIR=$(SPARES_LAYOUT_DIR) FINAL_HOOK=$(FINAL_HOOK) $(PNR) $(PNR_LOG) $(SPARES_LAYOUT_DIR)/final.log flow/final.tcl \
	> /dev/null 2>&1 || { tail -30 $(SPARES_LAYOUT_DIR)/final.log; exit 1; }

$(SPARES_GDS): $(SPARES_DEF) flow/gds.py $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(SPARES_DEF) --lefs "$(LEFS)" --cells "$(CELL_GDS)" \
	--layers $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) --out $@ > $(SPARES_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(SPARES_LAYOUT_DIR)/gds.log; exit 1; }

# The Makefile's view, top and check targets run again on release 1.2's layout,
# with its folders in place of release 1.0's, and the views gain the shift and
# TT models. The final stage is taken as it stands there, so that no rule of an
# earlier release rebuilds it.
SPARES_VIEW_FILES := $(VIEW_FILES) $(TOP)_shift_ss.lib $(TOP)_shift_ff.lib $(TOP)_tt.lib
SPARES_COMMITTED_VIEWS := $(COMMITTED_VIEWS) $(TOP)_shift_ss.lib $(TOP)_shift_ff.lib $(TOP)_tt.lib
SPARES_MAKE = $(MAKE) --no-print-directory -o $(SPARES_LAYOUT_DIR)/inputs.sha -o $(SPARES_DEF) -o $(SPARES_GDS) \
	FINAL_DIR=$(SPARES_LAYOUT_DIR) VIEWS_DIR=$(SPARES_VIEWS_DIR) TOP_DIR=$(SPARES_DIR)/top VIEW_FILES="$(SPARES_VIEW_FILES)"

spares-views: $(SPARES_GDS)
	@$(SPARES_MAKE) models
	@$(SPARES_MAKE) views

# committed in a folder of their own, which release 1.2's configuration compares
spares-update-views: spares-views
	@mkdir -p views/spares
	cp $(addprefix $(SPARES_VIEWS_DIR)/,$(SPARES_COMMITTED_VIEWS)) views/spares/

SPARES_CHECKS := spares-check-flow spares-check-targets spares-check-floorplan spares-hold-classes spares-check-top spares-check-top-shift \
	spares-check-top-tt spares-check-scan spares-check-reset-gates spares-check-gates spares-check-spares spares-shift-macros
.PHONY: $(SPARES_CHECKS)

spares-checks: $(SPARES_GDS)
	@status=0; \
	for step in $(SPARES_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { echo "spares-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

# Spare flops carry no clock, so the constraint check lists their clock pins as
# unclocked. Those lines alone are taken out before the flow check reads it.
spares-check-flow: $(SPARES_GDS)
	@for mode in func shift; do \
		$(PYTHON) scripts/spare_setup_filter.py $(SPARES_LAYOUT_DIR)/check_setup_$$mode.rpt --netlist $(SPARES_NETLIST) \
			--out $(SPARES_LAYOUT_DIR)/check_setup_$${mode}_logic.rpt || exit 1; \
	done
	$(PYTHON) scripts/check_flow.py --checks $(SPARES_LAYOUT_DIR)/checks.rpt \
		--setup $(SPARES_LAYOUT_DIR)/check_setup_func_logic.rpt $(SPARES_LAYOUT_DIR)/check_setup_shift_logic.rpt --drc $(SPARES_ROUTE_DIR)/drc.rpt

spares-check-targets: $(SPARES_GDS)
	@$(MAKE) --no-print-directory check-targets FINAL_DEF=$(SPARES_DEF) CLOCK_REPORT=$(SPARES_LAYOUT_DIR)/clock.rpt

# The spare flops stand in no chain by design, so the final chains are traced
# with them set aside.
spares-check-floorplan: $(SPARES_GDS)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF)
	$(PYTHON) scripts/check_spare_chains.py --final-def $(SPARES_DEF)

spares-hold-classes: $(SPARES_GDS)
	$(PYTHON) scripts/hold_classes.py $(SPARES_NETLIST) --earlier cts=$(CTS_DEF) --earlier route=$(ROUTED_DEF) --earlier eco=$(ECO_ROUTED_DEF) --last-stage spares

spares-check-top: spares-views
	@$(SPARES_MAKE) check-top

spares-check-top-shift: spares-views
	@$(SPARES_MAKE) check-top-shift

spares-check-top-tt: spares-views
	@$(SPARES_MAKE) check-top-tt

# The spares stand in no chain, so the shift runs on a copy of the netlist
# without them, which holds every other cell and net unchanged.
spares-check-scan: $(SPARES_GDS)
	@mkdir -p $(SPARES_DIR)/scan
	$(PYTHON) scripts/strip_spares.py $(SPARES_NETLIST) --out $(SPARES_DIR)/scan/logic.v
	@$(MAKE) --no-print-directory check-scan NETLIST=$(SPARES_DIR)/scan/logic.v SCAN_DIR=$(SPARES_DIR)/scan

spares-check-reset-gates: $(SPARES_GDS)
	@$(MAKE) --no-print-directory check-reset-gates GATE_NETLIST=$(SPARES_NETLIST) RESET_DIR=$(SPARES_DIR)/reset

spares-check-gates: $(SPARES_GDS)
	@$(MAKE) --no-print-directory check-eco-gates GATE_CHECK_NETLIST=$(SPARES_NETLIST) GATE_CHECK_DIR=$(SPARES_DIR)/gates-final

spares-check-spares: $(SPARES_GDS)
	@$(MAKE) --no-print-directory check-spares SPARES_PLACES=$(SPARE_NEEDS)

spares-shift-macros: $(SPARES_GDS)
	@$(MAKE) --no-print-directory shift-macros SHIFT_DB=$(SPARES_LAYOUT_DIR)/final.odb SHIFT_SPEF=$(SPARES_LAYOUT_DIR)/$(TOP).spef \
		SHIFT_TIMING_DIR=$(SPARES_DIR)/shift_timing

spares-picture: runs/spares.png

runs/spares.png: $(SPARES_DEF) scripts/spare_picture.py scripts/picture.py
	$(PYTHON) scripts/spare_picture.py --def $(SPARES_DEF) --lefs "$(LEFS)" --notch $(NOTCH) --places $(SPARE_NEEDS) --out $@

# sign-off of release 1.2's configuration
spares-signoff-full: spares eco-synth $(ECO_DIR)/design.json
	signoff run signoff/$(TOP)-spares.toml -j 8 --record --out $(BUILD)/signoff/spares

# bad inputs: release 1.1's reports and layout hold no spare flop, a report with
# one design flop among the unclocked pins, and a layout in which one spare flop
# has lost its spare name and so stands in no chain as a design flop
SPARES_BAD_DIR := $(BUILD)/tests/spares-flow

spares-check-flow-bad: $(SPARES_GDS)
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	@if $(PYTHON) scripts/spare_setup_filter.py $(ECO_LAYOUT_DIR)/check_setup_func.rpt --netlist $(SPARES_NETLIST) \
		--out $(SPARES_BAD_DIR)/none.rpt; then echo "FAIL: the filter passed a report without spare flops"; exit 1; fi
	@sed 's#^  spare_003_flop1/CLK$$#  u_reg_port.reg_ack$$_DFF_P_/CLK#' $(SPARES_LAYOUT_DIR)/check_setup_func.rpt > $(SPARES_BAD_DIR)/design_flop.rpt
	@! cmp -s $(SPARES_BAD_DIR)/design_flop.rpt $(SPARES_LAYOUT_DIR)/check_setup_func.rpt || { echo "FAIL: no pin was replaced"; exit 1; }
	@if $(PYTHON) scripts/spare_setup_filter.py $(SPARES_BAD_DIR)/design_flop.rpt --netlist $(SPARES_NETLIST) \
		--out $(SPARES_BAD_DIR)/design_flop_logic.rpt; then echo "FAIL: the filter took out a design flop's clock pin"; exit 1; fi
	@if $(PYTHON) scripts/check_spare_chains.py --final-def $(ECO_DEF); then echo "FAIL: the chain check passed a layout without spares"; exit 1; fi
	@sed 's/spare_000_flop0/u_stray_flop/g' $(SPARES_DEF) > $(SPARES_BAD_DIR)/stray.def
	@if $(PYTHON) scripts/check_spare_chains.py --final-def $(SPARES_BAD_DIR)/stray.def > $(SPARES_BAD_DIR)/stray.log; then \
		echo "FAIL: the chain check passed a flop in no chain"; exit 1; fi
	@grep -F 'FAIL final chains: 1 scan flops are in no chain, such as u_stray_flop' $(SPARES_BAD_DIR)/stray.log || \
		{ cat $(SPARES_BAD_DIR)/stray.log; echo "FAIL: the chain check did not name the stray flop"; exit 1; }
	@if $(PYTHON) scripts/strip_spares.py $(ECO_LAYOUT_DIR)/$(TOP).v --out $(SPARES_BAD_DIR)/none.v; then \
		echo "FAIL: the netlist copy passed a netlist without spares"; exit 1; fi
	@sed '0,/\.SE(scan_en[a-z_0-9]*)/s//.SE(spare_000_tie_lo)/' $(SPARES_NETLIST) > $(SPARES_BAD_DIR)/design_on_tie.v
	@if $(PYTHON) scripts/strip_spares.py $(SPARES_BAD_DIR)/design_on_tie.v --out $(SPARES_BAD_DIR)/design_on_tie_logic.v; then \
		echo "FAIL: the netlist copy passed a design flop on a spare's tie net"; exit 1; fi
	@echo "spares-check-flow-bad: the filter, the chain check and the netlist copy refused all five bad inputs"

spares-check-top-shift-bad: spares-views
	@$(SPARES_MAKE) check-top-shift-bad
