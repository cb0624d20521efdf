ROOT := ../../..
PYTHON ?= python3
LOG := $(ROOT)/build/tests/floorplan/bad.log

check: placed final

# The floorplan check must fail on bad.def: a cell, a row and a strap in the
# notch, a pin on the north edge and one beside the notch, a macro lying on its
# side, a flop without its scan twin and no chains.
placed:
	@mkdir -p $(dir $(LOG))
	@if $(PYTHON) $(ROOT)/scripts/check_floorplan.py --def bad.def --settings $(ROOT)/flow/setup.tcl > $(LOG); then \
		echo "FAIL: the floorplan check passed a bad layout"; exit 1; fi
	@for fault in "stray_inverter (INVx1_ASAP7_75t_R) lies in the notch" "row at y 121.500 runs past" \
		"VDD strap on M9 reaches into the notch" "flood_tvalid is on the north edge" \
		"reg_ack is on the east edge beside the notch" "stands E, not upright" "have no scan twin" \
		"chain 0 does not run"; do \
		grep -qF "$$fault" $(LOG) || { echo "FAIL: the floorplan check missed: $$fault"; exit 1; }; done
	@echo "floorplan check caught the bad layout: $$(grep -c '^FAIL' $(LOG)) faults"

# A copy of the final DEF with chains 13 and 14 crossed at their middle flops
# must fail on those two chains alone.
FINAL_DEF := $(ROOT)/build/final/vyatka_dfu.def
CHAINS := $(ROOT)/build/cts/chains.txt
CROSSED := $(ROOT)/build/tests/floorplan/crossed.def
CROSSED_LOG := $(ROOT)/build/tests/floorplan/crossed.log

final:
	@mkdir -p $(dir $(CROSSED))
	@rm -f $(CROSSED) $(CROSSED_LOG)
	@$(PYTHON) cross_chains.py --def $(FINAL_DEF) --chains $(CHAINS) --cross 13 14 --out $(CROSSED)
	@if $(PYTHON) $(ROOT)/scripts/check_floorplan.py --final-def $(CROSSED) > $(CROSSED_LOG); then \
		echo "FAIL: the floorplan check passed crossed chains in the final layout"; exit 1; fi
	@for chain in 13 14; do \
		grep -qxF "FAIL final chains: chain $$chain does not run from scan_in[$$chain] to scan_out[$$chain]" $(CROSSED_LOG) || \
		{ cat $(CROSSED_LOG); echo "FAIL: the floorplan check missed the crossing of chain $$chain"; exit 1; }; done
	@test "$$(grep -c '^FAIL' $(CROSSED_LOG))" = 2 || \
		{ grep '^FAIL' $(CROSSED_LOG); echo "FAIL: the crossed chains gave other faults as well"; exit 1; }
	@echo "floorplan check caught the crossed chains in the final layout: $$(grep -c '^FAIL' $(CROSSED_LOG)) faults"

.PHONY: check placed final
