# The flow check must fail on these reports: unrouted nets, a setup miss that
# pending does not list, two unconstrained endpoints and a router short. The
# third endpoint is an unread input, which may stay untimed, and the shift hold
# miss is listed in pending, so both must pass.
ROOT := ../../..
PYTHON ?= python3
LOG := $(ROOT)/build/tests/flow/bad.log

check:
	@mkdir -p $(dir $(LOG))
	@if $(PYTHON) $(ROOT)/scripts/check_flow.py --checks checks.rpt --setup check_setup_func.rpt check_setup_shift.rpt \
		--drc drc.rpt --pending pending > $(LOG); then \
		echo "FAIL: the flow check passed bad reports"; exit 1; fi
	@for line in "fault: unrouted_nets: 3" "fault: setup slack -4.2 ps in func at SS" \
		"fault: check_setup_func.rpt: 2 gaps, such as depth_tvalid" \
		"fault: router DRC: 1 violations" "note: hold slack -7.2 ps in shift at FF"; do \
		grep -qF "$$line" $(LOG) || { echo "FAIL: the flow check missed: $$line"; exit 1; }; done
	@echo "flow check caught the bad reports: $$(grep -c '^fault' $(LOG)) faults"
