ifndef SIM
include tools/tools.mk
endif
include tools/sim.mk

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CHAINS ?= build/cts/chains.txt
SCAN_DIR ?= build/scan
SCAN_BREAKS ?= tests/cases/scan/breaks.txt
# further options of scripts/scan_chains.py, such as a mapping report whose flops it splices in
SCAN_CHAINS_OPTIONS ?=
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 300
SCAN_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SCAN_BENCH := tb/scan/scan_shift_tb.sv

# The Makefile's NETLIST is the synthesis netlist, so the scan targets set their
# own, which the command line can still override.
check-scan check-scan-bad: NETLIST = build/final/vyatka_dfu.v

.PHONY: check-scan check-scan-bad

# $(call scan_setup,DIR): cell models and chain expectations for $(NETLIST)
define scan_setup
	@$(REQUIRE_SIM)
	@mkdir -p $(1)
	@rm -f $(1)/cells.v $(1)/expect.txt $(1)/shift.log $(1)/shift.status
	$(PYTHON) scripts/gate_models.py --netlist $(NETLIST) --kit $(CELL_MODEL_DIR) --models $(SCAN_MODELS) --out $(1)/cells.v
	$(PYTHON) scripts/scan_chains.py --chains $(CHAINS) --netlist $(NETLIST) --out $(1)/expect.txt $(SCAN_CHAINS_OPTIONS) > $(1)/chains.log
endef

# $(call scan_shift,DIR,NETLIST): the simulator's exit status goes to DIR/shift.status
define scan_shift
	@echo "scan shift: $(2), log in $(1)/shift.log"
	@timeout $(SCAN_TIMEOUT) $(SIM) $(SIM_TOP) scan_shift_tb $(SIM_UNTIMED) $(SIM_THREADS) $(1)/cells.v $(SCAN_MODELS) \
		$(2) $(SCAN_BENCH) +chains=$(1)/expect.txt +seed=$(SCAN_SEED) > $(1)/shift.log 2>&1; echo $$? > $(1)/shift.status
endef

check-scan:
	$(call scan_setup,$(SCAN_DIR))
	$(call scan_shift,$(SCAN_DIR),$(NETLIST))
	@grep -E '^(chain |scan shift: (PASS|FAIL))' $(SCAN_DIR)/shift.log || tail -20 $(SCAN_DIR)/shift.log
	@status=$$(cat $(SCAN_DIR)/shift.status); \
	if [ "$$status" = 0 ] && grep -q '^scan shift: PASS' $(SCAN_DIR)/shift.log; then exit 0; fi; \
	grep -q '^scan shift: FAIL' $(SCAN_DIR)/shift.log || \
		echo "scan shift: FAIL, the simulator ended with status $$status and no verdict"; \
	exit 1

# The broken copy must fail on exactly the chains that the breaks file names.
check-scan-bad:
	$(call scan_setup,$(SCAN_DIR)/bad)
	$(PYTHON) scripts/scan_break.py --netlist $(NETLIST) --chains $(CHAINS) --expect $(SCAN_DIR)/bad/expect.txt \
		--breaks $(SCAN_BREAKS) --out $(SCAN_DIR)/bad/$(notdir $(NETLIST)) --report $(SCAN_DIR)/bad/patterns.txt
	$(call scan_shift,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/$(notdir $(NETLIST)))
	@if [ "$$(cat $(SCAN_DIR)/bad/shift.status)" = 0 ]; then \
		echo "FAIL: the scan check passed a netlist with broken chains"; exit 1; fi
	@while read -r pattern; do \
		grep -qE "$$pattern" $(SCAN_DIR)/bad/shift.log || { echo "FAIL: the scan check did not report: $$pattern"; exit 1; }; \
	done < $(SCAN_DIR)/bad/patterns.txt
	@echo "scan check caught the broken chains: $$(grep -E '^chain .*FAIL' $(SCAN_DIR)/bad/shift.log | cut -d: -f1 | tr '\n' ' ')"
