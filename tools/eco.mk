# ==========================================================================
# eco.mk : ECO revision on the base layout with laypnr
# ==========================================================================

ECO_DIR        ?= $(BUILD_DIR)/rob_top_eco
SLICE_ECO_DIR  ?= $(BUILD_DIR)/rob_slice_eco
ECO_SDC        ?= constraints/rob_top_eco.sdc
ECO_THREADS    ?= 4
ECO_CPUS       ?= 0-3
ECO_HANDOFF    ?= $(BUILD_DIR)/handoff/eco

ECO_ENV        := CORNERS="$(TOP_CORNERS)" THREADS=$(ECO_THREADS) CLOCK_TREE_BUILT=1 \
                  BLOCK_VIEWS=$(abspath $(SLICE_DIR)/views/rob_slice) BASE_DB=$(TOP_DIR)/final.odb
ECO_SCRIPTS    := eco/rob_top_eco.tcl flow/common/pins.tcl $(TOP_LATE_COMMON) constraints/rob_top.sdc

.PHONY: eco eco-slice eco-top equiv-eco handoff-eco

eco: eco-slice eco-top

# --------------------------------------------------------------------------
# rob_slice: the base slice, unchanged
# --------------------------------------------------------------------------

eco-slice: $(foreach view,odb def v gds,$(SLICE_ECO_DIR)/final.$(view))

$(SLICE_ECO_DIR)/final.%: $(SLICE_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# --------------------------------------------------------------------------
# rob_top: the script runs on a copy of the routed base database
# --------------------------------------------------------------------------

eco-top: $(ECO_DIR)/final.gds $(ECO_DIR)/rob_top.pins

$(ECO_DIR)/0_base.odb: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/final.odb: $(ECO_DIR)/0_base.odb $(ECO_SCRIPTS) $(ECO_SDC) $(SLICE_LIBS)
	$(call run_session,rob_top,$(ECO_DIR),$(abspath eco/rob_top_eco.tcl),eco,$<,,$(ECO_SDC),$(ECO_ENV),taskset -c $(ECO_CPUS))

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/changed_instances.txt: $(ECO_DIR)/final.odb
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(SLICE_GDS) $(SLICE_LEF) flow/common/merge_gds.py
	@echo "layout: rob_top ECO gds"
	@$(PYTHON_EXE) flow/common/merge_gds.py --def $< --out $@ $(TOP_GDS_ARGS) > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }

$(ECO_DIR)/reports/routed.png: $(ECO_DIR)/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call draw_picture,$(ECO_DIR)/final.def,BLOCK_LEFS=$(abspath $(SLICE_LEF)) PICTURE_WIDTH=2000)

# Pin order of both revisions in one list
$(ECO_DIR)/rob_top.pins: $(TOP_DIR)/final.def $(ECO_DIR)/final.def scripts/pin_order.py
	python3 scripts/pin_order.py $(TOP_DIR)/final.def $(ECO_DIR)/final.def --revisions base eco --out $@

# --------------------------------------------------------------------------
# Equivalence and hand-off
# --------------------------------------------------------------------------

equiv-eco: $(ECO_DIR)/final.v
	$(MAKE) eqcheck-top TOP_EQ_NETLIST=$(ECO_DIR)/final.v TOP_EQ_DIR=$(or $(realpath $(ECO_DIR)),$(abspath $(ECO_DIR)))/eqcheck
	$(MAKE) eqcheck-top-fault TOP_EQ_NETLIST=$(ECO_DIR)/final.v TOP_EQ_DIR=$(or $(realpath $(ECO_DIR)),$(abspath $(ECO_DIR)))/eqcheck

# The ECO top's own abstract and timing views, each corner in a session of
# its own
ECO_VIEW_LIBS := $(foreach corner,ss ff tt,$(ECO_DIR)/views/rob_top_$(corner).lib)
ECO_FLAT_DIR  := $(BUILD_DIR)/flat_timing_eco

$(ECO_DIR)/views/rob_top_%.lib: $(ECO_DIR)/final.odb flow/top/views.tcl $(SLICE_LIBS)
	@mkdir -p $(dir $@)
	$(call run_session,rob_top,$(ECO_DIR),$(abspath flow/top/views.tcl),view_$*,$<,,$(TOP_SDC),CORNER=$* VIEW=$(abspath $@) BLOCK_VIEWS=$(abspath $(SLICE_DIR)/views/rob_slice))

$(ECO_DIR)/views/rob_top.lef: $(ECO_DIR)/views/rob_top_ss.lib

# Constraints resolved at each corner and mode, and timed against their
# source, as for the base revision
ECO_SDC_DIR    := $(ECO_DIR)/handoff_sdc
ECO_SDC_STEM   := $(ECO_SDC:.sdc=)
ECO_SDC_FILES  := $(foreach case,$(HANDOFF_SDC_CASES),$(ECO_SDC_DIR)/rob_top_eco_$(case).sdc)
ECO_SDC_CHECKS := $(ECO_SDC_FILES:.sdc=.check)

.SECONDARY: $(ECO_SDC_FILES) $(ECO_SDC_FILES:.sdc=.source.rpt) $(ECO_SDC_FILES:.sdc=.written.rpt)

.PHONY: check-handoff-sdc-eco

# The parasitics come from the flat timing rules run for the ECO's folder,
# as flat-timing and handoff-eco run them, since this make has no rule for
# them
check-handoff-sdc-eco: $(ECO_SDC_CHECKS)
	@cat $^

