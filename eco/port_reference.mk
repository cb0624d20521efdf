# The register that the port budgets count from, in releases 1.0, 1.1 and 1.2
# at SS. The records depend on the final databases alone, so that no layout stage
# runs again for them.

PORT_REFERENCE_DIR := $(BUILD)/port_reference

.PHONY: port-reference

port-reference: $(PORT_REFERENCE_DIR)/release.txt $(PORT_REFERENCE_DIR)/eco.txt $(PORT_REFERENCE_DIR)/spares.txt
	@for file in $^; do echo "$$file"; cat $$file; done

$(PORT_REFERENCE_DIR)/release.txt: $(FINAL_DIR)/final.odb $(FINAL_DIR)/$(TOP).spef flow/port_reference.tcl $(FUNC_SDC)
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(FLOW_ENV) FINAL_DB=$(FINAL_DIR)/final.odb FINAL_SPEF=$(FINAL_DIR)/$(TOP).spef \
	$(PNR) $(PNR_LOG) $(@D)/release.log flow/port_reference.tcl > /dev/null 2>&1 || { tail -20 $(@D)/release.log; exit 1; }
	@grep -E '^(reference|before extraction|extracted) ' $(@D)/release.log > $@

$(PORT_REFERENCE_DIR)/eco.txt: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/$(TOP).spef flow/port_reference.tcl $(FUNC_SDC)
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(FLOW_ENV) FINAL_DB=$(ECO_LAYOUT_DIR)/final.odb FINAL_SPEF=$(ECO_LAYOUT_DIR)/$(TOP).spef \
	$(PNR) $(PNR_LOG) $(@D)/eco.log flow/port_reference.tcl > /dev/null 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -E '^(reference|before extraction|extracted) ' $(@D)/eco.log > $@

$(PORT_REFERENCE_DIR)/spares.txt: $(SPARES_LAYOUT_DIR)/final.odb $(SPARES_LAYOUT_DIR)/$(TOP).spef flow/port_reference.tcl $(FUNC_SDC)
	@$(REQUIRE_PNR)
	@mkdir -p $(@D)
	@$(FLOW_ENV) FINAL_DB=$(SPARES_LAYOUT_DIR)/final.odb FINAL_SPEF=$(SPARES_LAYOUT_DIR)/$(TOP).spef \
	$(PNR) $(PNR_LOG) $(@D)/spares.log flow/port_reference.tcl > /dev/null 2>&1 || { tail -20 $(@D)/spares.log; exit 1; }
	@grep -E '^(reference|before extraction|extracted) ' $(@D)/spares.log > $@
