# Release 2.0's timing study: the setup endpoints of a stage of the grade's
# layout at SS with slack below STUDY_MARGIN ps, sorted into the study's classes,
# with the worst path of each class. make study-1g3 reads the placed database;
# STUDY_STAGE, STUDY_DB and STUDY_MARGIN name another stage and margin.

STUDY_STAGE ?= place
STUDY_DB ?= $(G13_PLACED_DB)
# endpoints below this slack are listed: 5% of the period at placement, where
# the clocks are ideal
STUDY_MARGIN ?= 38
# a final stage's SPEF, and other constraints, such as another release's
STUDY_SPEF ?=
STUDY_SDC ?= $(G13_FUNC_SDC)
STUDY_DIR := $(G13_DIR)/study/$(STUDY_STAGE)
STUDY_CLOCKS_BUILT := $(if $(filter place,$(STUDY_STAGE)),0,1)

.PHONY: study-1g3 study-1g3-classes-bad

study-1g3: $(STUDY_DB) scripts/timing_classes.py flow/study_paths.tcl
	@$(REQUIRE_PNR)
	@mkdir -p $(STUDY_DIR)
	@$(G13_ENV) SDC=$(STUDY_SDC) SPEF=$(STUDY_SPEF) DB=$(STUDY_DB) OUT_DIR=$(STUDY_DIR) STEP=ends SLACK_MAX=$(STUDY_MARGIN) CLOCKS_BUILT=$(STUDY_CLOCKS_BUILT) \
	$(PNR) $(PNR_LOG) $(STUDY_DIR)/ends.log flow/study_paths.tcl > /dev/null 2>&1 || { tail -20 $(STUDY_DIR)/ends.log; exit 1; }
	$(PYTHON) scripts/timing_classes.py classify --ends $(STUDY_DIR)/ends.tsv --out $(STUDY_DIR)/classes.tsv \
		--pairs $(STUDY_DIR)/worst_pairs.tsv --margin $(STUDY_MARGIN)
	@$(G13_ENV) SDC=$(STUDY_SDC) SPEF=$(STUDY_SPEF) DB=$(STUDY_DB) OUT_DIR=$(STUDY_DIR) STEP=paths CLOCKS_BUILT=$(STUDY_CLOCKS_BUILT) \
	$(PNR) $(PNR_LOG) $(STUDY_DIR)/paths.log flow/study_paths.tcl > /dev/null 2>&1 || { tail -20 $(STUDY_DIR)/paths.log; exit 1; }
	$(PYTHON) scripts/timing_classes.py summary --classes $(STUDY_DIR)/classes.tsv --paths $(STUDY_DIR)/worst_paths.rpt \
		--out $(STUDY_DIR)/study.rst --margin $(STUDY_MARGIN)

# an unparsed slack must fail the sort
study-1g3-classes-bad:
	@mkdir -p $(G13_DIR)/study/bad
	@printf 'start\tend\tslack_ps\tstart_clock\tend_clock\nu_a/QN\tu_b/D\tnot-a-number\tcore_clk\tcore_clk\n' > $(G13_DIR)/study/bad/ends.tsv
	@if $(PYTHON) scripts/timing_classes.py classify --ends $(G13_DIR)/study/bad/ends.tsv --out $(G13_DIR)/study/bad/classes.tsv \
		--pairs $(G13_DIR)/study/bad/pairs.tsv > $(G13_DIR)/study/bad/log 2>&1; then \
		echo "study-1g3-classes-bad: an unparsed slack passed"; exit 1; \
	else echo "study-1g3-classes-bad: failed as it must: $$(tail -1 $(G13_DIR)/study/bad/log)"; fi
