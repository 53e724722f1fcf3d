# ==========================================================================
# metal.mk : metal-only change on spare cells, gatesyn and laypnr
# ==========================================================================

# 'make metal-change PROBE=rob_slice' builds the level's probe change from
# its RTL copies in tests/probes/rob_slice on the routed level
PROBE          ?= rob_slice
PROBE_RTL      ?= tests/probes/$(PROBE)
PROBE_DIR      ?= $(BUILD_DIR)/probe/$(PROBE)
PROBE_LEVEL    := $(BUILD_DIR)/$(PROBE)
PROBE_SDC      := constraints/$(PROBE).sdc
PROBE_BOX      := $(if $(filter rob_top,$(PROBE)),rob_slice)
PROBE_LAYERS   := $(if $(filter rob_top,$(PROBE)),M2-M7,M2-M6)
PROBE_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PROBE_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                    $(firstword $(sort $(wildcard $(PROBE_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
                    $(PROBE_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(PROBE_NLDM)/fakeregfile_128x64.lib $(PROBE_NLDM)/fakeregfile_64x64.lib \
                  $(if $(filter rob_top,$(PROBE)),$(SLICE_DIR)/views/rob_slice_ss.lib)
PROBE_CONES    = $(PYTHON_EXE) scripts/eco_cones.py --base $(PROBE_LEVEL)/final.v --new $(PROBE_DIR)/synth/$(PROBE).v \
                 $(foreach lib,$(PROBE_LIBS),--liberty $(lib)) --out $(PROBE_DIR)/change
PROBE_ENV      := CORNERS="ss ff" THREADS=$(ECO_THREADS) CLOCK_TREE_BUILT=1 PLAN=$(abspath $(PROBE_DIR)/change/plan.tcl) \
                  ROUTING_LAYERS=$(PROBE_LAYERS) BASE_REPORT=$(abspath $(PROBE_LEVEL)/reports/6_final_corners.rpt) \
                  $(if $(filter rob_top,$(PROBE)),BLOCK_VIEWS=$(abspath $(SLICE_DIR)/views/rob_slice))
PROBE_OUT      := $(SIGNOFF_OUT)/probe_$(PROBE)

.PHONY: metal-change probe-signoff

metal-change: $(PROBE_DIR)/final.gds

# The changed RTL's netlist, synthesized as the level's own
$(PROBE_DIR)/synth/$(PROBE).v: tools/synth.tcl $(wildcard $(PROBE_RTL)/*.sv) $(PROBE_SDC) constraints/$(PROBE).func.sdc
	@mkdir -p $(@D)
	RTL_OVERLAY=$(PROBE_RTL) FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(PROBE) constraints/$(PROBE).func.sdc $(@D) \
	  $(SYNTH_THREADS) $(PROBE_BOX) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Changed and new registers, and the logic between them and the level's nets
$(PROBE_DIR)/change/cone.v: $(PROBE_DIR)/synth/$(PROBE).v $(PROBE_LEVEL)/final.v scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PROBE_CONES)

# That logic on the islands' gates alone
$(PROBE_DIR)/change/mapped.v: $(PROBE_DIR)/change/cone.v tools/spare_map.tcl
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/spare_map.tcl $(@D) > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; exit 1; }

$(PROBE_DIR)/change/plan.tcl: $(PROBE_DIR)/change/mapped.v
	$(PROBE_CONES) --mapped $<

# The stage runs on a copy of the routed level and writes its own views
$(PROBE_DIR)/0_base.odb: $(PROBE_LEVEL)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(PROBE_DIR)/final.odb: $(PROBE_DIR)/0_base.odb $(PROBE_DIR)/change/plan.tcl flow/common/metal_change.tcl
	$(call run_session,$(PROBE),$(PROBE_DIR),$(abspath flow/common/metal_change.tcl),metal_change,$<,,$(PROBE_SDC),$(PROBE_ENV),taskset -c $(ECO_CPUS))

$(PROBE_DIR)/final.def $(PROBE_DIR)/final.v: $(PROBE_DIR)/final.odb
	@test -f $@ || { echo "metal-change: $@ is missing"; exit 1; }

$(PROBE_DIR)/final.gds: $(PROBE_DIR)/final.def flow/common/merge_gds.py $(if $(filter rob_top,$(PROBE)),$(SLICE_GDS) $(SLICE_LEF))
	@echo "layout: $(PROBE) metal change gds"
	@$(PYTHON_EXE) flow/common/merge_gds.py --def $< --out $@ \
	  $(if $(filter rob_top,$(PROBE)),$(TOP_GDS_ARGS),$(GDS_MERGE_ARGS)) > $(PROBE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/logs/gds.log; rm -f $@; exit 1; }

# Sign-off of the probe: the frozen check, equivalence, timing, layout and
# decks, in a folder of its own
probe-signoff: metal-change
	signoff run tests/probes/$(PROBE).toml --only logic,timing,layout,decks --out $(PROBE_OUT)
