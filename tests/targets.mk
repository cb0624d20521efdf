# The defaults follow the Makefile's names, so that this file also runs alone
# with make -f tests/targets.mk.
PYTHON ?= python3
FINAL_DEF ?= build/final/vyatka_dfu.def
PLACED_DEF ?= build/place/placed.def
CLOCK_REPORT ?= build/final/clock.rpt

CHECK_TARGETS = $(PYTHON) scripts/check_targets.py
TARGET_CASES := tests/cases/targets
TARGET_RUNS := build/tests/targets

.PHONY: check-targets check-targets-bad

check-targets:
	$(CHECK_TARGETS) --def $(FINAL_DEF) --placed-def $(PLACED_DEF) --clock-report $(CLOCK_REPORT)

# bad inputs
# Each case must fail with every fault listed for it. The good case must pass,
# so that each bad case is known to fail for its own faults.
LAYOUT_FAULTS := "1 utilization: 96.8% over the L core" "2 slvt: 50.0% of 8 standard cells" \
	"3 clusters: g_cluster[1].u_solver_cluster has a bounding box" "3 clusters: the bounding boxes of the two clusters overlap" \
	"depth_tvalid is on the west edge, not the south edge" "scan_out[0] is on the north edge" "test_mode is in no group" \
	"reg_ack lies on an edge of the notch" "reg_irq lies on an edge of the notch" "reg_req is not placed" \
	"u_spot_table.u_macro stands S" "reach M8, such as on net core_clk" "reach M9, such as on net reg_ack" \
	"supply net VSS is on M1, M9" "special net spare_strap (SIGNAL) reaches M8" "via or layer VIA2X is defined in neither"
SKEW_FAULTS := "the flops of reg_clk spread over 90.7 ps at the fast corner"
INSERTION_FAULTS := "insertion delay of core_clk is 478.9 ps at the slow corner"
TRUNCATED_FAULTS := "no figures for the flops of reg_clk at the fast corner"
GARBLED_FAULTS := "line 7 of $(TARGET_RUNS)/garbled.rpt is not understood"
SUM_FAULTS := "the spread of core_clk at line 9 of $(TARGET_RUNS)/sum.rpt does not add up"
MISSING_FAULTS := "$(TARGET_RUNS)/missing.rpt is missing"
NO_DEF_FAULTS := "$(TARGET_RUNS)/missing.def or the LEF files"

GOOD_TARGETS := --def $(TARGET_CASES)/good.def --placed-def $(TARGET_CASES)/good.def --clock-report $(TARGET_CASES)/clock.rpt
GOOD_LAYOUT := --def $(TARGET_CASES)/good.def --placed-def $(TARGET_CASES)/good.def

# case name, arguments, faults
define expect_faults
	@if $(CHECK_TARGETS) $(2) > $(TARGET_RUNS)/$(1).log; then echo "FAIL: the target check passed the $(1) case"; exit 1; fi
	@for fault in $(3); do grep '^FAIL' $(TARGET_RUNS)/$(1).log | grep -qF -- "$$fault" || \
		{ echo "FAIL: the target check missed in the $(1) case: $$fault"; exit 1; }; done
	@echo "target check caught the $(1) case: $$(grep -c '^FAIL' $(TARGET_RUNS)/$(1).log) faults"
endef

check-targets-bad:
	@mkdir -p $(TARGET_RUNS)
	@$(CHECK_TARGETS) $(GOOD_TARGETS) > $(TARGET_RUNS)/good.log || \
		{ cat $(TARGET_RUNS)/good.log; echo "FAIL: the target check failed the good case"; exit 1; }
	$(call expect_faults,layout,--def $(TARGET_CASES)/bad.def --placed-def $(TARGET_CASES)/bad.def --clock-report $(TARGET_CASES)/clock.rpt,$(LAYOUT_FAULTS))
	@sed -e 's/^tree reg_clk fast flops 86 earliest 179.8 latest 183.6 mean 181.7 spread 3.8/tree reg_clk fast flops 86 earliest 92.9 latest 183.6 mean 150.2 spread 90.7/' \
		$(TARGET_CASES)/clock.rpt > $(TARGET_RUNS)/skew.rpt
	$(call expect_faults,skew,$(GOOD_LAYOUT) --clock-report $(TARGET_RUNS)/skew.rpt,$(SKEW_FAULTS))
	@sed -e 's/latest 354.7 mean 332.4 spread 50.6/latest 478.9 mean 332.4 spread 174.8/' $(TARGET_CASES)/clock.rpt > $(TARGET_RUNS)/insertion.rpt
	$(call expect_faults,insertion,$(GOOD_LAYOUT) --clock-report $(TARGET_RUNS)/insertion.rpt,$(INSERTION_FAULTS))
	@head -n 10 $(TARGET_CASES)/clock.rpt > $(TARGET_RUNS)/truncated.rpt
	$(call expect_faults,truncated,$(GOOD_LAYOUT) --clock-report $(TARGET_RUNS)/truncated.rpt,$(TRUNCATED_FAULTS))
	@sed -e '7s/latest/last/' $(TARGET_CASES)/clock.rpt > $(TARGET_RUNS)/garbled.rpt
	$(call expect_faults,garbled,$(GOOD_LAYOUT) --clock-report $(TARGET_RUNS)/garbled.rpt,$(GARBLED_FAULTS))
	@sed -e '9s/spread 22.8/spread 12.8/' $(TARGET_CASES)/clock.rpt > $(TARGET_RUNS)/sum.rpt
	$(call expect_faults,sum,$(GOOD_LAYOUT) --clock-report $(TARGET_RUNS)/sum.rpt,$(SUM_FAULTS))
	@rm -f $(TARGET_RUNS)/missing.rpt
	$(call expect_faults,missing,$(GOOD_LAYOUT) --clock-report $(TARGET_RUNS)/missing.rpt,$(MISSING_FAULTS))
	@rm -f $(TARGET_RUNS)/missing.def
	$(call expect_faults,no-def,--def $(TARGET_RUNS)/missing.def --clock-report $(TARGET_CASES)/clock.rpt,$(NO_DEF_FAULTS))
