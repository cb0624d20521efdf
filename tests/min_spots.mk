# Release 1.3: MIN_SPOTS at 0, 2, 6 and 15, and written in mid-frame. Each is a model case that the locked
# top-level bench runs from tests/min_spots/vyatka_dfu_min_spots_tb.sv on the patched RTL of eco/min_spots.mk.

BUILD ?= build
PYTHON ?= python3
MIN_SPOTS_DIR ?= $(BUILD)/min_spots
MIN_SPOTS_RTL_DIR ?= $(MIN_SPOTS_DIR)/rtl
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
SIM_MODELS ?= tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

MIN_SPOTS_BENCH_DIR := $(BUILD)/min_spots_bench
MIN_SPOTS_BENCH_TOP := vyatka_dfu_min_spots_tb
MIN_SPOTS_BENCH_TIMEOUT ?= 120
MIN_SPOTS_BENCH_FILES := tb/vyatka_dfu_tb.sv tests/min_spots/vyatka_dfu_min_spots_tb.sv
MIN_SPOTS_CASES := min_spots_0 min_spots_2 min_spots_6 min_spots_15 min_spots_write
MIN_SPOTS_DESIGN_FILES = $(patsubst rtl/%,$(1)/%,$(RTL_FILES))

.PHONY: bench-min-spots bench-min-spots-bad min-spots-cases-check min-spots-cases-check-bad

# $(call min_spots_build,NAME,RTL FOLDER)
define min_spots_build
	@mkdir -p $(MIN_SPOTS_BENCH_DIR)
	@$(UNIT_VERILATOR) --top-module $(MIN_SPOTS_BENCH_TOP) -Mdir $(MIN_SPOTS_BENCH_DIR)/$(1) $(SIM_MODELS) \
		$(call MIN_SPOTS_DESIGN_FILES,$(2)) $(MIN_SPOTS_BENCH_FILES) > $(MIN_SPOTS_BENCH_DIR)/$(1).build.log 2>&1 || \
		{ tail -20 $(MIN_SPOTS_BENCH_DIR)/$(1).build.log; echo "$@: FAILED, the bench does not build on $(2)"; exit 1; }
endef

