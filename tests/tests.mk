UNIT_DIR = $(BUILD)/units
UNIT_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

FP_UNIT_RTL := rtl/leading_zeros.v rtl/fp_multiplier.v rtl/fp_fma.v rtl/fp_addcmp.v rtl/fp_recip_seed.v \
	rtl/int_to_fp.v rtl/fp_to_fixed.v
CLUSTER_UNIT_RTL := rtl/clock_gate.v $(FP_UNIT_RTL) rtl/solver_schedule.v rtl/solver_sequencer.v \
	rtl/solver_regfile.v rtl/solver_loader.v rtl/solver_store.v rtl/solver_burst.v rtl/solver_cluster.v
SAMPLER_UNIT_RTL := rtl/spot_sampler.v rtl/spot_table.v rtl/sampler_dot_queue.v rtl/line_buffer.v \
	rtl/sample_window.v rtl/weighted_mean.v rtl/clock_gate.v rtl/sram_256x64.v rtl/sram_256x128.v
ACCUM_UNIT_RTL := rtl/spot_accumulator.v rtl/spot_fifo.v rtl/accum_node_walk.v rtl/bspline_weight.v \
	rtl/moment_update.v rtl/moment_banks.v rtl/band_manager.v rtl/clock_gate.v rtl/sram_256x128.v
APPLY_UNIT_RTL := rtl/clock_gate.v rtl/sram_256x64.v rtl/correction_store.v rtl/apply_coefficients.v \
	rtl/apply_datapath.v rtl/apply_output_fifo.v rtl/apply_lane.v
REG_UNIT_RTL := rtl/reset_sync.v rtl/sync_bit.v rtl/reg_port.v rtl/reg_bridge.v rtl/reg_core_registers.v
ACCUM_CASES := edges random dense saturate layout

.PHONY: test-model test-units test-generated unit-fp unit-cluster unit-sampler unit-accum unit-accum-wrap unit-apply unit-reg

test-model:
	$(PYTHON) -m pytest -q model

# generated files must match their generators
test-generated:
	$(PYTHON) scripts/solver_schedule.py --check
	$(PYTHON) tests/unit/fp_vectors.py --out $(UNIT_DIR)/fp_cases
	diff -r tests/cases/fp $(UNIT_DIR)/fp_cases

test-units: unit-fp unit-cluster unit-sampler unit-accum unit-accum-wrap unit-apply unit-reg

unit-fp:
	mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --top-module fp_units_tb -Mdir $(UNIT_DIR)/fp $(FP_UNIT_RTL) tb/unit/fp_units_tb.sv > $(UNIT_DIR)/fp.build.log 2>&1
	$(UNIT_DIR)/fp/Vfp_units_tb +cases=tests/cases/fp

unit-cluster:
	mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --top-module tb -Mdir $(UNIT_DIR)/cluster $(SIM_MODELS) $(CLUSTER_UNIT_RTL) tb/unit/solver_cluster_tb.sv > $(UNIT_DIR)/cluster.build.log 2>&1
	$(UNIT_DIR)/cluster/Vtb +verilator+seed+1

unit-sampler:
	mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --top-module spot_sampler_tb -Mdir $(UNIT_DIR)/sampler $(SIM_MODELS) $(SAMPLER_UNIT_RTL) tb/unit/spot_sampler_tb.sv > $(UNIT_DIR)/sampler.build.log 2>&1
	$(UNIT_DIR)/sampler/Vspot_sampler_tb +verilator+seed+1

unit-accum:
	mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --top-module spot_accumulator_tb -Mdir $(UNIT_DIR)/accum $(SIM_MODELS) $(ACCUM_UNIT_RTL) tb/unit/spot_accumulator_tb.sv > $(UNIT_DIR)/accum.build.log 2>&1
	set -e; for case in $(ACCUM_CASES); do \
		$(PYTHON) tests/unit/accumulator_vectors.py tests/cases/accum/$$case.txt $(UNIT_DIR)/accum_cases/$$case; \
		$(UNIT_DIR)/accum/Vspot_accumulator_tb +case=$(UNIT_DIR)/accum_cases/$$case +cluster_gap=0; \
	done

