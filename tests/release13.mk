# Release 1.3: the locked benches on the patched RTL of eco/min_spots.mk, the cluster bench with
# MIN_SPOTS held at its reset value, and the register-port bench of MIN_SPOTS

RELEASE13_DIR := $(BUILD)/release13
RELEASE13_TIMEOUT ?= 300
RELEASE13_RTL = $(patsubst rtl/%,$(MIN_SPOTS_RTL_DIR)/%,$(1))

# the design description of release 1.3, for its sign-off configuration
.PHONY: min-spots-design

min-spots-design: min-spots-rtl $(MIN_SPOTS_DIR)/design.json

$(MIN_SPOTS_DIR)/design.json: design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json,sys; d=json.load(open("design.json")); d["files"]=[f.replace("rtl/","$(MIN_SPOTS_RTL_DIR)/",1) for f in d["files"]]; json.dump(d,open("$@","w"),indent=2)'

# $(call release13_build,NAME,TOP MODULE,FILES,OPTIONS)
define release13_build
	mkdir -p $(RELEASE13_DIR) && $(UNIT_VERILATOR) --top-module $(2) $(4) -Mdir $(RELEASE13_DIR)/$(1) $(3) > $(RELEASE13_DIR)/$(1).build.log 2>&1 || \
		{ grep -E '^%Error' $(RELEASE13_DIR)/$(1).build.log | head -5; echo "$@: $(1) FAILED, it does not build"; exit 1; }
endef

# verdicts of the top-level and the unit benches
RELEASE13_BENCH_PASS := ^BENCH PASS$$
RELEASE13_BENCH_FAIL := ^BENCH FAIL|^%Error|^FATAL|^ERROR
RELEASE13_UNIT_PASS := (^|: )[1-9][0-9]* passed, 0 failed$$
RELEASE13_UNIT_FAIL := [1-9][0-9]* failed$$|^%Error|^FATAL

# $(call release13_run,LOG NAME,COMMAND,PASS PATTERN,FAIL PATTERN[,SECONDS])
# A run passes on status 0 with its pass line, and without a fail line, within RELEASE13_TIMEOUT seconds.
define release13_run
	start=$$(date +%s); status=0; \
	timeout $(or $(5),$(RELEASE13_TIMEOUT)) $(2) < /dev/null > $(RELEASE13_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
		echo "$@: $(1) FAILED, timed out after $(or $(5),$(RELEASE13_TIMEOUT)) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -Eq '$(3)' $(RELEASE13_DIR)/$(1).log || grep -Eq '$(4)' $(RELEASE13_DIR)/$(1).log; then \
		grep -E '$(4)' $(RELEASE13_DIR)/$(1).log | head -5; tail -3 $(RELEASE13_DIR)/$(1).log; \
		echo "$@: $(1) FAILED, status $$status, in $$seconds s"; exit 1; \
	else \
		echo "$@: $(1) passed in $$seconds s"; \
	fi
endef

.PHONY: bench-1.3 bench-1.3-top bench-1.3-state bench-1.3-reset bench-1.3-units bench-1.3-fp bench-1.3-cluster \
	bench-1.3-sampler bench-1.3-accum bench-1.3-accum-wrap bench-1.3-apply bench-1.3-reg bench-reg-min-spots \
	bench-1.3-bad bench-1.3-cluster-bad bench-1.3-holder-bad bench-1.3-top-bad bench-reg-min-spots-bad

# every step runs, and the target fails if any did
RELEASE13_STEPS := bench-1.3-top bench-1.3-state bench-1.3-reset bench-1.3-units bench-1.3-cluster bench-reg-min-spots bench-1.3-write-hold
RELEASE13_UNIT_STEPS := bench-1.3-fp bench-1.3-sampler bench-1.3-accum bench-1.3-accum-wrap bench-1.3-apply bench-1.3-reg

define release13_steps
	@status=0; \
	for step in $(1); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			echo "$@: $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "$@: $$step FAILED in $$(( $$(date +%s) - start )) s"; status=1; \
		fi; \
	done; \
	exit $$status
endef

bench-1.3:
	$(call release13_steps,$(RELEASE13_STEPS))

bench-1.3-units:
	$(call release13_steps,$(RELEASE13_UNIT_STEPS))

# top-level bench, every run of design.json with the first clock's period last, as sign-off runs it
RELEASE13_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RELEASE13_PLUSARGS := $(RELEASE13_DIR)/plusargs.txt

$(RELEASE13_PLUSARGS): design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

bench-1.3-top: min-spots-rtl $(RELEASE13_PLUSARGS)
	@$(call release13_build,top,vyatka_dfu_tb,$(SIM_MODELS) $(MIN_SPOTS_RTL_FILES) tb/vyatka_dfu_tb.sv)
	@status=0; runs=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[=,]/_/g'); runs=$$((runs + 1)); \
		( $(call release13_run,top_$$name,$(RELEASE13_DIR)/top/Vvyatka_dfu_tb $$plusargs +period_ns=$(RELEASE13_PERIOD),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL)) ) \
			|| status=1; \
	done < $(RELEASE13_PLUSARGS); \
	if [ $$runs -eq 0 ]; then echo "$@: FAILED, no runs in design.json"; exit 1; fi; \
	echo "$@: $$runs runs"; exit $$status

# the state bench, as the extra bench of sign-off's configurations
bench-1.3-state: min-spots-rtl
	@$(call release13_build,state,vyatka_dfu_state_tb,$(SIM_MODELS) $(MIN_SPOTS_RTL_FILES) tb/vyatka_dfu_tb.sv tb/vyatka_dfu_state_tb.sv)
	@$(call release13_run,state_test_workload,$(RELEASE13_DIR)/state/Vvyatka_dfu_state_tb +test=workload +period_ns=$(RELEASE13_PERIOD),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL))

