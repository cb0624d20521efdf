BUILD ?= build
TOP ?= vyatka_dfu
PYTHON ?= python3
ECO_RTL_DIR ?= $(BUILD)/eco/rtl

# SRAM clock gates of release 1.1
GATE_CHECK_NETLIST ?= $(BUILD)/eco/synth/$(TOP).v
GATE_CHECK_DIR ?= $(BUILD)/eco/gates
GATE_CHECK_BUFFERS ?= BUFx* HB*
GATE_CHECK_INVERTERS ?= INVx* CKINVDCx*
GATE_CHECK_BAD_GATE ?= u_spot_sampler.u_line_buffer.u_odd_rows.u_clock_gate.u_icg
CHECK_GATES = $(PYTHON) scripts/check_clock_gates.py --top $(TOP) --macro fakeram_256x128 --macro fakeram_256x64 \
	--gate u_clock_gate.u_icg --gate-cell 'ICG*' $(foreach cell,$(GATE_CHECK_BUFFERS),--buffer '$(cell)') \
	$(foreach cell,$(GATE_CHECK_INVERTERS),--inverter '$(cell)') \
	--test-enable scan_en --count 15

.PHONY: check-eco-gates check-eco-gates-bad eco-bad-rtl

check-eco-gates:
	$(CHECK_GATES) $(GATE_CHECK_NETLIST) --report $(GATE_CHECK_DIR)/gates.txt

# One gate's ENA is moved onto its macro's we_in in a copy of the netlist, and
# the check must name that gate alone.
check-eco-gates-bad:
	$(CHECK_GATES) $(GATE_CHECK_NETLIST) --move-enable $(GATE_CHECK_BAD_GATE) --write $(GATE_CHECK_DIR)/bad/$(TOP).v
	$(CHECK_GATES) $(GATE_CHECK_DIR)/bad/$(TOP).v --report $(GATE_CHECK_DIR)/bad/gates.txt --expect-fault $(GATE_CHECK_BAD_GATE)

# A copy of the patched RTL in which the odd rows' clock gate opens on writes
# alone. The macro keeps its own chip enable, so only the gated clock changes.
ECO_BAD_RTL_DIR ?= $(BUILD)/eco/bad-rtl
ECO_BAD_RTL_FILES = $(patsubst rtl/%,$(ECO_BAD_RTL_DIR)/%,$(RTL_FILES)) $(ECO_BAD_RTL_DIR)/sram_256x128_odd.v

eco-bad-rtl: eco-rtl
	@rm -rf $(ECO_BAD_RTL_DIR) && mkdir -p $(ECO_BAD_RTL_DIR)
	@cp $(ECO_RTL_DIR)/*.v $(ECO_BAD_RTL_DIR)/
	@sed -e 's/^module sram_256x128 (/module sram_256x128_odd (/' -e 's/\.enable\( *\)(ce)/.enable\1(we)/' \
	$(ECO_RTL_DIR)/sram_256x128.v > $(ECO_BAD_RTL_DIR)/sram_256x128_odd.v
	@sed -i 's/sram_256x128 u_odd_rows/sram_256x128_odd u_odd_rows/' $(ECO_BAD_RTL_DIR)/line_buffer.v
	@grep -q '^module sram_256x128_odd' $(ECO_BAD_RTL_DIR)/sram_256x128_odd.v && \
	grep -q '\.enable *(we)' $(ECO_BAD_RTL_DIR)/sram_256x128_odd.v && \
	grep -q 'sram_256x128_odd u_odd_rows' $(ECO_BAD_RTL_DIR)/line_buffer.v || \
	{ echo "eco-bad-rtl: the patched RTL no longer has the lines that the bad copy changes"; exit 1; }
	@diff -r $(ECO_RTL_DIR) $(ECO_BAD_RTL_DIR) || true