# frames back to back across the band's wrap, at one and two clusters that each take a node every 48 cycles,
# then with one cluster that takes a node every 160 cycles, which the spots of row 0 overtake
unit-accum-wrap:
	mkdir -p $(UNIT_DIR)
	$(PYTHON) tests/unit/accumulator_vectors.py tests/cases/accum/wrap.txt $(UNIT_DIR)/accum_cases/wrap
	$(PYTHON) tests/unit/accumulator_vectors.py tests/cases/accum/wrap_slow.txt $(UNIT_DIR)/accum_cases/wrap_slow
	set -e; for clusters in 1 2; do \
		$(UNIT_VERILATOR) --top-module spot_accumulator_tb -GCLUSTERS=$$clusters -Mdir $(UNIT_DIR)/accum_wrap$$clusters $(SIM_MODELS) \
			$(ACCUM_UNIT_RTL) tb/unit/spot_accumulator_tb.sv > $(UNIT_DIR)/accum_wrap$$clusters.build.log 2>&1; \
		$(UNIT_DIR)/accum_wrap$$clusters/Vspot_accumulator_tb +case=$(UNIT_DIR)/accum_cases/wrap +cluster_rate=48; \
	done
	$(UNIT_DIR)/accum_wrap1/Vspot_accumulator_tb +case=$(UNIT_DIR)/accum_cases/wrap_slow +cluster_rate=160

unit-apply:
	mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --top-module apply_lane_tb -Mdir $(UNIT_DIR)/apply $(SIM_MODELS) $(APPLY_UNIT_RTL) tb/unit/apply_lane_tb.sv > $(UNIT_DIR)/apply.build.log 2>&1
	$(UNIT_DIR)/apply/Vapply_lane_tb +seed=1

unit-reg:
	mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --top-module reg_port_tb -Mdir $(UNIT_DIR)/reg $(REG_UNIT_RTL) tb/unit/reg_port_tb.sv > $(UNIT_DIR)/reg.build.log 2>&1
	$(UNIT_DIR)/reg/Vreg_port_tb +seed=1

# the top-level testbench's wrap run, with a watch on the band, the spot FIFO and the column compare of node row 0
BENCH_DIR = $(BUILD)/bench
BENCH_TIMEOUT ?= 120
BENCH_FILES = $(SIM_MODELS) $(filter-out rtl/vyatka_dfu.v,$(RTL_FILES)) tb/vyatka_dfu_tb.sv tb/wrap_probe.sv

# $(call bench_wrap,NAME,TOP FILE): a failed build, a time-out, a missing verdict or a compare that never held fails the target
define bench_wrap
	@mkdir -p $(BENCH_DIR)/$(1)
	@$(UNIT_VERILATOR) --top-module vyatka_dfu_wrap_probe -Mdir $(BENCH_DIR)/$(1) $(2) $(BENCH_FILES) \
		> $(BENCH_DIR)/$(1).build.log 2>&1 || { tail -20 $(BENCH_DIR)/$(1).build.log; exit 1; }
	@status=0; timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/$(1)/Vvyatka_dfu_wrap_probe +test=wrap +period_ns=0.833 \
		> $(BENCH_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(WRAP|second frame|MISMATCH|BENCH)' $(BENCH_DIR)/$(1).log; \
	if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(BENCH_DIR)/$(1).log | tail -1)" != "BENCH PASS" ]; then \
		echo "$@: FAILED, the run ended with status $$status and without BENCH PASS"; exit 1; \
	elif ! grep -Eq '^WRAP .*held by the column compare in [1-9]' $(BENCH_DIR)/$(1).log; then \
		echo "$@: FAILED, no walk of node row 0 waited at the column compare"; exit 1; \
	else \
		echo "$@: the second frame is within 307,264 cycles, and a spot waited at the column compare"; \
	fi
endef

.PHONY: bench-wrap bench-wrap-one-cluster

bench-wrap:
	$(call bench_wrap,wrap,rtl/vyatka_dfu.v)

# the same run with one solver cluster, from a copy of the top with its CLUSTERS default set to 1
bench-wrap-one-cluster:
	@mkdir -p $(BENCH_DIR)
	@sed 's/^  parameter CLUSTERS = 2$$/  parameter CLUSTERS = 1/' rtl/vyatka_dfu.v > $(BENCH_DIR)/vyatka_dfu_one_cluster.v
	@grep -q '^  parameter CLUSTERS = 1$$' $(BENCH_DIR)/vyatka_dfu_one_cluster.v || \
		{ echo "bench-wrap-one-cluster: FAILED, no CLUSTERS default found in rtl/vyatka_dfu.v"; exit 1; }
	$(call bench_wrap,wrap_one_cluster,$(BENCH_DIR)/vyatka_dfu_one_cluster.v)