bench-1.3-reset: min-spots-rtl
	@$(MAKE) --no-print-directory check-reset-rtl RESET_RTL="$(MIN_SPOTS_RTL_FILES)" RESET_DIR=$(RELEASE13_DIR)/reset

# unit benches on the patched copies of their files
bench-1.3-fp: min-spots-rtl
	@$(call release13_build,fp,fp_units_tb,$(call RELEASE13_RTL,$(FP_UNIT_RTL)) tb/unit/fp_units_tb.sv)
	@$(call release13_run,fp,$(RELEASE13_DIR)/fp/Vfp_units_tb +cases=tests/cases/fp,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL))

bench-1.3-sampler: min-spots-rtl
	@$(call release13_build,sampler,spot_sampler_tb,$(SIM_MODELS) $(call RELEASE13_RTL,$(SAMPLER_UNIT_RTL)) tb/unit/spot_sampler_tb.sv)
	@$(call release13_run,sampler,$(RELEASE13_DIR)/sampler/Vspot_sampler_tb +verilator+seed+1,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL))

bench-1.3-accum: min-spots-rtl
	@$(call release13_build,accum,spot_accumulator_tb,$(SIM_MODELS) $(call RELEASE13_RTL,$(ACCUM_UNIT_RTL)) tb/unit/spot_accumulator_tb.sv)
	@status=0; \
	for case in $(ACCUM_CASES); do \
		$(PYTHON) tests/unit/accumulator_vectors.py tests/cases/accum/$$case.txt $(RELEASE13_DIR)/accum_cases/$$case || \
			{ echo "$@: FAILED, no vectors for $$case"; exit 1; }; \
		( $(call release13_run,accum_$$case,$(RELEASE13_DIR)/accum/Vspot_accumulator_tb +case=$(RELEASE13_DIR)/accum_cases/$$case +cluster_gap=0,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL)) ) || status=1; \
	done; \
	exit $$status

