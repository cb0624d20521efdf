ifndef SIM
include tools/tools.mk
endif
include tools/sim.mk

BUILD ?= build
CAPTURE_DIR = $(BUILD)/capture
CAPTURE_TOP = vyatka_dfu_capture_tb
CAPTURE_TB = tb/vyatka_dfu_tb.sv tests/capture/vyatka_dfu_capture_tb.sv
CAPTURE_MODELS = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
CAPTURE_TIMEOUT ?= 300
CAPTURE_SIM = timeout $(CAPTURE_TIMEOUT) $(SIM) $(SIM_TOP) $(CAPTURE_TOP) $(SIM_TIMESCALE) $(SIM_THREADS)

# the workload run is the shortest that reaches every bank of the correction store
CAPTURE_TEST ?= workload

CAPTURE_BAD_DIR = $(CAPTURE_DIR)/bad
CAPTURE_BAD_PATCH = tests/cases/capture/late_capture.patch
CAPTURE_BAD_RTL_FILES = $(patsubst $(ECO_RTL_DIR)/%,$(CAPTURE_BAD_DIR)/rtl/%,$(ECO_RTL_FILES))
CAPTURE_BAD_MESSAGE = ^CAPTURE FAIL correction store bank [0-4] in cycle [0-9]+: loaded with its macro not enabled

.PHONY: check-capture check-capture-bad

# $(call capture_run,NAME,RTL FILES): log and exit status in $(CAPTURE_DIR)/NAME
define capture_run
	@rm -f $(CAPTURE_DIR)/$(1)/sim.log $(CAPTURE_DIR)/$(1)/status
	@mkdir -p $(CAPTURE_DIR)/$(1)
	@echo "capture check: $(1), run $(CAPTURE_TEST), log in $(CAPTURE_DIR)/$(1)/sim.log"
	@status=0; $(CAPTURE_SIM) $(CAPTURE_MODELS) $(2) $(CAPTURE_TB) +test=$(CAPTURE_TEST) \
		> $(CAPTURE_DIR)/$(1)/sim.log 2>&1 || status=$$?; echo $$status > $(CAPTURE_DIR)/$(1)/status
endef

# Both RTLs are run before either is judged. The simulator's status and the verdict line must agree, so that a
# crash, a time-out or a missing line fails the check.
check-capture: eco-rtl $(CAPTURE_TB) $(CAPTURE_MODELS) $(RTL_FILES)
	@$(REQUIRE_SIM)
	@[ -n "$(ECO_RTL_FILES)" ] || { echo "CAPTURE CHECK FAIL: no patched RTL files are defined"; exit 1; }
	$(call capture_run,rtl,$(RTL_FILES))
	$(call capture_run,eco,$(ECO_RTL_FILES))
	@failed=0; \
	for run in rtl eco; do \
		log=$(CAPTURE_DIR)/$$run/sim.log; status=$$(cat $(CAPTURE_DIR)/$$run/status); \
		echo "$$run:"; grep -E '^(BENCH|CAPTURE)' $$log | sed 's/^/  /'; \
		if [ "$$status" -eq 0 ] && grep -q '^CAPTURE CHECK PASS' $$log; then continue; fi; \
		grep -q '^CAPTURE CHECK FAIL' $$log || \
			{ tail -20 $$log; echo "CAPTURE CHECK FAIL: the simulator ended with status $$status and no verdict"; }; \
		failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-capture: every capture follows a read on both RTLs"; fi; \
	exit $$failed

# The late copy must fail on the correction store alone, with its captures after edges without chip enable.
check-capture-bad: eco-rtl $(CAPTURE_TB) $(CAPTURE_MODELS) $(CAPTURE_BAD_PATCH)
	@$(REQUIRE_SIM)
	@[ -n "$(ECO_RTL_FILES)" ] || { echo "check-capture-bad: no patched RTL files are defined"; exit 1; }
	@rm -rf $(CAPTURE_BAD_DIR) && mkdir -p $(CAPTURE_BAD_DIR)/rtl
	@cp $(ECO_RTL_FILES) $(CAPTURE_BAD_DIR)/rtl/
	@patch --quiet -p1 -d $(CAPTURE_BAD_DIR)/rtl < $(CAPTURE_BAD_PATCH) || \
		{ echo "check-capture-bad: $(CAPTURE_BAD_PATCH) does not apply to $(ECO_RTL_DIR)"; exit 1; }
	$(call capture_run,bad,$(CAPTURE_BAD_RTL_FILES))
	@log=$(CAPTURE_BAD_DIR)/sim.log; status=$$(cat $(CAPTURE_BAD_DIR)/status); \
	grep -E '^(BENCH|CAPTURE CHECK)' $$log; grep -E '^CAPTURE FAIL' $$log | head -5; \
	if [ "$$status" -ne 0 ] && grep -q '^CAPTURE CHECK FAIL' $$log && grep -Eq '$(CAPTURE_BAD_MESSAGE)' $$log && \
		! grep -E '^CAPTURE FAIL' $$log | grep -vq '^CAPTURE FAIL correction store bank'; then \
		echo "check-capture-bad: the check fails on $(CAPTURE_BAD_PATCH), as it must"; \
	else \
		echo "check-capture-bad: the check does not fail as expected on $(CAPTURE_BAD_PATCH)"; exit 1; \
	fi
