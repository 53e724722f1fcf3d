# ==========================================================================
# a1.mk : checks and hand-off of revision A1
# ==========================================================================

# Revision A1 is built from A0's routed levels by the metal-only stage
# (metal.mk). Its levels share A0's constraints, chains and floorplan. The
# grade's come with GRADE set; the ECO revision's top with the variables
# that check-eco-a1 and handoff-eco-a1 set.
A1_SLICE_DIR   ?= $(BUILD_DIR)/rob_slice_a1
A1_TOP_DIR     ?= $(BUILD_DIR)/rob_top_a1
A1_NAME        ?= rob_top$(GRADE_SUFFIX)_a1
A1_TOP_SDC     ?= $(TOP_SDC)
A1_SDC_STEM    := $(A1_TOP_SDC:.sdc=)
A1_FLAT_DIR    ?= $(BUILD_DIR)/flat_timing_a1
A1_CHECK_DIR   ?= $(BUILD_DIR)/checks_a1
A1_TARGETS_DIR ?= $(BUILD_DIR)/targets_a1
A1_HANDOFF     ?= build/handoff/$(if $(GRADE),$(GRADE)_)a1
A1_SLICE_VIEWS := $(A1_SLICE_DIR)/views/rob_slice
A1_SLICE_LIBS  := $(foreach corner,ss ff tt,$(A1_SLICE_VIEWS)_$(corner).lib)
A1_BLOCK_ENV   := BLOCK_VIEWS=$(abspath $(A1_SLICE_VIEWS))
A1_NETLISTS    := NETLISTS="$(abspath $(A1_SLICE_DIR)/final.v) $(abspath $(A1_TOP_DIR)/final.v)"

# The ECO revision's A1 top holds the base's A1 slice, under the ECO
# revision's constraints, and its pins are checked as the ECO revision's
ECO_A1_VARS := A1_TOP_DIR=build/rob_top_eco_a1 A1_NAME=rob_top_eco_a1 A1_TOP_SDC=constraints/rob_top_eco.sdc \
               A1_FLAT_DIR=build/flat_timing_eco_a1 A1_CHECK_DIR=build/checks_eco_a1 \
               A1_TARGETS_DIR=build/targets_eco_a1 A1_HANDOFF=build/handoff/eco_a1 A1_ECO_PINS=build/rob_top/final.def

.PHONY: check-a1 check-handoff-sdc-a1 handoff-a1 check-eco-a1 handoff-eco-a1

check-eco-a1:
	@test -z "$(GRADE)" || { echo "check-eco-a1: the grade has no ECO revision"; exit 1; }
	$(MAKE) check-a1 $(ECO_A1_VARS)

handoff-eco-a1:
	@test -z "$(GRADE)" || { echo "handoff-eco-a1: the grade has no ECO revision"; exit 1; }
	$(MAKE) handoff-a1 $(ECO_A1_VARS)

# --------------------------------------------------------------------------
# Own checks: flat timing, scan shift, four-state run, targets, spares
# --------------------------------------------------------------------------

check-a1:
	$(MAKE) flat-timing FLAT_DIR=$(A1_FLAT_DIR) FLAT_TOP_DIR=$(A1_TOP_DIR) FLAT_SLICE_DIR=$(A1_SLICE_DIR) FLAT_SDC=$(A1_SDC_STEM)
	$(MAKE) check-scan check-xprop CHECK_DIR=$(A1_CHECK_DIR) \
	  SCAN_SLICE_NETLIST=$(A1_SLICE_DIR)/final.v SCAN_TOP_NETLIST=$(A1_TOP_DIR)/final.v
	$(MAKE) check-targets TARGETS_DIR=$(A1_TARGETS_DIR) TARGETS_SLICE_DIR=$(A1_SLICE_DIR) \
	  TARGETS_TOP_DIR=$(A1_TOP_DIR) TARGETS_BLOCK_VIEWS=$(A1_SLICE_VIEWS) TARGETS_TOP_SDC=$(A1_TOP_SDC) \
	  TARGETS_ARGS="--def slice=$(A1_SLICE_DIR)/final.def --def top=$(A1_TOP_DIR)/final.def \
	                --netlist slice=$(A1_SLICE_DIR)/final.v --netlist top=$(A1_TOP_DIR)/final.v \
	                $(if $(A1_ECO_PINS),--eco-pins $(A1_ECO_PINS))"
	$(MAKE) check-spares CHECK_DIR=$(A1_CHECK_DIR) \
	  SPARE_SLICE_DEF=$(A1_SLICE_DIR)/final.def SPARE_TOP_DEF=$(A1_TOP_DIR)/final.def
	$(MAKE) check-handoff-sdc-a1

