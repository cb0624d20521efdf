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

# Release 1.1 adds a clock gate before each SRAM macro. The patched RTL is proved
# equal to its synthesized netlist, and that netlist equal to release 1.0's RTL
# at every point but the macros' clock pins, which must all differ. The checker
# takes a netlist alone as the second design, so the two RTLs meet through the
# patched netlist.
EQUIV_ECO_RTL_FILES ?= $(patsubst rtl/%,$(BUILD)/eco/rtl/%,$(RTL_FILES))
EQUIV_ECO_NETLIST ?= $(BUILD)/eco/synth/$(TOP).v
EQUIV_ECO_STAGES ?= $(BUILD)/eco/synth/stages
EQUIV_ECO_BUDGET ?= 900
EQUIV_ECO_PINS ?= fakeram_256x128/clk fakeram_256x64/clk
EQUIV_ECO_PIN_COUNT ?= 15
EQUIV_ECO_BAD_PIN ?= u_spot_sampler.u_line_buffer.u_odd_rows.u_macro.ce_in=we_in

EQUIV_ECO_RUN = $(PYTHON) tools/equiv.py --top $(TOP) --libraries "$(EQUIV_LIBS)" --check-command "$(EQUIV)" \
	--threads $(EQUIV_THREADS) --budget $(EQUIV_ECO_BUDGET) --memory $(EQUIV_MEMORY) \
	--reference-command "$(SYNTH_TOOL) ref" --stages $(EQUIV_ECO_STAGES) --netlist $(EQUIV_ECO_NETLIST)
EQUIV_ECO_RELEASED = $(EQUIV_ECO_RUN) --job tools/equiv_eco.yaml --rtl "$(RTL_FILES)" \
	$(foreach pin,$(EQUIV_ECO_PINS),--unmatched $(pin)) --unmatched-count $(EQUIV_ECO_PIN_COUNT)

.PHONY: equiv-eco-rtl equiv-eco-rtl-bad

equiv-eco-rtl: $(EQUIV_ECO_NETLIST)
	@$(REQUIRE_EQUIV)
	@$(REQUIRE_SYNTH)
	$(EQUIV_ECO_RUN) --job tools/equiv_rtl.yaml --rtl "$(EQUIV_ECO_RTL_FILES)" --work $(EQUIV_DIR)/eco-rtl/patched
	$(EQUIV_ECO_RELEASED) --work $(EQUIV_DIR)/eco-rtl/released
	@echo "unmatched points:" && cat $(EQUIV_DIR)/eco-rtl/released/unmatched.txt

# Two bad inputs, each of which must fail: the patched RTL with one gate opened
# by another signal (eco-bad-rtl in tests/eco.mk) against the patched netlist,
# and a copy of the netlist in which one macro's ce_in takes its we_in net.
equiv-eco-rtl-bad: eco-bad-rtl $(EQUIV_ECO_NETLIST)
	@$(REQUIRE_EQUIV)
	@$(REQUIRE_SYNTH)
	$(EQUIV_ECO_RUN) --job tools/equiv_rtl.yaml --rtl "$(ECO_BAD_RTL_FILES)" --expect-difference \
	--work $(EQUIV_DIR)/eco-rtl-bad/patched
	$(EQUIV_ECO_RELEASED) --break-pin $(EQUIV_ECO_BAD_PIN) --work $(EQUIV_DIR)/eco-rtl-bad/released
