PYTHON ?= python3

# spare cells of release 1.2
SPARES_DEF ?= build/spares/final/vyatka_dfu.def
SPARES_NETLIST ?= build/spares/final/vyatka_dfu.v
SPARES_PLACES ?= eco/spare_needs.tsv
SPARES_LIMIT ?= 15.0
SPARES_SPAN ?= 10.0
SPARES_BAD ?= build/tests/spares
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --lefs "$(LEFS)" --notch $(NOTCH) --limit $(SPARES_LIMIT) \
	--max-group-span $(SPARES_SPAN) --places $(SPARES_PLACES)

.PHONY: check-spares check-spares-bad

# The targets read the layout as it stands and build nothing, so that SPARES_DEF
# can name another layout on the command line without redirecting the ECO stage's
# rule for it.
check-spares:
	$(CHECK_SPARES) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST)

# $(call spares_bad_case,CASE,KINDS): the copy fails with the fault line in its
# expect.txt, and with faults of KINDS alone
define spares_bad_case
	@if $(CHECK_SPARES) --def $(SPARES_BAD)/$(1)/$(notdir $(SPARES_DEF)) --netlist $(SPARES_BAD)/$(1)/$(notdir $(SPARES_NETLIST)) \
		> $(SPARES_BAD)/$(1)/check.log; then echo "FAIL: the spare check passed the $(1) copy"; exit 1; fi
	@grep -qxF -f $(SPARES_BAD)/$(1)/expect.txt $(SPARES_BAD)/$(1)/check.log || \
		{ grep '^fault' $(SPARES_BAD)/$(1)/check.log; echo "FAIL: the spare check missed: $$(cat $(SPARES_BAD)/$(1)/expect.txt)"; exit 1; }
	@! grep '^fault' $(SPARES_BAD)/$(1)/check.log | grep -vE '^fault: ($(2)):' || \
		{ echo "FAIL: the $(1) copy gave other faults as well"; exit 1; }
	@echo "$(1): $$(cat $(SPARES_BAD)/$(1)/expect.txt)"
endef

# The good layout must pass. Its three bad copies lose the group whose removal
# leaves the farthest cell out of reach, move the spare nearest the notch into
# it, and put one spare's output on the input net of a design inverter. The
# output copy also gives a fault for the design pins on that net.
check-spares-bad:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@$(CHECK_SPARES) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) > $(SPARES_BAD)/good.log || \
		{ grep '^fault' $(SPARES_BAD)/good.log; echo "FAIL: the spare check fails on the good layout"; exit 1; }
	$(PYTHON) tests/cases/spares/make_bad.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --lefs "$(LEFS)" \
		--notch $(NOTCH) --places $(SPARES_PLACES) --limit $(SPARES_LIMIT) --out $(SPARES_BAD)
	$(call spares_bad_case,deleted,reach)
	$(call spares_bad_case,notch,notch)
	$(call spares_bad_case,output,open|net)
	@echo "spare check passed the good layout and caught the three bad copies"

