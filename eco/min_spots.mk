# Release 1.3's register MIN_SPOTS, which no release applies yet. Its RTL and
# netlists size the spare cells of release 1.2: eco/min_spots.patch goes on top
# of eco/clock_gates.patch in a copy of rtl/, and the cells that the change adds
# or alters are counted in the spare cells' own types.

MIN_SPOTS_DIR := $(BUILD)/min_spots
MIN_SPOTS_RTL_DIR := $(MIN_SPOTS_DIR)/rtl
MIN_SPOTS_PATCHES := eco/clock_gates.patch eco/min_spots.patch
MIN_SPOTS_RTL_FILES = $(patsubst rtl/%,$(MIN_SPOTS_RTL_DIR)/%,$(RTL_FILES))
MIN_SPOTS_SYNTH_DIR := $(MIN_SPOTS_DIR)/synth
MIN_SPOTS_NETLIST := $(MIN_SPOTS_SYNTH_DIR)/$(TOP).v
SPARE_NEEDS ?= eco/spare_needs.tsv

.PHONY: min-spots-rtl min-spots-synth min-spots-modules spare-needs spare-needs-bad spare-needs-update spare-needs-check

# as eco-rtl: each call patches in a folder of its own, and the copy is
# rewritten only where its content changes
min-spots-rtl:
	@new=$(MIN_SPOTS_DIR)/rtl.new.$$$$; rm -rf $$new && mkdir -p $$new $(MIN_SPOTS_RTL_DIR) && cp $(RTL_FILES) $$new/ && \
	for patch in $(MIN_SPOTS_PATCHES); do \
		patch --quiet -p1 -d $$new < $$patch || { echo "min-spots-rtl: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done && \
	for f in $$new/*.v; do cmp -s $$f $(MIN_SPOTS_RTL_DIR)/$$(basename $$f) || cp $$f $(MIN_SPOTS_RTL_DIR)/; done; \
	rm -rf $$new

min-spots-synth: $(MIN_SPOTS_NETLIST)

# The inner make synthesizes into a folder of its own, where the Makefile's rule
# names the same netlist, so this rule stands in the outer make alone.
ifeq ($(SYNTH_DIR),$(BUILD)/synth)
$(MIN_SPOTS_NETLIST): min-spots-rtl
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(MIN_SPOTS_SYNTH_DIR) RTL_FILES="$(MIN_SPOTS_RTL_FILES)"
endif

# the two changed modules alone, before and after, in the spare cells' types
# DFFHQNx1 stands in for SDFHx1, which the floorplan swaps in for it, since
# synthesis maps no register to a scan flop. Constants take the kit's tie
# cells, which a metal change replaces by a tie to an existing net.
MIN_SPOTS_SPARE_TYPES := SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
	OAI22x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
MIN_SPOTS_FREE_CELLS := $(MIN_SPOTS_SPARE_TYPES) DFFHQNx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
MIN_SPOTS_LIBS := $(foreach lib,$(SS_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib)))
MIN_SPOTS_COUNT_DIR := $(MIN_SPOTS_DIR)/modules
MIN_SPOTS_SDC := eco/min_spots_modules.sdc
MIN_SPOTS_REGISTER_FILES := reg_core_registers.v
MIN_SPOTS_LOADER_FILES := solver_loader.v clock_gate.v int_to_fp.v leading_zeros.v

# $(call min_spots_module,MODULE,RELEASE,RTL FOLDER,FILES)
define min_spots_module
	@barred=$$($(PYTHON) scripts/spare_needs.py barred --keep "$(MIN_SPOTS_FREE_CELLS)" $(MIN_SPOTS_LIBS)) && \
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(MIN_SPOTS_COUNT_DIR)/$(1)_$(2) TOP=$(1) RTL_FILES="$(addprefix $(3)/,$(4))" \
		SS_LIBS="$(MIN_SPOTS_LIBS)" DONT_USE="$$barred" FUNC_SDC=$(MIN_SPOTS_SDC)
endef

min-spots-modules: eco-rtl min-spots-rtl
	$(call min_spots_module,reg_core_registers,1.1,$(ECO_RTL_DIR),$(MIN_SPOTS_REGISTER_FILES))
	$(call min_spots_module,reg_core_registers,1.3,$(MIN_SPOTS_RTL_DIR),$(MIN_SPOTS_REGISTER_FILES))
	$(call min_spots_module,solver_loader,1.1,$(ECO_RTL_DIR),$(MIN_SPOTS_LOADER_FILES))
	$(call min_spots_module,solver_loader,1.3,$(MIN_SPOTS_RTL_DIR),$(MIN_SPOTS_LOADER_FILES))

# spare needs by place and type
# Release 1.1's netlist and layout are read as they stand, so that no rule of
# release 1.1 runs again here.
MIN_SPOTS_COUNT = $(PYTHON) scripts/spare_needs.py count --libs "$(MIN_SPOTS_LIBS)" --lefs "$(CELL_LEFS)" \
	--spare-types "$(MIN_SPOTS_SPARE_TYPES)" --stand-in DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R \
	--tie-cells "TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R" --route-bits 4 --buffer-pitch 100 --route-buffer BUFx4_ASAP7_75t_R --inverter INVx1_ASAP7_75t_R \
	--def $(ECO_DEF) --before-netlist $(ECO_NETLIST) --after-netlist $(MIN_SPOTS_NETLIST)