# --------------------------------------------------------------------------
# Hand-off constraints, as for the base revision
# --------------------------------------------------------------------------

# The top's constraints are its A0 variant's. They are written from A1's
# database and parasitics with A1's slice views, and timed against their
# source.
A1_SDC_DIR          := $(A1_TOP_DIR)/handoff_sdc
A1_SDC_FILES        := $(foreach case,$(HANDOFF_SDC_CASES),$(A1_SDC_DIR)/$(A1_NAME)_$(case).sdc)
A1_SDC_CHECKS       := $(A1_SDC_FILES:.sdc=.check)
A1_FLAT_SDC_DIR     := $(A1_TOP_DIR)/handoff_sdc_flat
A1_FLAT_SDC_FILES   := $(foreach case,$(HANDOFF_SDC_CASES),$(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_$(case).sdc)
A1_FLAT_SDC_CHECKS  := $(A1_FLAT_SDC_FILES:.sdc=.check)

.NOTINTERMEDIATE: $(A1_SDC_FILES) $(A1_FLAT_SDC_FILES)
.SECONDARY: $(A1_SDC_FILES:.sdc=.source.rpt) $(A1_SDC_FILES:.sdc=.written.rpt) \
            $(A1_FLAT_SDC_FILES:.sdc=.source.rpt) $(A1_FLAT_SDC_FILES:.sdc=.written.rpt)

# The parasitics come from the flat timing rules run for A1's folders, as
# check-a1 and handoff-a1 run them
check-handoff-sdc-a1: $(A1_SDC_CHECKS) $(A1_FLAT_SDC_CHECKS)
	@cat $^

$(A1_SDC_DIR)/$(A1_NAME)_%.sdc: $(A1_TOP_DIR)/final.odb $(A1_FLAT_DIR)/rob_top.spef $(A1_TOP_SDC) $(A1_SDC_STEM).func.sdc \
                                $(A1_SDC_STEM).shift.sdc flow/top/handoff_sdc.tcl flow/top/sdc_report.tcl $(A1_SLICE_LIBS)
	@mkdir -p $(@D)
	$(call handoff_sdc_session,$(A1_TOP_DIR),$(A1_FLAT_DIR)/rob_top.spef,$(A1_SDC_STEM).$(word 1,$(subst _, ,$*)).sdc,handoff_sdc_$*,$(@:.sdc=.source.rpt),WRITTEN_SDC=$(abspath $@) $(A1_BLOCK_ENV))

$(A1_SDC_DIR)/$(A1_NAME)_%.source.rpt: $(A1_SDC_DIR)/$(A1_NAME)_%.sdc
	@test -f $@ || { echo "a1: $@ is missing"; exit 1; }

$(A1_SDC_DIR)/$(A1_NAME)_%.written.rpt: $(A1_SDC_DIR)/$(A1_NAME)_%.sdc
	$(call handoff_sdc_session,$(A1_TOP_DIR),$(A1_FLAT_DIR)/rob_top.spef,$<,handoff_sdc_check_$*,$@,$(A1_BLOCK_ENV))

$(A1_SDC_DIR)/$(A1_NAME)_%.check: $(A1_SDC_DIR)/$(A1_NAME)_%.source.rpt $(A1_SDC_DIR)/$(A1_NAME)_%.written.rpt \
                                  scripts/compare_sdc_timing.py
	$(call compare_handoff_sdc,a1,$(A1_SDC_DIR)/$(A1_NAME)_$*.sdc,$<,$(word 2,$^))

$(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.sdc: $(A1_SLICE_DIR)/final.v $(A1_TOP_DIR)/final.v $(A1_FLAT_DIR)/rob_slice.spef \
                                          $(A1_FLAT_DIR)/rob_top.spef $(A1_TOP_SDC) $(A1_SDC_STEM).func.sdc \
                                          $(A1_SDC_STEM).shift.sdc $(HANDOFF_SDC_FLAT_COMMON)
	@mkdir -p $(@D)
	$(call handoff_sdc_flat_session,$(A1_TOP_DIR),$(A1_FLAT_DIR),$(A1_SDC_STEM).$(word 1,$(subst _, ,$*)).sdc,handoff_sdc_$*,$(@:.sdc=.source.rpt),WRITTEN_SDC=$(abspath $@) $(A1_NETLISTS))

$(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.source.rpt: $(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.sdc
	@test -f $@ || { echo "a1: $@ is missing"; exit 1; }

$(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.written.rpt: $(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.sdc
	$(call handoff_sdc_flat_session,$(A1_TOP_DIR),$(A1_FLAT_DIR),$<,handoff_sdc_check_$*,$@,$(A1_NETLISTS))

$(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.check: $(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.source.rpt \
                                            $(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_%.written.rpt scripts/compare_sdc_timing.py
	$(call compare_handoff_sdc,a1 flat,$(A1_FLAT_SDC_DIR)/$(A1_NAME)_flat_$*.sdc,$<,$(word 2,$^))

# --------------------------------------------------------------------------
# Hand-off views of revision A1
# --------------------------------------------------------------------------

A1_VIEW_LIBS := $(foreach corner,ss ff tt,$(A1_TOP_DIR)/views/rob_top_$(corner).lib)

# Each corner in a session of its own; the slow one also writes the abstract
$(A1_TOP_DIR)/views/rob_top_%.lib: $(A1_TOP_DIR)/final.odb flow/top/views.tcl $(A1_SLICE_LIBS)
	@mkdir -p $(dir $@)
	$(call run_session,rob_top,$(A1_TOP_DIR),$(abspath flow/top/views.tcl),view_$*,$<,,$(TOP_SDC),CORNER=$* VIEW=$(abspath $@) $(A1_BLOCK_ENV))

$(A1_TOP_DIR)/views/rob_top.lef: $(A1_TOP_DIR)/views/rob_top_ss.lib

handoff-a1: $(A1_TOP_DIR)/final.gds $(A1_SLICE_DIR)/final.gds $(A1_TOP_DIR)/views/rob_top.lef $(A1_VIEW_LIBS) $(A1_SLICE_LIBS)
	$(MAKE) $(A1_FLAT_DIR)/rob_top.spef $(A1_FLAT_DIR)/rob_slice.spef FLAT_DIR=$(A1_FLAT_DIR) \
	  FLAT_TOP_DIR=$(A1_TOP_DIR) FLAT_SLICE_DIR=$(A1_SLICE_DIR)
	$(MAKE) $(A1_SDC_CHECKS) $(A1_FLAT_SDC_CHECKS)
	@mkdir -p $(A1_HANDOFF)
	cp $(A1_TOP_DIR)/final.gds $(A1_HANDOFF)/rob_top.gds
	cp $(A1_TOP_DIR)/final.v $(A1_HANDOFF)/rob_top.v
	cp $(A1_SLICE_DIR)/final.v $(A1_HANDOFF)/rob_slice.v
	cp $(A1_TOP_DIR)/views/rob_top.lef $(A1_VIEW_LIBS) $(A1_HANDOFF)/
	cp $(A1_SLICE_VIEWS).lef $(A1_SLICE_LIBS) $(A1_HANDOFF)/
	cp $(A1_FLAT_DIR)/rob_top.spef $(A1_FLAT_DIR)/rob_slice.spef $(A1_HANDOFF)/
	cp $(A1_SDC_FILES) $(A1_FLAT_SDC_FILES) $(A1_HANDOFF)/
	cp $(A1_SLICE_DIR)/spares_used.txt $(A1_HANDOFF)/rob_slice_spares_used.txt
	cp $(A1_TOP_DIR)/spares_used.txt $(A1_HANDOFF)/rob_top_spares_used.txt
	cp $(A1_SLICE_DIR)/reports/metal_change.rpt $(A1_HANDOFF)/rob_slice_change.rpt
	cp $(A1_TOP_DIR)/reports/metal_change.rpt $(A1_HANDOFF)/rob_top_change.rpt
	python3 scripts/pin_order.py $(A1_TOP_DIR)/final.def --out $(A1_HANDOFF)/rob_top.pins
	python3 scripts/pin_order.py $(A1_SLICE_DIR)/final.def --out $(A1_HANDOFF)/rob_slice.pins
	@ls $(A1_HANDOFF)
