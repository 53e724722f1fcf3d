# ==========================================================================
# metal.mk : metal-only changes on spare cells, gatesyn and laypnr
# ==========================================================================

# 'make a1' builds revision A1's two levels from the routed levels of the
# same build ('make GRADE=g1000 a1' from the grade's), and 'make eco-a1'
# the ECO revision's A1 top. 'make metal-change PROBE=rob_slice' builds the
# level's probe change from its RTL copies in tests/probes/rob_slice.
METAL_HOLD_MARGIN  ?= 10
METAL_SETUP_MARGIN ?= 60
METAL_COPY_SLACK   ?= 200
METAL_SLEW_LIMIT   ?= 300

METAL_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
METAL_LIBS   := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                  $(firstword $(sort $(wildcard $(METAL_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
                  $(METAL_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(METAL_NLDM)/fakeregfile_128x64.lib $(METAL_NLDM)/fakeregfile_64x64.lib
METAL_LEFS    = $(foreach lef,$(PLACE_LEFS),--lef $(lef))
METAL_RUNNER := taskset -c $(ECO_CPUS)

# Held layers and the layers that new wires may take, per level
METAL_HELD_rob_slice   := M5 M6 V4 V5
METAL_HELD_rob_top     := M6 M7 V5 V6
METAL_ROUTE_rob_slice  := M2-M4
METAL_ROUTE_rob_top    := M2-M5

# --------------------------------------------------------------------------
# One change: $(1) level, $(2) RTL folder of the changed copies, $(3) build
# folder, $(4) the routed level's folder, $(5) for the top, the folder of
# the slice views that it reads, $(6) constraints of the routed level
# without .sdc, $(7) its synthesis constraints without .func.sdc, $(8) its
# synthesized netlist, $(9) its final timing report, $(10) its limits,
# $(11) for a revision built from its own RTL, the synthesis's list of RTL
# files (RTL_FILES="..."), over which the changed copies stand in
# --------------------------------------------------------------------------

# The routed level and the slice views are copied in when their content
# changes, and never rebuilt from here: a change starts from a level as it
# was released.
METAL_BASE_FILES = final.odb final.def final.v spares_used.txt
METAL_VIEW_FILES = rob_slice.lef rob_slice.gds rob_slice_ss.lib rob_slice_ff.lib rob_slice_tt.lib

.PHONY: metal-force

define metal_copy
	@mkdir -p $(dir $@)
	@if [ -f $(1) ]; then cmp -s $(1) $@ || cp $(1) $@; \
	 elif [ "$(notdir $@)" = spares_used.txt ]; then [ -f $@ ] && [ ! -s $@ ] || : > $@; \
	 else echo "metal-change: $(1) is missing; build the routed level first"; exit 1; fi
endef

define metal_change_rules
$(addprefix $(3)/base/,$(METAL_BASE_FILES)): metal-force
	$$(call metal_copy,$(4)/$$(patsubst $(3)/base/%,%,$$@))

$(3)/base/synth/$(1).v: metal-force
	$$(call metal_copy,$(8))

$(3)/base/reports/6_final_corners.rpt: metal-force
	$$(call metal_copy,$(9))

$(3)/base/limits.toml: metal-force
	$$(call metal_copy,$(10))

$(if $(5),$(addprefix $(3)/block/,$(METAL_VIEW_FILES)): metal-force
	$$(call metal_copy,$(5)/views/$$(notdir $$@)))

# The stage's inputs agree: the routed level is the level, the spare map
# names its spares, and the constraints time the limits' period
$(3)/stage_inputs.txt: $(3)/base/final.def $(3)/base/spares_used.txt $(3)/base/limits.toml scripts/metal_inputs.py
	$(PYTHON_EXE) scripts/metal_inputs.py --design $(1) --def $(3)/base/final.def --spares $(3)/base/spares_used.txt \
	  --limits $(3)/base/limits.toml --sdc $(6).sdc --out $$@

$(3)/synth/$(1).v: tools/synth.tcl $(wildcard $(2)/*.sv) $(if $(5),$(TOP_RTL),$(SLICE_RTL)) $(7).sdc $(7).func.sdc
	@mkdir -p $$(@D)
	$(11) RTL_OVERLAY=$(2) FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(1) $(7).func.sdc $$(@D) \
	  $(SYNTH_THREADS) $(if $(5),rob_slice) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }

# Changed endpoints, new registers, and the logic between them and the
# level's nets, then that logic on the islands' gates alone
$(3)/change/cone.v: $(3)/synth/$(1).v $(3)/base/final.v $(3)/base/synth/$(1).v $(3)/base/spares_used.txt \
                    scripts/eco_cones.py $(if $(5),$(3)/block/rob_slice_ss.lib)
	@mkdir -p $$(@D)
	$$(call metal_cones,$(1),$(3),$(5))

$(3)/change/mapped.v: $(3)/change/cone.v tools/spare_map.tcl
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/spare_map.tcl $$(@D) > $$(@D)/map.log 2>&1 || { tail -20 $$(@D)/map.log; exit 1; }

$(3)/change/plan.tcl: $(3)/change/mapped.v
	$$(call metal_cones,$(1),$(3),$(5)) --mapped $$<

$(3)/held_nets.txt: $(3)/base/final.def scripts/metal_wires.py $(if $(5),$(3)/block/rob_slice.lef)
	$(PYTHON_EXE) scripts/metal_wires.py held --def $$< $$(METAL_LEFS) $(if $(5),--lef $(3)/block/rob_slice.lef) \
	  --held $(METAL_HELD_$(1)) --out $$@

# The change's connections, on a copy of the routed level
$(3)/0_base.odb: $(3)/base/final.odb
	cp $$< $$@

# Setup slack of the drivers that the change may load
$(3)/copy_slack.txt: $(3)/0_base.odb $(3)/change/plan.tcl $(3)/stage_inputs.txt flow/common/metal_slack.tcl \
                     $(if $(5),$(addprefix $(3)/block/,$(METAL_VIEW_FILES)))
	$$(call run_session,$(1),$(3),$(abspath flow/common/metal_slack.tcl),metal_slack,$(3)/0_base.odb,,$(6).sdc,CORNERS=ss STAGE_INPUTS=$(abspath $(3)/stage_inputs.txt) THREADS=$(ECO_THREADS) CLOCK_TREE_BUILT=1 PLAN=$(abspath $(3)/change/plan.tcl) $(if $(5),BLOCK_VIEWS=$(abspath $(3)/block/rob_slice)),$(METAL_RUNNER))

$(3)/1_change.def: $(3)/0_base.odb $(3)/change/plan.tcl $(3)/held_nets.txt $(3)/copy_slack.txt flow/common/metal_change.tcl \
                   flow/common/metal_spares.tcl $(if $(5),$(addprefix $(3)/block/,$(METAL_VIEW_FILES)))
	$$(call run_session,$(1),$(3),$(abspath flow/common/metal_change.tcl),metal_change,$(3)/0_base.odb,,$(6).sdc,CORNERS="ss ff" THREADS=$(ECO_THREADS) CLOCK_TREE_BUILT=1 PLAN=$(abspath $(3)/change/plan.tcl) HELD_NETS=$(abspath $(3)/held_nets.txt) COPY_SLACK=$(abspath $(3)/copy_slack.txt) COPY_SLACK_FLOOR=$(METAL_COPY_SLACK) USED_SPARES=$(abspath $(3)/base/spares_used.txt) $(if $(5),BLOCK_VIEWS=$(abspath $(3)/block/rob_slice)),$(METAL_RUNNER))

# Wiring, twice: the change, then the buffers for slew and hold. Each step
# routes only the nets whose pins changed since the DEF before it.
$(3)/2_route.def: $(3)/1_change.def $(3)/base/final.def scripts/metal_wires.py flow/common/metal_route.tcl
	$$(call metal_wiring,$(1),$(3),$(3)/1_change.def,$(3)/base/final.def,1,$(5),$(6).sdc)

$(3)/3_hold.def: $(3)/2_route.def flow/common/metal_hold.tcl
	$$(call run_session,$(1),$(3),$(abspath flow/common/metal_hold.tcl),metal_hold,,,$(6).sdc,PREVIOUS_DEF=$(abspath $(3)/2_route.def) CORNERS="ss ff" THREADS=$(ECO_THREADS) CLOCK_TREE_BUILT=1 PLAN=$(abspath $(3)/change/plan.tcl) HOLD_MARGIN=$(METAL_HOLD_MARGIN) SETUP_MARGIN=$(METAL_SETUP_MARGIN) SLEW_LIMIT=$(METAL_SLEW_LIMIT) USED_SPARES=$(abspath $(3)/spares_used.txt) $(if $(5),BLOCK_VIEWS=$(abspath $(3)/block/rob_slice) BLOCK_LEFS=$(abspath $(3)/block/rob_slice.lef)),$(METAL_RUNNER))
	$(PYTHON_EXE) scripts/metal_wires.py edit --def $(3)/2_route.def --edits $(3)/3_hold_edits.txt $$(METAL_LEFS) \
	  $(if $(5),--lef $(3)/block/rob_slice.lef) --out $$@

$(3)/4_route.def: $(3)/3_hold.def scripts/metal_wires.py flow/common/metal_route.tcl
	$$(call metal_wiring,$(1),$(3),$(3)/3_hold.def,$(3)/2_route.def,2,$(5),$(6).sdc)

$(3)/reports/metal_wires_compare.txt: $(3)/4_route.def $(3)/base/final.def
	$(PYTHON_EXE) scripts/metal_wires.py compare --base $(3)/base/final.def --def $(3)/4_route.def $$(METAL_LEFS) \
	  $(if $(5),--lef $(3)/block/rob_slice.lef) --held $(METAL_HELD_$(1)) --out $$@ > /dev/null

# The final database comes from the spliced DEF, which stays the final DEF
$(3)/final.odb: $(3)/4_route.def $(3)/reports/metal_wires_compare.txt $(3)/base/reports/6_final_corners.rpt \
                flow/common/metal_finish.tcl
	cp $(3)/4_route.def $(3)/final.def
	$$(call run_session,$(1),$(3),$(abspath flow/common/metal_finish.tcl),metal_finish,,,$(6).sdc,PREVIOUS_DEF=$(abspath $(3)/final.def) CORNERS="ss ff" THREADS=$(ECO_THREADS) CLOCK_TREE_BUILT=1 BASE_REPORT=$(abspath $(3)/base/reports/6_final_corners.rpt) $(if $(5),BLOCK_VIEWS=$(abspath $(3)/block/rob_slice) BLOCK_LEFS=$(abspath $(3)/block/rob_slice.lef)),$(METAL_RUNNER))

$(3)/final.def $(3)/final.v $(3)/spares_used.txt: $(3)/final.odb
	@test -f $$@ || { echo "metal-change: $$@ is missing"; exit 1; }

$(3)/final.gds: $(3)/final.def flow/common/merge_gds.py $(if $(5),$(3)/block/rob_slice.gds $(3)/block/rob_slice.lef)
	@echo "layout: $(1) metal change gds"
	@$(PYTHON_EXE) flow/common/merge_gds.py --def $$< --out $$@ \
	  $(if $(5),$(subst --top rob_slice,--top rob_top,$(GDS_MERGE_ARGS)) --lef $(abspath $(3)/block/rob_slice.lef) \
	  --block rob_slice=$(abspath $(3)/block/rob_slice.gds),$(GDS_MERGE_ARGS)) > $(3)/logs/gds.log 2>&1 \
	  || { tail -20 $(3)/logs/gds.log; rm -f $$@; exit 1; }

$(3)/reports/spares.txt: $(3)/final.def scripts/spare_report.py
	$(PYTHON_EXE) scripts/spare_report.py --def $$< $$(SPARE_LEFS) $(if $(5),--lef $(3)/block/rob_slice.lef) \
	  --out $$@ > /dev/null
endef

# The cone script's call: $(1) level, $(2) build folder, $(3) slice views
define metal_cones
	$(PYTHON_EXE) scripts/eco_cones.py --base $(2)/base/final.v --new $(2)/synth/$(1).v \
	  --base-synth $(2)/base/synth/$(1).v --used-spares $(2)/base/spares_used.txt --inserted 'scan_out*' \
	  $(foreach lib,$(METAL_LIBS) $(if $(3),$(2)/block/rob_slice_ss.lib),--liberty $(lib)) --out $(2)/change
endef

# One wiring step: $(1) level, $(2) build folder, $(3) changed DEF, $(4)
# the DEF whose wiring it carries, $(5) step, $(6) slice views of the top,
# $(7) constraints
define metal_wiring
	@mkdir -p $(2)/reports $(2)/logs
	$(PYTHON_EXE) scripts/metal_wires.py scratch --def $(3) --previous $(4) $(METAL_LEFS) \
	  $(if $(6),--lef $(2)/block/rob_slice.lef) --held $(METAL_HELD_$(1)) --out $(2)/scratch_$(5).def \
	  --plan $(2)/wires_$(5).json --summary $(2)/reports/metal_wires_$(5).txt
	$(call run_session,$(1),$(2),$(abspath flow/common/metal_route.tcl),metal_route_$(5),,,$(7),SCRATCH_DEF=$(abspath $(2)/scratch_$(5).def) ROUTED_DEF=$(abspath $(2)/scratch_$(5)_routed.def) ROUTING_LAYERS=$(METAL_ROUTE_$(1)) THREADS=$(ECO_THREADS) $(if $(6),BLOCK_LEFS=$(abspath $(2)/block/rob_slice.lef)),$(METAL_RUNNER))
	$(PYTHON_EXE) scripts/metal_wires.py splice --def $(3) --routed $(2)/scratch_$(5)_routed.def \
	  --plan $(2)/wires_$(5).json $(METAL_LEFS) $(if $(6),--lef $(2)/block/rob_slice.lef) --out $@
endef

# --------------------------------------------------------------------------
# Revision A1
# --------------------------------------------------------------------------

# The base and the grade (GRADE set) build A1 from their own routed levels.
# The ECO revision's top holds the base's A1 slice, since the ECO revision
# keeps the base slice.
A1_SLICE_DIR ?= $(BUILD_DIR)/rob_slice_a1
METAL_A1_TOP := $(BUILD_DIR)/rob_top_a1
ECO_A1_DIR   := build/rob_top_eco_a1
SLICE_LIMITS := signoff/rob_slice$(GRADE_SUFFIX).limits.toml
TOP_LIMITS   := signoff/rob_top$(GRADE_SUFFIX).limits.toml

$(eval $(call metal_change_rules,rob_slice,rtl/a1,$(A1_SLICE_DIR),$(SLICE_DIR),,$(SLICE_SDC:.sdc=),$(SLICE_SDC:.sdc=),\
  $(SLICE_DIR)/synth/rob_slice.v,$(SLICE_DIR)/reports/6_final_corners.rpt,$(SLICE_LIMITS)))
$(eval $(call metal_change_rules,rob_top,rtl/a1,$(METAL_A1_TOP),$(TOP_DIR),$(A1_SLICE_DIR),$(TOP_SDC:.sdc=),$(TOP_SDC:.sdc=),\
  $(TOP_DIR)/synth/rob_top.v,$(TOP_DIR)/reports/6_final_corners.rpt,$(TOP_LIMITS)))

# The ECO revision's netlist is the base top's synthesis, so A1's is
# synthesized under the base's constraints too
ifeq ($(GRADE),)
$(eval $(call metal_change_rules,rob_top,rtl/a1,$(ECO_A1_DIR),build/rob_top_eco,build/rob_slice_a1,constraints/rob_top_eco,\
  constraints/rob_top,build/rob_top/synth/rob_top.v,build/rob_top_eco/reports/eco_final_corners.rpt,signoff/rob_top.limits.toml))
endif

# The top holds the A1 slice, whose views are written as the base slice's
# are: the abstract, and each corner's timing view in a session of its own
A1_SLICE_VIEW_FILES := $(A1_SLICE_DIR)/views/rob_slice.lef $(A1_SLICE_DIR)/views/rob_slice.gds \
                  $(foreach corner,ss ff tt,$(A1_SLICE_DIR)/views/rob_slice_$(corner).lib)

$(A1_SLICE_DIR)/views/rob_slice.lef: $(A1_SLICE_DIR)/final.odb flow/slice/abstract.tcl
	@mkdir -p $(dir $@)
	$(call run_session,rob_slice,$(A1_SLICE_DIR),$(abspath flow/slice/abstract.tcl),abstract,$<,,$(SLICE_SDC),CLOCK_TREE_BUILT=1 THREADS=$(ECO_THREADS),$(METAL_RUNNER))

$(A1_SLICE_DIR)/views/rob_slice_%.lib: $(A1_SLICE_DIR)/final.odb flow/slice/timing_view.tcl
	@mkdir -p $(dir $@)
	$(call run_session,rob_slice,$(A1_SLICE_DIR),$(abspath flow/slice/timing_view.tcl),view_$*,$<,,$(SLICE_SDC),CORNER=$* VIEW=$(abspath $@) CLOCK_TREE_BUILT=1 THREADS=$(ECO_THREADS),$(METAL_RUNNER))

$(A1_SLICE_DIR)/views/rob_slice.gds: $(A1_SLICE_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(METAL_A1_TOP)/block/,$(METAL_VIEW_FILES)): $(A1_SLICE_VIEW_FILES)

.PHONY: a1 a1-slice a1-top eco-a1

a1: a1-slice a1-top

a1-slice: $(A1_SLICE_DIR)/final.gds $(A1_SLICE_DIR)/final.v $(A1_SLICE_VIEW_FILES) $(A1_SLICE_DIR)/reports/spares.txt

a1-top: a1-slice $(METAL_A1_TOP)/final.gds $(METAL_A1_TOP)/final.v $(METAL_A1_TOP)/reports/spares.txt

ifeq ($(GRADE),)
$(addprefix $(ECO_A1_DIR)/block/,$(METAL_VIEW_FILES)): $(A1_SLICE_VIEW_FILES)

eco-a1: a1-slice $(ECO_A1_DIR)/final.gds $(ECO_A1_DIR)/final.v $(ECO_A1_DIR)/reports/spares.txt
endif

# --------------------------------------------------------------------------
# Probes
# --------------------------------------------------------------------------

PROBE     ?= rob_slice
PROBE_OUT := $(SIGNOFF_OUT)/probe_$(PROBE)

$(eval $(call metal_change_rules,rob_slice,tests/probes/rob_slice,$(BUILD_DIR)/probe/rob_slice,$(SLICE_DIR),,\
  $(SLICE_SDC:.sdc=),$(SLICE_SDC:.sdc=),$(SLICE_DIR)/synth/rob_slice.v,$(SLICE_DIR)/reports/6_final_corners.rpt,$(SLICE_LIMITS)))
$(eval $(call metal_change_rules,rob_top,tests/probes/rob_top,$(BUILD_DIR)/probe/rob_top,$(TOP_DIR),$(SLICE_DIR),\
  $(TOP_SDC:.sdc=),$(TOP_SDC:.sdc=),$(TOP_DIR)/synth/rob_top.v,$(TOP_DIR)/reports/6_final_corners.rpt,$(TOP_LIMITS)))

# Revision B0's top ('make REV=b0 metal-change PROBE=rob_top_b0'): the probe
# changes ID's revision byte, which the stage makes by moving a bit's load
# to a tie cell of the other kind in the revision's wrapper. Its synthesis
# reads B0's RTL with the probe's copy in place of B0's file.
# Its power and drop are not judged: the bench's workload reads ID and
# stops on any value but 0x524F_4202.
PROBE_CHECKS_rob_top_b0 := logic,timing,decks,placement,macros,grid,routing,antenna

ifeq ($(REV),b0)
$(eval $(call metal_change_rules,rob_top,tests/probes/rob_top_b0,$(BUILD_DIR)/probe/rob_top_b0,$(TOP_DIR),$(SLICE_DIR),\
  $(TOP_SDC:.sdc=),$(TOP_SDC:.sdc=),$(TOP_DIR)/synth/rob_top.v,$(TOP_DIR)/reports/6_final_corners.rpt,\
  signoff/rob_top_b0.limits.toml,$(SYNTH_TOP_ENV)))
endif

.PHONY: metal-change probe-signoff

metal-change: $(BUILD_DIR)/probe/$(PROBE)/final.gds

# Sign-off of the probe: the frozen check, equivalence, timing, layout and
# decks, in a folder of its own
probe-signoff: metal-change
	signoff run tests/probes/$(PROBE).toml --only $(or $(PROBE_CHECKS_$(PROBE)),logic,timing,layout,decks) --out $(PROBE_OUT)