MIN_SPOTS_COUNT_MODULES = \
	--module reg_core_registers $(MIN_SPOTS_COUNT_DIR)/reg_core_registers_1.1/reg_core_registers.v \
		$(MIN_SPOTS_COUNT_DIR)/reg_core_registers_1.3/reg_core_registers.v \
	--module solver_loader $(MIN_SPOTS_COUNT_DIR)/solver_loader_1.1/solver_loader.v \
		$(MIN_SPOTS_COUNT_DIR)/solver_loader_1.3/solver_loader.v
MIN_SPOTS_COUNT_PLACES = --source registers \
	--place registers reg_core_registers u_reg_core_registers \
	--place loader_0 solver_loader "g_cluster[0].u_solver_cluster.u_loader" \
	--place loader_1 solver_loader "g_cluster[1].u_solver_cluster.u_loader"

spare-needs: eco-synth min-spots-synth min-spots-modules scripts/spare_needs.py
	@$(MIN_SPOTS_COUNT) $(MIN_SPOTS_COUNT_MODULES) $(MIN_SPOTS_COUNT_PLACES) \
		--out $(MIN_SPOTS_DIR)/spare_needs.rst --places-out $(MIN_SPOTS_DIR)/places.tsv
	@cat $(MIN_SPOTS_DIR)/spare_needs.rst $(MIN_SPOTS_DIR)/places.tsv

# bad inputs: a place whose instance has no cell, and a module netlist that
# holds another module, must each stop the count with its own message
MIN_SPOTS_BAD_DIR := $(MIN_SPOTS_DIR)/bad

spare-needs-bad: eco-synth min-spots-synth min-spots-modules scripts/spare_needs.py
	@rm -rf $(MIN_SPOTS_BAD_DIR) && mkdir -p $(MIN_SPOTS_BAD_DIR)
	@if $(MIN_SPOTS_COUNT) $(MIN_SPOTS_COUNT_MODULES) $(MIN_SPOTS_COUNT_PLACES) \
		--place loader_2 solver_loader "g_cluster[2].u_solver_cluster.u_loader" \
		--out $(MIN_SPOTS_BAD_DIR)/place.rst --places-out $(MIN_SPOTS_BAD_DIR)/place.tsv > $(MIN_SPOTS_BAD_DIR)/place.log 2>&1; then \
		echo "FAIL: the count passed a place without cells"; exit 1; fi
	@grep -F 'no placed cell of g_cluster[2].u_solver_cluster.u_loader' $(MIN_SPOTS_BAD_DIR)/place.log || \
		{ cat $(MIN_SPOTS_BAD_DIR)/place.log; echo "FAIL: the count did not name the empty place"; exit 1; }
	@if $(MIN_SPOTS_COUNT) $(MIN_SPOTS_COUNT_PLACES) \
		--module reg_core_registers $(MIN_SPOTS_COUNT_DIR)/reg_core_registers_1.1/reg_core_registers.v \
			$(MIN_SPOTS_COUNT_DIR)/solver_loader_1.3/solver_loader.v \
		--module solver_loader $(MIN_SPOTS_COUNT_DIR)/solver_loader_1.1/solver_loader.v \
			$(MIN_SPOTS_COUNT_DIR)/solver_loader_1.3/solver_loader.v \
		--out $(MIN_SPOTS_BAD_DIR)/module.rst --places-out $(MIN_SPOTS_BAD_DIR)/module.tsv > $(MIN_SPOTS_BAD_DIR)/module.log 2>&1; then \
		echo "FAIL: the count passed a netlist without its module"; exit 1; fi
	@grep -F 'no module reg_core_registers in $(MIN_SPOTS_COUNT_DIR)/solver_loader_1.3/solver_loader.v' $(MIN_SPOTS_BAD_DIR)/module.log || \
		{ cat $(MIN_SPOTS_BAD_DIR)/module.log; echo "FAIL: the count did not name the missing module"; exit 1; }
	@if [ -e $(MIN_SPOTS_BAD_DIR)/place.tsv ] || [ -e $(MIN_SPOTS_BAD_DIR)/module.tsv ]; then \
		echo "FAIL: a refused count wrote its places"; exit 1; fi
	@echo "spare-needs-bad: the empty place and the missing module were refused"

# The spare stage reads the committed copy of the needs, so that release 1.2's
# layout does not wait for release 1.3's synthesis. The check holds the copy to
# a fresh count.
spare-needs-update: spare-needs
	@{ sed -n 1p $(MIN_SPOTS_DIR)/places.tsv | sed 's/$$/ (make spare-needs), and copied here by make spare-needs-update/'; \
		sed -n '2,$$p' $(MIN_SPOTS_DIR)/places.tsv; } > $(SPARE_NEEDS)

spare-needs-check: spare-needs
	@sed -n '2,$$p' $(MIN_SPOTS_DIR)/places.tsv > $(MIN_SPOTS_DIR)/places.fresh
	@sed -n '2,$$p' $(SPARE_NEEDS) > $(MIN_SPOTS_DIR)/places.committed
	@diff $(MIN_SPOTS_DIR)/places.fresh $(MIN_SPOTS_DIR)/places.committed || \
		{ echo "FAIL: $(SPARE_NEEDS) differs from a fresh count"; exit 1; }
	@echo "spare-needs-check: $(SPARE_NEEDS) equals a fresh count"
