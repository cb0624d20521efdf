ifndef EQUIV
include tools/tools.mk
endif

TOP ?= vyatka_dfu
BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis libraries when the Makefile defines them, or else the slow corner
# cells and then the SRAM views.
EQUIV_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS ?= $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_LIBS ?= $(if $(LIBS),$(LIBS),$(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib)

EQUIV_SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
EQUIV_FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
EQUIV_MEMORY ?= 6

EQUIV_RUN = $(PYTHON) tools/equiv.py --top $(TOP) --libraries "$(EQUIV_LIBS)" --check-command "$(EQUIV)" \
	--threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --memory $(EQUIV_MEMORY)
EQUIV_LAYOUT = $(EQUIV_RUN) --job tools/equiv_layout.yaml --golden-netlist $(EQUIV_SYNTH_NETLIST) \
	--netlist $(EQUIV_FINAL_NETLIST) $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) --lockup-buffers

.PHONY: equiv-synth equiv-final equiv-bad

# The synthesized netlist ties the scan outputs low, as the RTL does, so they are compared.
equiv-synth: $(EQUIV_SYNTH_NETLIST)
	@$(REQUIRE_EQUIV)
	@$(REQUIRE_SYNTH)
	$(EQUIV_RUN) --job tools/equiv_rtl.yaml --rtl "$(RTL_FILES)" --reference-command "$(SYNTH_TOOL) ref" \
	--stages $(EQUIV_STAGES) --netlist $(EQUIV_SYNTH_NETLIST) --work $(EQUIV_DIR)/synth

# The routed netlist is proved equal to the synthesized one register by register,
# which with equiv-synth makes it equal to the RTL. The checker's search for
# registers straight from the RTL found no answer on some routed netlists.
equiv-final: equiv-synth $(EQUIV_FINAL_NETLIST)
	@$(REQUIRE_EQUIV)
	$(EQUIV_LAYOUT) --work $(EQUIV_DIR)/final

# One XOR2 of the routed netlist becomes an XNOR2, and the copy must not be proved equal.
equiv-bad: equiv-final
	$(EQUIV_LAYOUT) --work $(EQUIV_DIR)/bad --break-xor $(EQUIV_BAD_INSTANCE)
