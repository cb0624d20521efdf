# Frame benches of release 2.1: cut frames back to back (frame_cuts_tb, on one
# and on two clusters) and spot words around a frame's first pixel
# (spot_edge_tb). Both see the block at its ports alone. The bad input is the RTL
# of releases 1.3 and 2.0, on which every run must fail on the fault it is for.

FRAMES_DIR := $(BUILD)/frames
FRAMES_TIMEOUT ?= 900
FRAMES_PERIOD := 0.769
FRAMES_CUTS_FILES := tests/frames/frame_cuts_tb.sv
FRAMES_EDGE_FILES := tests/frames/spot_edge_tb.sv

# the interface's bound on a frame after cut frames, 307,264 + 3 x 1,271 x 48 / CLUSTERS
FRAME_BOUND_2 := 398776
FRAME_BOUND_1 := 490288

.PHONY: bench-frames bench-frames-bad

# $(call frames_build,NAME,TOP MODULE,RTL FOLDER,BENCH FILES,OPTIONS)
define frames_build
	mkdir -p $(FRAMES_DIR) && $(UNIT_VERILATOR) --top-module $(2) $(5) -Mdir $(FRAMES_DIR)/$(1) $(SIM_MODELS) \
		$(patsubst rtl/%,$(3)/%,$(RTL_FILES)) $(4) > $(FRAMES_DIR)/$(1).build.log 2>&1 || \
		{ grep -E '^%Error' $(FRAMES_DIR)/$(1).build.log | head -5; echo "$@: $(1) FAILED, it does not build"; exit 1; }
endef

# $(call frames_run,LOG NAME,COMMAND): the shell's status is 0 for a run that
# ends in time with BENCH PASS as its last verdict and no error line
define frames_run
	log=$(FRAMES_DIR)/$(1).log; run_status=0; \
	timeout $(FRAMES_TIMEOUT) $(2) +period_ns=$(FRAMES_PERIOD) < /dev/null > $$log 2>&1 || run_status=$$?; \
	[ $$run_status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -Eq '^%Error|^MISMATCH' $$log
endef

FRAMES_RUNS := cuts2:cut2 cuts2:cut3 cuts1:cut2 cuts1:cut3 edge:

# $(call frames_all,RTL FOLDER,PREFIX,EXPECT): EXPECT pass or fail
define frames_all
	@$(call frames_build,$(2)cuts2,frame_cuts_tb,$(1),$(FRAMES_CUTS_FILES),-GCLUSTERS=2)
	@$(call frames_build,$(2)cuts1,frame_cuts_tb,$(1),$(FRAMES_CUTS_FILES),-GCLUSTERS=1)
	@$(call frames_build,$(2)edge,spot_edge_tb,$(1),$(FRAMES_EDGE_FILES))
	@status=0; \
	for run in $(FRAMES_RUNS); do \
		build=$${run%%:*}; test=$${run#*:}; name=$(2)$$build$${test:+_$$test}; \
		start=$$(date +%s); \
		case $$build in \
			edge) top=Vspot_edge_tb; args= ;; \
			cuts2) top=Vframe_cuts_tb; args="+test=$$test +frame_bound=$(FRAME_BOUND_2)" ;; \
			*) top=Vframe_cuts_tb; args="+test=$$test +frame_bound=$(FRAME_BOUND_1)" ;; \
		esac; \
		if $(call frames_run,$$name,$(FRAMES_DIR)/$(2)$$build/$$top $$args); then verdict=pass; else verdict=fail; fi; \
		case $$test in \
			cut2) reason='NODES_STORED rises' ;; \
			cut3) reason='NODES_ABORTED rises by 2542 over 3' ;; \
			*) reason='spot words taken after the edge' ;; \
		esac; \
		if [ $(3) = fail ] && [ $$verdict = fail ] && ! grep -q "^MISMATCH.*$$reason" $(FRAMES_DIR)/$$name.log; then \
			verdict="fail for another reason than '$$reason'"; \
		fi; \
		seconds=$$(( $$(date +%s) - start )); \
		grep -E '^frame D:' $(FRAMES_DIR)/$$name.log | head -2; \
		if [ $$verdict = $(3) ]; then \
			echo "$@: $$name $${verdict}ed as it must, in $$seconds s"; \
		else \
			grep -E '^(MISMATCH|%Error)' $(FRAMES_DIR)/$$name.log | head -5; tail -2 $(FRAMES_DIR)/$$name.log; \
			echo "$@: $$name FAILED, it $${verdict}ed in $$seconds s ($(FRAMES_DIR)/$$name.log)"; status=1; \
		fi; \
	done; \
	exit $$status
endef

bench-frames: g13-rtl
	$(call frames_all,$(G13_RTL_DIR),,pass)

bench-frames-bad: min-spots-rtl
	$(call frames_all,$(MIN_SPOTS_RTL_DIR),bad_,fail)
