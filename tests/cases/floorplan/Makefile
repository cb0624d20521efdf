# The floorplan check must fail on this layout: a cell, a row and a strap in the
# notch, a pin on the north edge and one beside the notch, a macro lying on its
# side, a flop without its scan twin and no chains.
ROOT := ../../..
PYTHON ?= python3
LOG := $(ROOT)/build/tests/floorplan/bad.log

check:
	@mkdir -p $(dir $(LOG))
	@if $(PYTHON) $(ROOT)/scripts/check_floorplan.py --def bad.def --settings $(ROOT)/flow/setup.tcl > $(LOG); then \
		echo "FAIL: the floorplan check passed a bad layout"; exit 1; fi
	@for fault in "stray_inverter (INVx1_ASAP7_75t_R) lies in the notch" "row at y 121.500 runs past" \
		"VDD strap on M9 reaches into the notch" "flood_tvalid is on the north edge" \
		"reg_ack is on the east edge beside the notch" "stands E, not upright" "have no scan twin" \
		"chain 0 does not run"; do \
		grep -qF "$$fault" $(LOG) || { echo "FAIL: the floorplan check missed: $$fault"; exit 1; }; done
	@echo "floorplan check caught the bad layout: $$(grep -c '^FAIL' $(LOG)) faults"
