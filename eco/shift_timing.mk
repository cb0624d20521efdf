# Scan shift timing at the SRAM macros, setup at SS and hold at FF, each corner in
# a session of its own, on release 1.1's final layout unless SHIFT_DB and
# SHIFT_SPEF name another.
#
# The macros' clocks pass the clock gates with SE held at 1. The flow's timer
# keeps the gate's unconditional rising arc there, so the flow's shift scenes
# time the macros. OpenSTA, and so OpenROAD, takes that arc as the default of
# the gate's two conditional falling arcs and disables it once one of their
# conditions holds, and the macros' inputs then go untimed. The sessions read
# copies of the sequential Liberty in which the gates' arcs carry no condition,
# so that the check holds with either timer.

SHIFT_TIMING_DIR ?= $(BUILD)/shift_timing
SHIFT_LIB_DIR := $(SHIFT_TIMING_DIR)/lib
SHIFT_DB ?= $(ECO_LAYOUT_DIR)/final.odb
SHIFT_SPEF ?= $(ECO_LAYOUT_DIR)/$(TOP).spef

seq_copies = $(foreach lib,$(1),$(if $(findstring /asap7sc7p5t_SEQ_,$(lib)),$(SHIFT_LIB_DIR)/$(notdir $(lib)),$(lib)))
SHIFT_SS_LIBS = $(call seq_copies,$(LIBS))
SHIFT_FF_LIBS = $(call seq_copies,$(FAST_LIBS))
SHIFT_TIMING_INPUTS = $(SHIFT_DB) $(SHIFT_SPEF) $(SHIFT_SDC) flow/shift_macros.tcl flow/setup.tcl

.PHONY: shift-macros

shift-macros: $(SHIFT_TIMING_DIR)/setup_ss.tsv $(SHIFT_TIMING_DIR)/hold_ff.tsv
	@for file in $^; do echo "$$file: $$(tail -n 1 $$file)"; done

$(SHIFT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/icg_lib_copy.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/icg_lib_copy.py $< --out $@ > /dev/null

$(SHIFT_TIMING_DIR)/setup_ss.tsv: $(SHIFT_TIMING_INPUTS) $(filter $(SHIFT_LIB_DIR)/%,$(SHIFT_SS_LIBS))
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(FLOW_ENV) LIBS="$(SHIFT_SS_LIBS)" FINAL_DB=$(SHIFT_DB) FINAL_SPEF=$(SHIFT_SPEF) CHECK=setup OUT_FILE=$@ \
	$(PNR) $(PNR_LOG) $(SHIFT_TIMING_DIR)/setup_ss.log flow/shift_macros.tcl > /dev/null 2>&1 || { tail -3 $(SHIFT_TIMING_DIR)/setup_ss.log; exit 1; }

$(SHIFT_TIMING_DIR)/hold_ff.tsv: $(SHIFT_TIMING_INPUTS) $(filter $(SHIFT_LIB_DIR)/%,$(SHIFT_FF_LIBS))
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(FLOW_ENV) LIBS="$(SHIFT_FF_LIBS)" FINAL_DB=$(SHIFT_DB) FINAL_SPEF=$(SHIFT_SPEF) CHECK=hold OUT_FILE=$@ \
	$(PNR) $(PNR_LOG) $(SHIFT_TIMING_DIR)/hold_ff.log flow/shift_macros.tcl > /dev/null 2>&1 || { tail -3 $(SHIFT_TIMING_DIR)/hold_ff.log; exit 1; }
