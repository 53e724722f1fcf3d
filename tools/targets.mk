# ==========================================================================
# targets.mk : implementation targets of the final layouts
# ==========================================================================

TARGETS_DIR    ?= $(BUILD_DIR)/targets
TARGETS_TOOL   ?= openroad
TARGETS_PLACED ?=
TARGETS_STAGE  := $(if $(TARGETS_PLACED),3_place,final)
TARGETS_FLAGS  := $(if $(TARGETS_PLACED),--placed)
TARGETS_SLICE_DIR   ?= $(SLICE_DIR)
TARGETS_TOP_DIR     ?= $(TOP_DIR)
TARGETS_BLOCK_VIEWS ?= $(SLICE_DIR)/views/rob_slice
TARGETS_TOP_SDC     ?= $(TOP_SDC)
TARGETS_ARGS        ?=

.PHONY: check-targets

# Clock arrival at both corners: $(1) design, $(2) its build folder, $(3)
# mode SDC, $(4) environment. A session that fails leaves no report, and
# the check then fails on it.
define targets_clocks
	@rm -f $(TARGETS_DIR)/$(1)_clocks.txt
	@env FLOW_HOME=$(FLOW_HOME) THREADS=4 DEF=$(abspath $(2)/$(TARGETS_STAGE).def) \
	  ROUTED=$(if $(TARGETS_PLACED),0,1) SPEF=$(abspath $(TARGETS_DIR)/$(1).spef) \
	  MODE_SDC=$(abspath $(3)) CLOCK_REPORT=$(abspath $(TARGETS_DIR)/$(1)_clocks.txt) $(4) \
	  $(TARGETS_TOOL) -no_init -exit scripts/check_targets.tcl > $(TARGETS_DIR)/logs/$(1)_clocks.log 2>&1 \
	  || { echo "check-targets: $(1) clock session failed, see $(TARGETS_DIR)/logs/$(1)_clocks.log"; \
	       tail -3 $(TARGETS_DIR)/logs/$(1)_clocks.log; }
endef

check-targets:
	@mkdir -p $(TARGETS_DIR)/logs
	$(call targets_clocks,rob_slice,$(TARGETS_SLICE_DIR),$(SLICE_SDC:.sdc=.func.sdc))
	$(call targets_clocks,rob_top,$(TARGETS_TOP_DIR),$(TARGETS_TOP_SDC:.sdc=.func.sdc),\
	  BLOCK_LEFS=$(abspath $(SLICE_LEF)) BLOCK_VIEWS=$(abspath $(TARGETS_BLOCK_VIEWS)))
	@$(PYTHON_EXE) scripts/check_targets.py --build $(BUILD_DIR) --clock-reports $(TARGETS_DIR) $(TARGETS_FLAGS) $(TARGETS_ARGS)