# frames across the band's wrap at one and two clusters, then one slow cluster, as unit-accum-wrap runs them
bench-1.3-accum-wrap: min-spots-rtl
	@mkdir -p $(RELEASE13_DIR)
	$(PYTHON) tests/unit/accumulator_vectors.py tests/cases/accum/wrap.txt $(RELEASE13_DIR)/accum_cases/wrap
	$(PYTHON) tests/unit/accumulator_vectors.py tests/cases/accum/wrap_slow.txt $(RELEASE13_DIR)/accum_cases/wrap_slow
	@$(call release13_build,accum_wrap1,spot_accumulator_tb,$(SIM_MODELS) $(call RELEASE13_RTL,$(ACCUM_UNIT_RTL)) tb/unit/spot_accumulator_tb.sv,-GCLUSTERS=1)
	@$(call release13_build,accum_wrap2,spot_accumulator_tb,$(SIM_MODELS) $(call RELEASE13_RTL,$(ACCUM_UNIT_RTL)) tb/unit/spot_accumulator_tb.sv,-GCLUSTERS=2)
	@status=0; \
	for clusters in 1 2; do \
		( $(call release13_run,accum_wrap$$clusters,$(RELEASE13_DIR)/accum_wrap$$clusters/Vspot_accumulator_tb +case=$(RELEASE13_DIR)/accum_cases/wrap +cluster_rate=48,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL)) ) || status=1; \
	done; \
	( $(call release13_run,accum_wrap1_slow,$(RELEASE13_DIR)/accum_wrap1/Vspot_accumulator_tb +case=$(RELEASE13_DIR)/accum_cases/wrap_slow +cluster_rate=160,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL)) ) || status=1; \
	exit $$status

bench-1.3-apply: min-spots-rtl
	@$(call release13_build,apply,apply_lane_tb,$(SIM_MODELS) $(call RELEASE13_RTL,$(APPLY_UNIT_RTL)) tb/unit/apply_lane_tb.sv)
	@$(call release13_run,apply,$(RELEASE13_DIR)/apply/Vapply_lane_tb +seed=1,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL))

bench-1.3-reg: min-spots-rtl
	@$(call release13_build,reg,reg_port_tb,$(call RELEASE13_RTL,$(REG_UNIT_RTL)) tb/unit/reg_port_tb.sv)
	@$(call release13_run,reg,$(RELEASE13_DIR)/reg/Vreg_port_tb +seed=1,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL))

# The locked cluster bench connects no min_spots. A module bound into solver_cluster holds the input at its
# reset value of 6, in Verilator as unit-cluster builds the bench, and in the simulator.
RELEASE13_HOLDER := tests/release13/min_spots_after_reset.sv
RELEASE13_CLUSTER_FILES = $(SIM_MODELS) $(call RELEASE13_RTL,$(CLUSTER_UNIT_RTL)) tb/unit/solver_cluster_tb.sv
RELEASE13_SIM = $(SIM) $(SIM_TIMESCALE) $(SIM_THREADS)

bench-1.3-cluster: min-spots-rtl
	@$(REQUIRE_SIM)
	@$(call release13_build,cluster,tb,$(RELEASE13_CLUSTER_FILES) $(RELEASE13_HOLDER))
	@$(call release13_run,cluster,$(RELEASE13_DIR)/cluster/Vtb +verilator+seed+1,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL))
	@$(call release13_run,cluster_sim,$(RELEASE13_SIM) $(SIM_TOP) tb $(RELEASE13_CLUSTER_FILES) $(RELEASE13_HOLDER),$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL))

# register-port bench of MIN_SPOTS on the whole block, in Verilator as sign-off builds a bench, and in the simulator
RELEASE13_REG_TB := tests/release13/min_spots_reg_tb.sv
RELEASE13_REG_RUN = +test=min_spots +period_ns=$(RELEASE13_PERIOD)

