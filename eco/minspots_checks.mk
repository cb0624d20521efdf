# Release 1.3: views, own checks and picture of the metal-only change
#
# The Makefile's view, top and check targets run again on release 1.3's layout,
# as eco/spares.mk runs them on release 1.2's. Where a check sets the spares
# aside, only the spares that eco/min_spots_roles.tsv leaves unused are set
# aside, and the used ones are held to the design's rules.

MINSPOTS_VIEWS_DIR := $(MINSPOTS_DIR)/views
MINSPOTS_TOP_DIR := $(MINSPOTS_DIR)/top
MINSPOTS_CHECK_DIR := $(MINSPOTS_DIR)/checks
MINSPOTS_VIEW_FILES := $(SPARES_VIEW_FILES)
MINSPOTS_COMMITTED_VIEWS := $(SPARES_COMMITTED_VIEWS)
MINSPOTS_MAKE = $(MAKE) --no-print-directory -o $(MINSPOTS_LAYOUT_DIR)/inputs.sha -o $(MINSPOTS_DEF) -o $(MINSPOTS_GDS) \
	FINAL_DIR=$(MINSPOTS_LAYOUT_DIR) VIEWS_DIR=$(MINSPOTS_VIEWS_DIR) TOP_DIR=$(MINSPOTS_TOP_DIR) VIEW_FILES="$(MINSPOTS_VIEW_FILES)"

.PHONY: minspots-views minspots-update-views minspots-checks minspots-checks-bad minspots-picture

# views
minspots-views: $(MINSPOTS_GDS)
	@$(MINSPOTS_MAKE) models
	@$(MINSPOTS_MAKE) views

# committed in a folder of their own, as release 1.2's
minspots-update-views: minspots-views
	@mkdir -p views/minspots
	cp $(addprefix $(MINSPOTS_VIEWS_DIR)/,$(MINSPOTS_COMMITTED_VIEWS)) views/minspots/

# checks, each run even when an earlier one fails
MINSPOTS_CHECKS := minspots-check-flow minspots-check-targets minspots-check-floorplan minspots-hold-classes minspots-check-top \
	minspots-check-top-shift minspots-check-top-tt minspots-check-scan minspots-check-reset-gates minspots-check-gates \
	minspots-check-spares minspots-shift-macros
.PHONY: $(MINSPOTS_CHECKS)