# $(call min_spots_run,BUILD NAME,CASES FOLDER,CASE): the run's log is LOG; the shell's status is 0 for a pass
# alone, a run that ends in time with BENCH PASS as its last verdict, no error, and for the write its result line
define min_spots_run
	log=$(MIN_SPOTS_BENCH_DIR)/$(1)_$(3).log; status=0; write=; [ $(3) != min_spots_write ] || write=+min_spots_write; \
	timeout $(MIN_SPOTS_BENCH_TIMEOUT) $(MIN_SPOTS_BENCH_DIR)/$(1)/V$(MIN_SPOTS_BENCH_TOP) +test=sparse +cases=$(2)/$(3) \
		$$write +period_ns=0.833 > $$log 2>&1 || status=$$?; \
	[ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log && \
		{ [ $(3) != min_spots_write ] || grep -q '^WRITE the first node' $$log; }
endef

bench-min-spots: min-spots-rtl
	$(call min_spots_build,good,$(MIN_SPOTS_RTL_DIR))
	@failed=""; \
	for case in $(MIN_SPOTS_CASES); do \
		if $(call min_spots_run,good,tests/cases,$$case); then verdict=passed; else verdict=FAILED; failed="$$failed $$case"; fi; \
		grep -E '^(MISMATCH|WRITE|BENCH|%Error)' $$log | head -12; \
		echo "$$case: $$verdict (status $$status, $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAILED:$$failed"; exit 1; fi; \
	echo "$@: every case passed on $(MIN_SPOTS_RTL_DIR)"

# Bad inputs: a copy of the patched RTL whose loaders still compare the count with the constant 6, on which the
# cases at 2 and the write must fail, and on the good RTL a copy of the case at 0 that expects one more node in
# NODES_PIVOT, and a copy of the write's case that gives node 0 a wrong outcome under the old value.
MIN_SPOTS_BENCH_BAD := $(MIN_SPOTS_BENCH_DIR)/bad
MIN_SPOTS_BENCH_BAD_RTL := $(MIN_SPOTS_BENCH_BAD)/rtl
MIN_SPOTS_BENCH_BAD_CASES := $(MIN_SPOTS_BENCH_BAD)/cases

# $(call min_spots_expect_fail,BUILD NAME,CASES FOLDER,CASE,LINE THAT THE RUN MUST PRINT)
define min_spots_expect_fail
	@if $(call min_spots_run,$(1),$(2),$(3)); then echo "$@: FAILED, $(3) passed on $(1)"; exit 1; fi; \
	grep -E '^(MISMATCH|WRITE|BENCH)' $$log | head -4; \
	grep -qE '$(4)' $$log || { echo "$@: FAILED, $(3) on $(1) did not print: $(4)"; exit 1; }; \
	echo "$(3) on $(1): failed as it must"
endef

bench-min-spots-bad: min-spots-rtl
	@rm -rf $(MIN_SPOTS_BENCH_BAD) && mkdir -p $(MIN_SPOTS_BENCH_BAD_RTL) $(MIN_SPOTS_BENCH_BAD_CASES)
	@cp $(MIN_SPOTS_RTL_DIR)/*.v $(MIN_SPOTS_BENCH_BAD_RTL)/
	@sed -i 's/node_word\[463:452\] == 12.d0 & node_word\[451:448\] < min_spots;/node_word[463:448] < 16'"'"'d6;/' \
		$(MIN_SPOTS_BENCH_BAD_RTL)/solver_loader.v
	@grep -q "waiting_sparse <= node_word\[463:448\] < 16'd6;" $(MIN_SPOTS_BENCH_BAD_RTL)/solver_loader.v || \
		{ echo "$@: FAILED, the patched loader no longer has the compare that the bad copy changes"; exit 1; }
	@cp -r tests/cases/min_spots_0 tests/cases/min_spots_write $(MIN_SPOTS_BENCH_BAD_CASES)/
	@sed -i 's/^20170000002a$$/20170000002b/' $(MIN_SPOTS_BENCH_BAD_CASES)/min_spots_0/sparse/check.hex
	@sed -i '4s/^11/10/' $(MIN_SPOTS_BENCH_BAD_CASES)/min_spots_write/sparse/window.hex
	@! diff -q tests/cases/min_spots_0/sparse/check.hex $(MIN_SPOTS_BENCH_BAD_CASES)/min_spots_0/sparse/check.hex > /dev/null && \
		! diff -q tests/cases/min_spots_write/sparse/window.hex $(MIN_SPOTS_BENCH_BAD_CASES)/min_spots_write/sparse/window.hex > /dev/null || \
		{ echo "$@: FAILED, a bad case copy is unchanged"; exit 1; }
	$(call min_spots_build,bad_rtl,$(MIN_SPOTS_BENCH_BAD_RTL))
	$(call min_spots_build,good,$(MIN_SPOTS_RTL_DIR))
	$(call min_spots_expect_fail,bad_rtl,tests/cases,min_spots_2,^MISMATCH .*register 0x015 stays at)
	$(call min_spots_expect_fail,bad_rtl,tests/cases,min_spots_write,^MISMATCH .*the word of the old value after the write)
	$(call min_spots_expect_fail,good,$(MIN_SPOTS_BENCH_BAD_CASES),min_spots_0,^MISMATCH .*register 0x017 stays at)
	$(call min_spots_expect_fail,good,$(MIN_SPOTS_BENCH_BAD_CASES),min_spots_write,^MISMATCH .*fit no switch)
	@echo "$@: the bench failed on the constant compare and on both bad cases"

# the new cases regenerated into the build folder must equal the committed ones, which MIN_SPOTS_COMMITTED
# holds; the bad target gives it a copy with one expected counter changed
MIN_SPOTS_COMMITTED ?= tests/cases

min-spots-cases-check:
	@rm -rf $(MIN_SPOTS_BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(MIN_SPOTS_BENCH_DIR)/cases min_spots
	@for case in $(MIN_SPOTS_CASES); do \
		diff -r $(MIN_SPOTS_COMMITTED)/$$case $(MIN_SPOTS_BENCH_DIR)/cases/$$case || \
			{ echo "$@: FAILED, $$case differs from its generator"; exit 1; }; \
	done; \
	echo "$@: $(MIN_SPOTS_CASES) equal their generator"

min-spots-cases-check-bad:
	@rm -rf $(MIN_SPOTS_BENCH_DIR)/committed && mkdir -p $(MIN_SPOTS_BENCH_DIR)/committed
	@cp -r $(foreach case,$(MIN_SPOTS_CASES),tests/cases/$(case)) $(MIN_SPOTS_BENCH_DIR)/committed/
	@sed -i 's/^20170000002a$$/20170000002b/' $(MIN_SPOTS_BENCH_DIR)/committed/min_spots_0/sparse/check.hex
	@if $(MAKE) --no-print-directory min-spots-cases-check MIN_SPOTS_COMMITTED=$(MIN_SPOTS_BENCH_DIR)/committed \
		> $(MIN_SPOTS_BENCH_DIR)/committed.log 2>&1; then echo "$@: FAILED, a changed case passed"; exit 1; fi
	@grep -F 'min_spots_0 differs from its generator' $(MIN_SPOTS_BENCH_DIR)/committed.log || \
		{ tail -5 $(MIN_SPOTS_BENCH_DIR)/committed.log; echo "$@: FAILED, the check did not name min_spots_0"; exit 1; }
	@echo "$@: the changed case was refused"