bench-reg-min-spots: min-spots-rtl
	@$(REQUIRE_SIM)
	@$(call release13_build,min_spots_reg,min_spots_reg_tb,$(SIM_MODELS) $(MIN_SPOTS_RTL_FILES) $(RELEASE13_REG_TB))
	@$(call release13_run,min_spots_reg,$(RELEASE13_DIR)/min_spots_reg/Vmin_spots_reg_tb $(RELEASE13_REG_RUN),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL))
	@$(call release13_run,min_spots_reg_sim,$(RELEASE13_SIM) $(SIM_TOP) min_spots_reg_tb $(SIM_MODELS) $(MIN_SPOTS_RTL_FILES) $(RELEASE13_REG_TB) $(RELEASE13_REG_RUN),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL))

# bad inputs
bench-1.3-bad:
	$(call release13_steps,bench-1.3-cluster-bad bench-1.3-holder-bad bench-1.3-top-bad bench-reg-min-spots-bad)

# $(call release13_must_fail,RUN NAME,MESSAGE): the run failed, and its log holds the message
define release13_must_fail
	grep -Fq '$(2)' $(RELEASE13_DIR)/$(1).log || { tail -5 $(RELEASE13_DIR)/$(1).log; echo "$@: FAILED, $(1) does not report '$(2)'"; exit 1; }; \
	echo "$@: $(1) fails as it must, with: $$(grep -F -m1 '$(2)' $(RELEASE13_DIR)/$(1).log)"
endef

# the cluster bench without the holder, where the open input reads 0 and a sparse node goes to the solver
RELEASE13_CLUSTER_MISS := event 0, expected 2

bench-1.3-cluster-bad: min-spots-rtl
	@$(REQUIRE_SIM)
	@$(call release13_build,cluster_open,tb,$(RELEASE13_CLUSTER_FILES))
	@if ( $(call release13_run,cluster_open,$(RELEASE13_DIR)/cluster_open/Vtb +verilator+seed+1,$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL)) ); then \
		echo "$@: FAILED, the cluster bench passed with min_spots open"; exit 1; fi
	@$(call release13_must_fail,cluster_open,$(RELEASE13_CLUSTER_MISS))
	@if ( $(call release13_run,cluster_open_sim,$(RELEASE13_SIM) $(SIM_TOP) tb $(RELEASE13_CLUSTER_FILES),$(RELEASE13_UNIT_PASS),$(RELEASE13_UNIT_FAIL)) ); then \
		echo "$@: FAILED, the cluster bench passed in the simulator with min_spots open"; exit 1; fi
	@$(call release13_must_fail,cluster_open_sim,$(RELEASE13_CLUSTER_MISS))

# the holder on release 1.1's cluster, which has no min_spots, must stop the build
RELEASE13_HOLDER_MISS := min_spots

bench-1.3-holder-bad: eco-rtl
	@if ( $(call release13_build,cluster_1.1,tb,$(SIM_MODELS) $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(CLUSTER_UNIT_RTL)) \
		tb/unit/solver_cluster_tb.sv $(RELEASE13_HOLDER)) ); then echo "$@: FAILED, the holder builds without a min_spots input"; exit 1; fi
	@grep -E '^%Error.*$(RELEASE13_HOLDER_MISS)' $(RELEASE13_DIR)/cluster_1.1.build.log | head -1 | grep . || \
		{ echo "$@: FAILED, the build error does not name $(RELEASE13_HOLDER_MISS)"; exit 1; }
	@echo "$@: the holder does not build on release 1.1's cluster, as it must"