minspots-checks: $(MINSPOTS_GDS)
	@status=0; \
	for step in $(MINSPOTS_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { echo "minspots-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

# The unused spare flops carry no clock, and their clock pins alone are taken
# out of the constraint check. The four register flops must be clocked.
minspots-check-flow: $(MINSPOTS_GDS) $(MINSPOTS_ROLES)
	@mkdir -p $(MINSPOTS_CHECK_DIR)
	@for mode in func shift; do \
		$(PYTHON) scripts/spare_setup_filter.py $(MINSPOTS_LAYOUT_DIR)/check_setup_$$mode.rpt --netlist $(MINSPOTS_NETLIST) \
			--used $(MINSPOTS_ROLES) --out $(MINSPOTS_CHECK_DIR)/check_setup_$${mode}_logic.rpt || exit 1; \
	done
	$(PYTHON) scripts/check_flow.py --checks $(MINSPOTS_LAYOUT_DIR)/checks.rpt \
		--setup $(MINSPOTS_CHECK_DIR)/check_setup_func_logic.rpt $(MINSPOTS_CHECK_DIR)/check_setup_shift_logic.rpt \
		--drc $(MINSPOTS_ROUTE_DIR)/drc.rpt

minspots-check-targets: $(MINSPOTS_GDS)
	@$(MAKE) --no-print-directory check-targets FINAL_DEF=$(MINSPOTS_DEF) CLOCK_REPORT=$(MINSPOTS_LAYOUT_DIR)/clock.rpt

# The register flops stand in four of the short chains 0 to 4, so only the
# unused spares are set aside when the chains are traced.
minspots-check-floorplan: $(MINSPOTS_GDS) $(MINSPOTS_ROLES)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF)
	$(PYTHON) scripts/check_spare_chains.py --final-def $(MINSPOTS_DEF) --used $(MINSPOTS_ROLES)

minspots-hold-classes: $(MINSPOTS_GDS)
	$(PYTHON) scripts/hold_classes.py $(MINSPOTS_NETLIST) --earlier cts=$(CTS_DEF) --earlier route=$(ROUTED_DEF) --earlier eco=$(ECO_ROUTED_DEF) \
		--earlier spares=$(SPARES_ROUTED_DEF) --last-stage minspots

minspots-check-top: minspots-views
	@$(MINSPOTS_MAKE) check-top

minspots-check-top-shift: minspots-views
	@$(MINSPOTS_MAKE) check-top-shift

minspots-check-top-tt: minspots-views
	@$(MINSPOTS_MAKE) check-top-tt

# The shift runs on a copy of the netlist without the unused spares. The bench
# expects release 1.0's chains with each register flop spliced in where the
# mapping report puts it.
minspots-check-scan: $(MINSPOTS_GDS) $(MINSPOTS_ROLES)
	@mkdir -p $(MINSPOTS_DIR)/scan
	$(PYTHON) scripts/strip_spares.py $(MINSPOTS_NETLIST) --used $(MINSPOTS_ROLES) --out $(MINSPOTS_DIR)/scan/logic.v
	@$(MAKE) --no-print-directory check-scan NETLIST=$(MINSPOTS_DIR)/scan/logic.v SCAN_DIR=$(MINSPOTS_DIR)/scan \
		SCAN_CHAINS_OPTIONS="--spliced $(MINSPOTS_MAP_DIR)/map.rpt"

minspots-check-reset-gates: $(MINSPOTS_GDS)
	@$(MAKE) --no-print-directory check-reset-gates GATE_NETLIST=$(MINSPOTS_NETLIST) RESET_DIR=$(MINSPOTS_DIR)/reset

minspots-check-gates: $(MINSPOTS_GDS)
	@$(MAKE) --no-print-directory check-eco-gates GATE_CHECK_NETLIST=$(MINSPOTS_NETLIST) GATE_CHECK_DIR=$(MINSPOTS_DIR)/gates-final

# reach of the spares left, with the spares in use counted as design cells
# The counts around each place are reported and no longer held to the needs,
# since the change took some of the spares around the loaders.
minspots-check-spares: $(MINSPOTS_GDS) $(MINSPOTS_ROLES)
	$(CHECK_SPARES) --def $(MINSPOTS_DEF) --netlist $(MINSPOTS_NETLIST) --used $(MINSPOTS_ROLES) --report-places

minspots-shift-macros: $(MINSPOTS_GDS)
	@$(MAKE) --no-print-directory shift-macros SHIFT_DB=$(MINSPOTS_LAYOUT_DIR)/final.odb SHIFT_SPEF=$(MINSPOTS_LAYOUT_DIR)/$(TOP).spef \
		SHIFT_TIMING_DIR=$(MINSPOTS_DIR)/shift_timing

# picture: release 1.2's, with the spares in use and the change's own nets
# (min_spots_* and the repeater nets *_rN) drawn over it
MINSPOTS_ROUTES := ^min_spots_|_r[0-9]+$$

minspots-picture: runs/minspots.png

runs/minspots.png: $(MINSPOTS_DEF) $(MINSPOTS_ROLES) scripts/spare_picture.py scripts/picture.py scripts/spare_roles.py
	$(PYTHON) scripts/spare_picture.py --def $(MINSPOTS_DEF) --lefs "$(LEFS)" --notch $(NOTCH) --places $(SPARE_NEEDS) \
		--used $(MINSPOTS_ROLES) --routes '$(MINSPOTS_ROUTES)' --out $@

# bad inputs
# A roles file without the register flop spare_027_flop0, which the chain
# check, the netlist copy and the spare check must then each find off its tie
# nets. A constraint report that lists that flop's clock pin among the
# unclocked ones, which the filter must refuse. A mapping report with one link's
# neighbours swapped, which names no link of any chain. For the picture,
# release 1.2's layout, which holds none of the change's nets, and a roles file
# that names spare_999_flop0, which the layout lacks.
MINSPOTS_BAD_DIR := $(BUILD)/tests/minspots
MINSPOTS_BAD_FLOP := spare_027_flop0

minspots-checks-bad: $(MINSPOTS_GDS) $(MINSPOTS_ROLES)
	@rm -rf $(MINSPOTS_BAD_DIR) && mkdir -p $(MINSPOTS_BAD_DIR)
	@grep -v '^$(MINSPOTS_BAD_FLOP)	' $(MINSPOTS_ROLES) > $(MINSPOTS_BAD_DIR)/dropped.tsv
	@! cmp -s $(MINSPOTS_BAD_DIR)/dropped.tsv $(MINSPOTS_ROLES) || { echo "FAIL: no flop was dropped from the roles"; exit 1; }
	@if $(PYTHON) scripts/check_spare_chains.py --final-def $(MINSPOTS_DEF) --used $(MINSPOTS_BAD_DIR)/dropped.tsv \
		> $(MINSPOTS_BAD_DIR)/chains.log; then echo "FAIL: the chain check passed a register flop left out of the roles"; exit 1; fi
	@grep -E '^FAIL spare flop $(MINSPOTS_BAD_FLOP) has CLK on \S+, outside its group' $(MINSPOTS_BAD_DIR)/chains.log || \
		{ cat $(MINSPOTS_BAD_DIR)/chains.log; echo "FAIL: the chain check did not find the flop off its tie nets"; exit 1; }
	@if $(PYTHON) scripts/strip_spares.py $(MINSPOTS_NETLIST) --used $(MINSPOTS_BAD_DIR)/dropped.tsv --out $(MINSPOTS_BAD_DIR)/logic.v \
		2> $(MINSPOTS_BAD_DIR)/strip.log; then echo "FAIL: the netlist copy left out a register flop"; exit 1; fi
	@grep -F 'off their group'"'"'s tie nets, such as $(MINSPOTS_BAD_FLOP) on' $(MINSPOTS_BAD_DIR)/strip.log || \
		{ cat $(MINSPOTS_BAD_DIR)/strip.log; echo "FAIL: the netlist copy did not name the flop"; exit 1; }
	@if $(CHECK_SPARES) --def $(MINSPOTS_DEF) --netlist $(MINSPOTS_NETLIST) --used $(MINSPOTS_BAD_DIR)/dropped.tsv --report-places \
		> $(MINSPOTS_BAD_DIR)/spares.log; then echo "FAIL: the spare check passed a register flop left out of the roles"; exit 1; fi
	@grep -E '^fault: tie: $(MINSPOTS_BAD_FLOP) pin CLK is on ' $(MINSPOTS_BAD_DIR)/spares.log || \
		{ grep '^fault' $(MINSPOTS_BAD_DIR)/spares.log; echo "FAIL: the spare check did not find the flop off its tie nets"; exit 1; }
	@! grep '^fault' $(MINSPOTS_BAD_DIR)/spares.log | grep -v '$(MINSPOTS_BAD_FLOP)' || \
		{ echo "FAIL: the spare check gave faults of other cells"; exit 1; }
	@awk 'NR == 1 && /unclocked/ { $$4 += 1; print; print "  $(MINSPOTS_BAD_FLOP)/CLK"; next } { print }' \
		$(MINSPOTS_LAYOUT_DIR)/check_setup_func.rpt > $(MINSPOTS_BAD_DIR)/unclocked.rpt
	@grep -qx '  $(MINSPOTS_BAD_FLOP)/CLK' $(MINSPOTS_BAD_DIR)/unclocked.rpt || { echo "FAIL: no clock pin was added to the report"; exit 1; }
	@if $(PYTHON) scripts/spare_setup_filter.py $(MINSPOTS_BAD_DIR)/unclocked.rpt --netlist $(MINSPOTS_NETLIST) --used $(MINSPOTS_ROLES) \
		--out $(MINSPOTS_BAD_DIR)/unclocked_logic.rpt 2> $(MINSPOTS_BAD_DIR)/filter.log; then \
		echo "FAIL: the filter took out the clock pin of a flop in use"; exit 1; fi
	@grep -F 'spare flops in use as unclocked, such as $(MINSPOTS_BAD_FLOP)/CLK' $(MINSPOTS_BAD_DIR)/filter.log || \
		{ cat $(MINSPOTS_BAD_DIR)/filter.log; echo "FAIL: the filter did not name the flop's clock pin"; exit 1; }
	@sed -E 's/chain (\S+) -> ($(MINSPOTS_BAD_FLOP)) -> (\S+)$$/chain \3 -> \2 -> \1/' $(MINSPOTS_MAP_DIR)/map.rpt > $(MINSPOTS_BAD_DIR)/swapped.rpt
	@! cmp -s $(MINSPOTS_BAD_DIR)/swapped.rpt $(MINSPOTS_MAP_DIR)/map.rpt || { echo "FAIL: no link was swapped"; exit 1; }
	@if $(PYTHON) scripts/scan_chains.py --chains $(CHAINS) --netlist $(MINSPOTS_NETLIST) --spliced $(MINSPOTS_BAD_DIR)/swapped.rpt \
		--out $(MINSPOTS_BAD_DIR)/expect.txt 2> $(MINSPOTS_BAD_DIR)/splice.log; then echo "FAIL: the splice passed a link of no chain"; exit 1; fi
	@grep -F 'splices $(MINSPOTS_BAD_FLOP) between' $(MINSPOTS_BAD_DIR)/splice.log || \
		{ cat $(MINSPOTS_BAD_DIR)/splice.log; echo "FAIL: the splice did not name the flop"; exit 1; }
	@if $(PYTHON) scripts/spare_picture.py --def $(SPARES_DEF) --lefs "$(LEFS)" --notch $(NOTCH) --routes '$(MINSPOTS_ROUTES)' \
		--out $(MINSPOTS_BAD_DIR)/spares.png > /dev/null 2> $(MINSPOTS_BAD_DIR)/picture_routes.log; then \
		echo "FAIL: the picture drew the change's nets on release 1.2's layout"; exit 1; fi
	@grep -F 'no wire of a net matching' $(MINSPOTS_BAD_DIR)/picture_routes.log || { cat $(MINSPOTS_BAD_DIR)/picture_routes.log; exit 1; }
	@sed 's/^$(MINSPOTS_BAD_FLOP)	/spare_999_flop0	/' $(MINSPOTS_ROLES) > $(MINSPOTS_BAD_DIR)/renamed.tsv
	@if $(PYTHON) scripts/spare_picture.py --def $(MINSPOTS_DEF) --lefs "$(LEFS)" --notch $(NOTCH) --used $(MINSPOTS_BAD_DIR)/renamed.tsv \
		--out $(MINSPOTS_BAD_DIR)/renamed.png > /dev/null 2> $(MINSPOTS_BAD_DIR)/picture_used.log; then \
		echo "FAIL: the picture marked a spare that the layout lacks"; exit 1; fi
	@grep -F 'spares in use are not in' $(MINSPOTS_BAD_DIR)/picture_used.log || { cat $(MINSPOTS_BAD_DIR)/picture_used.log; exit 1; }
	@echo "minspots-checks-bad: the chain check, the netlist copy, the spare check, the filter, the splice and the picture refused their bad inputs"
