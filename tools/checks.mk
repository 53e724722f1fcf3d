# ==========================================================================
# checks.mk : scan shift and X-propagation checks in poppy
# ==========================================================================

CHECK_DIR           ?= build/checks
CHECK_THREADS       ?= 4
CHECK_FLOW_HOME     ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_SLICE_DIR     ?= build/rob_slice
CHECK_TOP_DIR       ?= build/rob_top

SCAN_SLICE_NETLIST  ?= $(CHECK_SLICE_DIR)/final.v
SCAN_TOP_NETLIST    ?= $(CHECK_TOP_DIR)/final.v
XPROP_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
XPROP_TOP_NETLIST   ?= $(SCAN_TOP_NETLIST)

CHECK_CELLS         := $(CHECK_DIR)/cells/asap7_cells.v
CHECK_MACROS        := models/fakeregfile_128x64.v models/fakeregfile_64x64.v

# Zero-delay, four-state, from X
CHECK_POPPY          = poppy sim --cache $(CHECK_DIR)/cache --threads $(CHECK_THREADS) -nospecify \
                       rtl/rob_pkg.sv $(CHECK_CELLS) $(CHECK_MACROS)

.PHONY: check-scan check-xprop

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(CHECK_FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

# --------------------------------------------------------------------------
# Scan shift through every chain of both levels
# --------------------------------------------------------------------------

SCAN_SLICE_LISTING  ?= $(CHECK_SLICE_DIR)/scan_chains.txt
SCAN_TOP_LISTING    ?= $(CHECK_TOP_DIR)/scan_chains.txt
SCAN_BENCH          := tests/cases/scan_shift_driver.sv

# Shift for the longest listed chain and 96 cycles more
scan_cycles = `awk '/^chain/ { if ($$6 > longest) longest = $$6 } END { print longest + 96 }' $(1)`

check-scan: $(CHECK_CELLS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_SLICE_LISTING) $(SCAN_TOP_LISTING)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_POPPY) $(SCAN_SLICE_NETLIST) $(SCAN_BENCH) tests/cases/scan_shift_slice_tb.sv --top scan_shift_slice_tb \
	  +cycles=$(call scan_cycles,$(SCAN_SLICE_LISTING)) > $(CHECK_DIR)/scan_slice.log 2>&1 \
	  || echo "check-scan: the slice run exited $$?, see $(CHECK_DIR)/scan_slice.log"
	@$(CHECK_POPPY) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BENCH) tests/cases/scan_shift_top_tb.sv --top scan_shift_top_tb \
	  +cycles=$(call scan_cycles,$(SCAN_SLICE_LISTING) $(SCAN_TOP_LISTING)) > $(CHECK_DIR)/scan_top.log 2>&1 \
	  || echo "check-scan: the top run exited $$?, see $(CHECK_DIR)/scan_top.log"
	@python3 scripts/check_scan.py \
	  rob_slice:12:$(CHECK_DIR)/scan_slice.log:$(SCAN_SLICE_LISTING) \
	  rob_top:71:$(CHECK_DIR)/scan_top.log:$(SCAN_TOP_LISTING):$(SCAN_SLICE_LISTING):4

# --------------------------------------------------------------------------
# Four-state run of the top from X through both resets
# --------------------------------------------------------------------------

XPROP_CYCLES        ?= 400

check-xprop: $(CHECK_CELLS) $(XPROP_SLICE_NETLIST) $(XPROP_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_POPPY) $(XPROP_SLICE_NETLIST) $(XPROP_TOP_NETLIST) tests/cases/xprop_top_tb.sv --top xprop_top_tb \
	  +cycles=$(XPROP_CYCLES) > $(CHECK_DIR)/xprop.log 2>&1; \
	  status=$$?; grep "^xprop" $(CHECK_DIR)/xprop.log; \
	  [ $$status -eq 0 ] && grep -q "^xprop: [0-9]* passed, 0 failed" $(CHECK_DIR)/xprop.log \
	  || { echo "check-xprop: failed, see $(CHECK_DIR)/xprop.log"; exit 1; }