# the workload run stopped after one second must fail
bench-1.3-top-bad: min-spots-rtl
	@$(call release13_build,top,vyatka_dfu_tb,$(SIM_MODELS) $(MIN_SPOTS_RTL_FILES) tb/vyatka_dfu_tb.sv)
	@if ( $(call release13_run,top_short,$(RELEASE13_DIR)/top/Vvyatka_dfu_tb +test=workload +period_ns=$(RELEASE13_PERIOD),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL),1) ) \
		> $(RELEASE13_DIR)/top_short.out; then cat $(RELEASE13_DIR)/top_short.out; echo "$@: FAILED, the run cut short passed"; exit 1; fi
	@cat $(RELEASE13_DIR)/top_short.out
	@grep -q 'timed out' $(RELEASE13_DIR)/top_short.out || { echo "$@: FAILED, no time-out reported"; exit 1; }

# The register bench must fail on release 1.1's RTL, which has no MIN_SPOTS, and on a copy of release 1.3's in
# which the write of MIN_SPOTS ignores address bit 10, so that a write at 0x409 reaches it.
RELEASE13_RESET_MISS := reset value: 0x009 reads 00000000, expected 00000006
RELEASE13_DECODE_MISS := MIN_SPOTS after a write at 0x409
RELEASE13_DECODE_DIR := $(RELEASE13_DIR)/decode_rtl
RELEASE13_DECODE_FILES = $(patsubst rtl/%,$(RELEASE13_DECODE_DIR)/%,$(RTL_FILES))

