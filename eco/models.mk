# Hand-off models of scan shift at SS and FF and of the functional mode at TT,
# beside the functional SS and FF models of the Makefile's views
#
# The rules read the final database and SPEF in $(FINAL_DIR) and write into
# $(VIEWS_DIR) and $(TOP_DIR), which another release sets on the command line.
# None of them depends on a stage's rule, so no stage of release 1.0 runs in
# place of the release named there. The LEF abstract and outline of the
# Makefile's views in $(VIEWS_DIR) are taken as they stand, for the same reason,
# and a top check stops when they are missing.

.PHONY: models check-top-shift check-top-shift-bad check-top-tt

TT_LIBS := $(foreach vt,$(VT_FLAVORS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(MACRO_LIBS)
MODEL_FILES := $(TOP)_shift_ss.lib $(TOP)_shift_ff.lib $(TOP)_tt.lib ports_shift_ss.tsv ports_shift_ff.tsv ports_tt.tsv
MODEL_INPUTS = $(FINAL_DIR)/final.odb $(FINAL_DIR)/$(TOP).spef flow/views.tcl flow/setup.tcl

models: $(addprefix $(VIEWS_DIR)/,$(MODEL_FILES))

# as views.sdc, the shift constraints without the driving cell
$(VIEWS_DIR)/views_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SHIFT_SDC) > $@

# run_model: model name, libraries, constraints
# flow/views.tcl names the model, its library and the ports file after
# VIEW_CORNER, and writes the abstract for "ss" alone, so none of these runs
# writes it again. Its title line then reads "SHIFT_SS corner", which the sed
# turns into the corner and the mode.
define run_model
$(VIEW_ENV) LIBS="$(2)" VIEW_SDC=$(3) VIEW_CORNER=$(1) \
	$(PNR) $(PNR_LOG) $(VIEWS_DIR)/views_$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
@sed -i '1s|, SHIFT_\([A-Z]*\) corner \*/|, \1 corner, shift mode */|' $(VIEWS_DIR)/$(TOP)_$(1).lib
endef

$(VIEWS_DIR)/$(TOP)_shift_ss.lib $(VIEWS_DIR)/ports_shift_ss.tsv &: $(MODEL_INPUTS) $(VIEWS_DIR)/views_shift.sdc
	@$(REQUIRE_PNR)
	@$(call run_model,shift_ss,$(LIBS),$(VIEWS_DIR)/views_shift.sdc)

$(VIEWS_DIR)/$(TOP)_shift_ff.lib $(VIEWS_DIR)/ports_shift_ff.tsv &: $(MODEL_INPUTS) $(VIEWS_DIR)/views_shift.sdc
	@$(REQUIRE_PNR)
	@$(call run_model,shift_ff,$(FAST_LIBS),$(VIEWS_DIR)/views_shift.sdc)

$(VIEWS_DIR)/$(TOP)_tt.lib $(VIEWS_DIR)/ports_tt.tsv &: $(MODEL_INPUTS) $(VIEWS_DIR)/views.sdc
	@$(REQUIRE_PNR)
	@$(call run_model,tt,$(TT_LIBS),$(VIEWS_DIR)/views.sdc)

# top check of the shift models
# The small top of check-top, built from the shift ports, on the shift clocks and
# budgets, one corner a session. Ports without a clocked arc in shift are wired
# straight to the top.
TOP_SHIFT_INPUTS = $(addprefix $(VIEWS_DIR)/,$(MODEL_FILES)) $(TOP_DIR)/top_shift.v flow/top_shift.tcl $(SHIFT_SDC)

# require_abstract: name of the check
require_abstract = for file in $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/outline.txt; do \
	test -f $$file || { echo "$(1): $$file is missing, so the release's views must be built first"; exit 1; }; done

$(TOP_DIR)/top_shift.v: $(VIEWS_DIR)/ports_shift_ss.tsv scripts/top_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_netlist.py --ports $< --block $(TOP) --out $@

$(TOP_DIR)/top_tt.v: $(VIEWS_DIR)/ports_tt.tsv scripts/top_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_netlist.py --ports $< --block $(TOP) --out $@

# run_top_shift: corner, Liberty model, output folder, and constraints if not the shift mode's own
define run_top_shift
mkdir -p $(3) && rm -f $(3)/top_shift_$(1).rpt $(3)/top_shift_$(1).log && TOP=$(TOP) CORNER=$(1) BLOCK_LEF=$(VIEWS_DIR)/$(TOP).lef \
	BLOCK_LIB=$(2) OUT_DIR=$(3) PORTS=$(VIEWS_DIR)/ports_shift_$(1).tsv TOP_NETLIST=$(TOP_DIR)/top_shift.v TECH_LEF=$(TECH_LEF) \
	CELL_LEF=$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef CELL_LIB=$(subst CORNER,$$(echo $(1) | tr a-z A-Z),$(TOP_FLOP_LIB)) \
	MODE_SDC=$(or $(4),$(SHIFT_SDC)) ARC_TOLERANCE=$(ARC_TOLERANCE) $(PNR) $(PNR_LOG) $(3)/top_shift_$(1).log flow/top_shift.tcl > /dev/null 2>&1
endef

check-top-shift: $(TOP_SHIFT_INPUTS)
	@$(REQUIRE_PNR)
	@$(call require_abstract,check-top-shift)
	@status=0; \
	for corner in ss ff; do \
		$(call run_top_shift,$$corner,$(VIEWS_DIR)/$(TOP)_shift_$$corner.lib,$(TOP_DIR)) || status=1; \
		cat $(TOP_DIR)/top_shift_$$corner.rpt 2>/dev/null || { echo "check-top-shift: no report at $$corner"; status=1; }; \
		grep -h '^top check' $(TOP_DIR)/top_shift_$$corner.log || { echo "check-top-shift: the $$corner run did not finish"; status=1; }; \
	done; \
	exit $$status

# bad inputs: a copy of the shift SS model with the setup arc of one scan input
# 20 ps later, which must add its own fault and no other, and a copy of the
# shift constraints whose reg_clk is high for 60 ps alone, out of phase and
# below the model's pulse width
TOP_SHIFT_BAD := $(TOP_DIR)/bad_shift
TOP_SHIFT_BAD_PIN := scan_in[3]

check-top-shift-bad: $(TOP_SHIFT_INPUTS) tests/cases/top/bad_views.py
	@$(REQUIRE_PNR)
	@$(call require_abstract,check-top-shift-bad)
	@mkdir -p $(TOP_SHIFT_BAD)/arc $(TOP_SHIFT_BAD)/good $(TOP_SHIFT_BAD)/clock
	@$(PYTHON) tests/cases/top/bad_views.py --lef $(VIEWS_DIR)/$(TOP).lef --lib $(VIEWS_DIR)/$(TOP)_shift_ss.lib \
		--outline $(VIEWS_DIR)/outline.txt --pin '$(TOP_SHIFT_BAD_PIN)' --out $(TOP_SHIFT_BAD)
	@if $(call run_top_shift,ss,$(TOP_SHIFT_BAD)/$(TOP)_shift_ss.lib,$(TOP_SHIFT_BAD)/arc); then \
		echo "FAIL: the shift top check passed an edited arc"; exit 1; fi
	@grep -qF 'fault: arc: late required time of $(TOP_SHIFT_BAD_PIN) ' $(TOP_SHIFT_BAD)/arc/top_shift_ss.rpt || \
		{ echo "FAIL: the shift top check missed the edited arc"; exit 1; }
	@$(call run_top_shift,ss,$(VIEWS_DIR)/$(TOP)_shift_ss.lib,$(TOP_SHIFT_BAD)/good) || true
	@test -f $(TOP_SHIFT_BAD)/good/top_shift_ss.rpt || { echo "FAIL: the shift top check on the good model wrote no report"; exit 1; }
	@grep '^fault' $(TOP_SHIFT_BAD)/good/top_shift_ss.rpt > $(TOP_SHIFT_BAD)/good/faults.txt || true
	@! grep '^fault' $(TOP_SHIFT_BAD)/arc/top_shift_ss.rpt | grep -vxF -f $(TOP_SHIFT_BAD)/good/faults.txt | \
		grep -vF 'of $(TOP_SHIFT_BAD_PIN) ' || { echo "FAIL: other faults with the edited arc"; exit 1; }
	@sed 's/^create_clock -name reg_clk -period 10000 /&-waveform {0 60} /' $(SHIFT_SDC) > $(TOP_SHIFT_BAD)/clock/shift.sdc
	@if $(call run_top_shift,ss,$(VIEWS_DIR)/$(TOP)_shift_ss.lib,$(TOP_SHIFT_BAD)/clock,$(TOP_SHIFT_BAD)/clock/shift.sdc); then \
		echo "FAIL: the shift top check passed a short reg_clk pulse"; exit 1; fi
	@grep -q '^fault: the clocks of .* are not in phase' $(TOP_SHIFT_BAD)/clock/top_shift_ss.rpt || \
		{ echo "FAIL: the shift top check missed the clocks out of phase"; exit 1; }
	@grep -q '^fault: clock: u_block/reg_clk fails its pulse width (high)' $(TOP_SHIFT_BAD)/clock/top_shift_ss.rpt || \
		{ echo "FAIL: the shift top check missed the short reg_clk pulse"; exit 1; }
	@echo "shift top check caught both bad inputs:"
	@grep -h '^fault' $(TOP_SHIFT_BAD)/arc/top_shift_ss.rpt $(TOP_SHIFT_BAD)/clock/top_shift_ss.rpt

# the TT model on the functional top of check-top and its budgets
# flow/top.tcl as check-top runs it, with the TT ports and a netlist of its own.
check-top-tt: $(VIEWS_DIR)/$(TOP)_tt.lib $(VIEWS_DIR)/ports_tt.tsv $(TOP_DIR)/top_tt.v flow/top.tcl $(FUNC_SDC)
	@$(REQUIRE_PNR)
	@$(call require_abstract,check-top-tt)
	@status=0; \
	rm -f $(TOP_DIR)/top_tt.rpt $(TOP_DIR)/top_tt.log; \
	TOP=$(TOP) CORNER=tt BLOCK_LEF=$(VIEWS_DIR)/$(TOP).lef BLOCK_LIB=$(VIEWS_DIR)/$(TOP)_tt.lib OUT_DIR=$(TOP_DIR) \
		PORTS=$(VIEWS_DIR)/ports_tt.tsv OUTLINE=$(VIEWS_DIR)/outline.txt TOP_NETLIST=$(TOP_DIR)/top_tt.v TECH_LEF=$(TECH_LEF) \
		CELL_LEF=$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef CELL_LIB=$(subst CORNER,TT,$(TOP_FLOP_LIB)) FUNC_SDC=$(FUNC_SDC) \
		ARC_TOLERANCE=$(ARC_TOLERANCE) $(PNR) $(PNR_LOG) $(TOP_DIR)/top_tt.log flow/top.tcl > /dev/null 2>&1 || status=1; \
	cat $(TOP_DIR)/top_tt.rpt 2>/dev/null || { echo "check-top-tt: no report"; status=1; }; \
	grep -h '^top check' $(TOP_DIR)/top_tt.log || { echo "check-top-tt: the run did not finish"; status=1; }; \
	exit $$status