$(ECO_SDC_DIR)/rob_top_eco_%.sdc: $(ECO_DIR)/final.odb $(ECO_FLAT_DIR)/rob_top.spef $(ECO_SDC) constraints/rob_top.sdc \
                                  $(ECO_SDC_STEM).func.sdc $(ECO_SDC_STEM).shift.sdc flow/top/handoff_sdc.tcl \
                                  flow/top/sdc_report.tcl $(SLICE_LIBS)
	@mkdir -p $(@D)
	$(call handoff_sdc_session,$(ECO_DIR),$(ECO_FLAT_DIR)/rob_top.spef,$(ECO_SDC_STEM).$(word 1,$(subst _, ,$*)).sdc,handoff_sdc_$*,$(@:.sdc=.source.rpt),WRITTEN_SDC=$(abspath $@))

$(ECO_SDC_DIR)/rob_top_eco_%.source.rpt: $(ECO_SDC_DIR)/rob_top_eco_%.sdc
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

$(ECO_SDC_DIR)/rob_top_eco_%.written.rpt: $(ECO_SDC_DIR)/rob_top_eco_%.sdc
	$(call handoff_sdc_session,$(ECO_DIR),$(ECO_FLAT_DIR)/rob_top.spef,$<,handoff_sdc_check_$*,$@)

$(ECO_SDC_DIR)/rob_top_eco_%.check: $(ECO_SDC_DIR)/rob_top_eco_%.source.rpt $(ECO_SDC_DIR)/rob_top_eco_%.written.rpt \
                                    scripts/compare_sdc_timing.py
	$(call compare_handoff_sdc,eco,$(ECO_SDC_DIR)/rob_top_eco_$*.sdc,$<,$(word 2,$^))

# The same constraints resolved in flat timing, as for the base revision
ECO_FLAT_SDC_DIR    := $(ECO_DIR)/handoff_sdc_flat
ECO_FLAT_SDC_FILES  := $(foreach case,$(HANDOFF_SDC_CASES),$(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_$(case).sdc)
ECO_FLAT_SDC_CHECKS := $(ECO_FLAT_SDC_FILES:.sdc=.check)

.NOTINTERMEDIATE: $(ECO_FLAT_SDC_FILES)
.SECONDARY: $(ECO_FLAT_SDC_FILES:.sdc=.source.rpt) $(ECO_FLAT_SDC_FILES:.sdc=.written.rpt)

check-handoff-sdc-eco: $(ECO_FLAT_SDC_CHECKS)

$(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.sdc: $(SLICE_DIR)/final.v $(ECO_DIR)/final.v $(ECO_FLAT_DIR)/rob_slice.spef \
                                            $(ECO_FLAT_DIR)/rob_top.spef $(ECO_SDC) constraints/rob_top.sdc \
                                            $(ECO_SDC_STEM).func.sdc $(ECO_SDC_STEM).shift.sdc $(HANDOFF_SDC_FLAT_COMMON)
	@mkdir -p $(@D)
	$(call handoff_sdc_flat_session,$(ECO_DIR),$(ECO_FLAT_DIR),$(ECO_SDC_STEM).$(word 1,$(subst _, ,$*)).sdc,handoff_sdc_$*,$(@:.sdc=.source.rpt),WRITTEN_SDC=$(abspath $@))

$(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.source.rpt: $(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.sdc
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

$(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.written.rpt: $(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.sdc
	$(call handoff_sdc_flat_session,$(ECO_DIR),$(ECO_FLAT_DIR),$<,handoff_sdc_check_$*,$@)

$(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.check: $(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.source.rpt \
                                              $(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_%.written.rpt scripts/compare_sdc_timing.py
	$(call compare_handoff_sdc,eco flat,$(ECO_FLAT_SDC_DIR)/rob_top_eco_flat_$*.sdc,$<,$(word 2,$^))

# The parasitics come from the flat timing rules, run for the ECO's folder
handoff-eco: eco $(ECO_DIR)/views/rob_top.lef $(ECO_VIEW_LIBS)
	$(MAKE) $(ECO_FLAT_DIR)/rob_top.spef $(ECO_FLAT_DIR)/rob_slice.spef FLAT_DIR=$(ECO_FLAT_DIR) FLAT_TOP_DIR=$(ECO_DIR)
	$(MAKE) $(ECO_SDC_CHECKS) $(ECO_FLAT_SDC_CHECKS)
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_DIR)/final.gds $(ECO_HANDOFF)/rob_top.gds
	cp $(ECO_DIR)/final.v $(ECO_HANDOFF)/rob_top.v
	cp $(ECO_DIR)/views/rob_top.lef $(ECO_VIEW_LIBS) $(ECO_HANDOFF)/
	cp $(ECO_FLAT_DIR)/rob_top.spef $(ECO_FLAT_DIR)/rob_slice.spef $(ECO_HANDOFF)/
	cp $(ECO_DIR)/changed_instances.txt $(ECO_DIR)/rob_top.pins $(ECO_HANDOFF)/
	cp $(SLICE_ECO_DIR)/final.v $(ECO_HANDOFF)/rob_slice.v
	cp $(SLICE_LEF) $(SLICE_LIBS) $(ECO_HANDOFF)/
	cp eco/rob_top_eco.tcl $(ECO_SDC_FILES) $(ECO_FLAT_SDC_FILES) $(ECO_HANDOFF)/
	python3 scripts/pin_order.py $(SLICE_DIR)/final.def $(SLICE_ECO_DIR)/final.def --revisions base eco \
	  --out $(ECO_HANDOFF)/rob_slice.pins
	@ls $(ECO_HANDOFF)

# --------------------------------------------------------------------------
# Targets of the ECO that sign-off does not measure
# --------------------------------------------------------------------------

.PHONY: check-eco

check-eco: $(ECO_DIR)/final.def $(SLICE_ECO_DIR)/final.def
	@$(PYTHON_EXE) scripts/check_targets.py --eco --build $(BUILD_DIR)
