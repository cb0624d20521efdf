ifndef SIM
include tools/tools.mk
endif
include tools/sim.mk

BUILD ?= build
PYTHON ?= python3
GATE_NETLIST ?= build/final/vyatka_dfu.v
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_TIMEOUT ?= 120

RESET_DIR = $(BUILD)/reset
RESET_TOP = vyatka_dfu_reset_tb
RESET_TB = tb/reset/vyatka_dfu_reset_tb.sv
RESET_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_MODELS = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
RESET_BAD_CASE = tests/cases/reset_never
RESET_SIM = timeout $(RESET_TIMEOUT) $(SIM) $(SIM_TOP) $(RESET_TOP) $(SIM_TIMESCALE) $(SIM_THREADS)

# The simulator's status and the verdict line must agree, so that a crash, a time-out or a
# missing line fails the check.
define reset_verdict
	grep -E '^(UNKNOWN|STIMULUS|CHECK|INFO|RESET CHECK)' $(1) || true; \
	if [ "$$status" -eq 0 ] && grep -q '^RESET CHECK PASS' $(1); then exit 0; fi; \
	grep -q '^RESET CHECK FAIL' $(1) || { tail -20 $(1); echo "RESET CHECK FAIL: the simulator ended with status $$status and no verdict"; }; \
	exit 1
endef

.PHONY: check-reset check-reset-rtl check-reset-gates check-reset-bad

check-reset: check-reset-rtl check-reset-gates check-reset-bad

check-reset-rtl: $(RESET_TB) $(RESET_MODELS) $(RESET_RTL)
	@$(REQUIRE_SIM)
	@mkdir -p $(RESET_DIR)
	@status=0; $(RESET_SIM) $(SIM_DEFINE) RESET_TB_RTL $(RESET_MODELS) $(RESET_RTL) $(RESET_TB) \
		> $(RESET_DIR)/rtl.log 2>&1 || status=$$?; \
	$(call reset_verdict,$(RESET_DIR)/rtl.log)

# The kit has RVT models alone, so the netlist's LVT and SLVT cells are renamed to RVT in a copy.
# The kit's ICGx1 is taken out of its models because tb/models holds the one for this simulator.
check-reset-gates: $(RESET_TB) $(RESET_MODELS) $(GATE_NETLIST)
	@$(REQUIRE_SIM)
	@mkdir -p $(RESET_DIR)
	@cell_models="$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)"; \
	if [ -z "$$cell_models" ]; then echo "RESET CHECK FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; fi; \
	awk '/^module ICGx1_ASAP7_75t_R[ (]/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' $$cell_models \
		> $(RESET_DIR)/cells.v
	@sed -E 's/^(\s+\w+_ASAP7_75t_)(L|SL) /\1R /' $(GATE_NETLIST) > $(RESET_DIR)/netlist.v
	@status=0; $(RESET_SIM) $(SIM_UNTIMED) $(RESET_DIR)/cells.v $(RESET_MODELS) $(RESET_DIR)/netlist.v $(RESET_TB) \
		> $(RESET_DIR)/gates.log 2>&1 || status=$$?; \
	$(call reset_verdict,$(RESET_DIR)/gates.log)

# resets never asserted: the check must fail, and name every output in unknown.txt
check-reset-bad: $(RESET_TB) $(RESET_MODELS) $(RESET_RTL) $(RESET_BAD_CASE)/plusargs.f $(RESET_BAD_CASE)/unknown.txt
	@$(REQUIRE_SIM)
	@mkdir -p $(RESET_DIR)
	@status=0; $(RESET_SIM) $(SIM_DEFINE) RESET_TB_RTL $(SIM_OPTION_FILE) $(RESET_BAD_CASE)/plusargs.f \
		$(RESET_MODELS) $(RESET_RTL) $(RESET_TB) > $(RESET_DIR)/bad.log 2>&1 || status=$$?; \
	grep -E '^(UNKNOWN|RESET CHECK)' $(RESET_DIR)/bad.log; \
	missing=0; \
	for output in $$(cat $(RESET_BAD_CASE)/unknown.txt); do \
		grep -q "^UNKNOWN $$output " $(RESET_DIR)/bad.log || { echo "not reported unknown: $$output"; missing=1; }; \
	done; \
	if [ "$$status" -ne 0 ] && [ "$$missing" -eq 0 ] && grep -q '^RESET CHECK FAIL' $(RESET_DIR)/bad.log; then \
		echo "check-reset-bad: the check fails on $(RESET_BAD_CASE), as it must"; \
	else \
		echo "check-reset-bad: the check does not fail as expected on $(RESET_BAD_CASE)"; exit 1; \
	fi