bench-reg-min-spots-bad: eco-rtl min-spots-rtl
	@$(call release13_build,min_spots_reg_1.1,min_spots_reg_tb,$(SIM_MODELS) $(ECO_RTL_FILES) $(RELEASE13_REG_TB))
	@if ( $(call release13_run,min_spots_reg_1.1,$(RELEASE13_DIR)/min_spots_reg_1.1/Vmin_spots_reg_tb $(RELEASE13_REG_RUN),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL)) ); then \
		echo "$@: FAILED, the register bench passed on release 1.1"; exit 1; fi
	@$(call release13_must_fail,min_spots_reg_1.1,$(RELEASE13_RESET_MISS))
	@rm -rf $(RELEASE13_DECODE_DIR) && mkdir -p $(RELEASE13_DECODE_DIR) && cp $(MIN_SPOTS_RTL_DIR)/*.v $(RELEASE13_DECODE_DIR)/
	@sed -i -e 's/^      case (access_addr)$$/      casez (access_addr)/' -e "s/^        MIN_SPOTS_ADDR: begin$$/        12'b0?00_0000_1001: begin/" \
		$(RELEASE13_DECODE_DIR)/reg_core_registers.v
	@grep -q '^      casez (access_addr)$$' $(RELEASE13_DECODE_DIR)/reg_core_registers.v && \
	grep -q "^        12'b0?00_0000_1001: begin$$" $(RELEASE13_DECODE_DIR)/reg_core_registers.v || \
		{ echo "$@: FAILED, the patched RTL no longer has the lines that the bad copy changes"; exit 1; }
	@diff $(MIN_SPOTS_RTL_DIR)/reg_core_registers.v $(RELEASE13_DECODE_DIR)/reg_core_registers.v || true
	@$(call release13_build,min_spots_reg_decode,min_spots_reg_tb,$(SIM_MODELS) $(RELEASE13_DECODE_FILES) $(RELEASE13_REG_TB))
	@if ( $(call release13_run,min_spots_reg_decode,$(RELEASE13_DIR)/min_spots_reg_decode/Vmin_spots_reg_tb $(RELEASE13_REG_RUN),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL)) ); then \
		echo "$@: FAILED, the register bench passed with a decode on eleven bits"; exit 1; fi
	@$(call release13_must_fail,min_spots_reg_decode,$(RELEASE13_DECODE_MISS))

# the register port's write word holds for the cycle before each write, which the multicycle paths into
# MIN_SPOTS rest on: the locked top-level bench's register-heavy runs on release 1.3's RTL, with a bound check
.PHONY: bench-1.3-write-hold bench-1.3-write-hold-bad
RELEASE13_HOLD_RUNS := workload rmw malformed reset_both
RELEASE13_HOLD_CHECK := tests/release13/bridge_write_hold.sv

# $(call release13_hold,NAME,RTL FILES)
define release13_hold
	@$(call release13_build,$(1),vyatka_dfu_tb,$(SIM_MODELS) $(2) tb/vyatka_dfu_tb.sv $(RELEASE13_HOLD_CHECK))
	@status=0; \
	for run in $(RELEASE13_HOLD_RUNS); do \
		( $(call release13_run,$(1)_$$run,$(RELEASE13_DIR)/$(1)/Vvyatka_dfu_tb +test=$$run +period_ns=$(RELEASE13_PERIOD),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL)|WRITE HOLD FAIL) ) || status=1; \
		grep -Eq '^WRITE HOLD: [1-9][0-9]* writes' $(RELEASE13_DIR)/$(1)_$$run.log || { echo "$@: $$run checked no write"; status=1; }; \
		grep -E '^WRITE HOLD: ' $(RELEASE13_DIR)/$(1)_$$run.log; \
	done; \
	exit $$status
	@$(call release13_build,$(1)_reg,min_spots_reg_tb,$(SIM_MODELS) $(2) $(RELEASE13_REG_TB) $(RELEASE13_HOLD_CHECK))
	@$(call release13_run,$(1)_reg,$(RELEASE13_DIR)/$(1)_reg/Vmin_spots_reg_tb $(RELEASE13_REG_RUN),$(RELEASE13_BENCH_PASS),$(RELEASE13_BENCH_FAIL)|WRITE HOLD FAIL)
	@grep -E '^WRITE HOLD: [1-9][0-9]* writes' $(RELEASE13_DIR)/$(1)_reg.log || { echo "$@: the register bench checked no write"; exit 1; }
endef

bench-1.3-write-hold: min-spots-rtl
	$(call release13_hold,write_hold,$(MIN_SPOTS_RTL_FILES))

# a copy of the bridge that writes in the cycle in which it takes the request, so that the word changes under the write
RELEASE13_HOLD_BAD_DIR := $(RELEASE13_DIR)/write_hold_bad_rtl

bench-1.3-write-hold-bad: min-spots-rtl
	@rm -rf $(RELEASE13_HOLD_BAD_DIR) && mkdir -p $(RELEASE13_HOLD_BAD_DIR) && cp $(MIN_SPOTS_RTL_FILES) $(RELEASE13_HOLD_BAD_DIR)/
	@sed -i 's/access_write <= state == DECODE \& is_register \& access_we;/access_write <= state == IDLE \& request \& ~hold \& cross_we;/' $(RELEASE13_HOLD_BAD_DIR)/reg_bridge.v
	@grep -q 'access_write <= state == IDLE & request & ~hold & cross_we;' $(RELEASE13_HOLD_BAD_DIR)/reg_bridge.v || \
		{ echo "$@: the bridge no longer has the line that the bad copy changes"; exit 1; }
	@if $(MAKE) --no-print-directory bench-1.3-write-hold-copy > $(RELEASE13_DIR)/write_hold_bad.log 2>&1; then \
		cat $(RELEASE13_DIR)/write_hold_bad.log; echo "FAIL: the hold check passed a bridge that changes the word under a write"; exit 1; fi
	@grep -m1 'WRITE HOLD FAIL' $(RELEASE13_DIR)/*write_hold_bad_*.log || { cat $(RELEASE13_DIR)/write_hold_bad.log; echo "FAIL: no write was named"; exit 1; }
	@echo "$@: the bridge that changes its word under a write was refused"

.PHONY: bench-1.3-write-hold-copy
bench-1.3-write-hold-copy:
	$(call release13_hold,write_hold_bad,$(patsubst $(MIN_SPOTS_RTL_DIR)/%,$(RELEASE13_HOLD_BAD_DIR)/%,$(MIN_SPOTS_RTL_FILES)))
