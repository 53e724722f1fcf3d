# ==========================================================================
# layout.mk : floorplan to GDS and views with laypnr
# ==========================================================================

FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_TOOL    ?= laypnr
PICTURE_TOOL   ?= openroad
BUILD_DIR      ?= build

SLICE_DIR      ?= $(BUILD_DIR)/rob_slice
SLICE_NETLIST  ?= $(BUILD_DIR)/rob_slice/synth/rob_slice.v
SLICE_SDC      ?= constraints/rob_slice.sdc

TOP_DIR        ?= $(BUILD_DIR)/rob_top
TOP_NETLIST    ?= $(BUILD_DIR)/rob_top/synth/rob_top.v
TOP_SDC        ?= constraints/rob_top.sdc

# The metal-only stage's scripts serve no layout stage, so a change to them
# rebuilds no level
FLOW_COMMON    := $(filter-out flow/common/picture.tcl $(wildcard flow/common/metal_*.tcl),$(wildcard flow/common/*.tcl))
SLICE_LEF      := $(SLICE_DIR)/views/rob_slice.lef
SLICE_LIBS     := $(foreach corner,ss ff tt,$(SLICE_DIR)/views/rob_slice_$(corner).lib)

# --------------------------------------------------------------------------
# One session: $(1) design, $(2) its build folder, $(3) script, $(4) log
# name, $(5) previous database, $(6) netlist, $(7) SDC, $(8) environment,
# $(9) command that the tool runs under
# --------------------------------------------------------------------------

define run_session
	@mkdir -p $(2)/logs $(2)/reports
	@echo "layout: $(1) $(4)"
	@env FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) BUILD=$(abspath $(2)) \
	  PREVIOUS_DB=$(abspath $(5)) NETLIST=$(abspath $(6)) SDC=$(abspath $(7)) $(8) \
	  /usr/bin/time -f "%e s, %M kB" -o $(2)/logs/$(4).time \
	  $(9) $(LAYOUT_TOOL) -exit $(3) > $(2)/logs/$(4).log 2>&1 \
	  || { tail -40 $(2)/logs/$(4).log; rm -f $@; exit 1; }
	@echo "layout: $(1) $(4) took `cat $(2)/logs/$(4).time`"
endef

# A stage sources its script and saves the database and its DEF
define run_stage
	@mkdir -p $(dir $@)
	@printf 'source %s\nwrite_db %s\nwrite_def %s\n' \
	  $(abspath $(2)) $(abspath $@) $(abspath $(@:.odb=.def)) > $(@:.odb=.run.tcl)
	$(call run_session,$(1),$(dir $@),$(@:.odb=.run.tcl),$(notdir $(basename $@)),$(3),$(4),$(5),$(6),$(7))
endef

define draw_picture
	@env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(abspath $(1)) PICTURE=$(abspath $@) $(2) \
	  $(PICTURE_TOOL) -exit $(abspath flow/common/picture.tcl) > $(dir $@)../logs/picture.log 2>&1 \
	  || { tail -20 $(dir $@)../logs/picture.log; exit 1; }
endef

.PHONY: slice-layout slice-final slice-views top-layout top-whatif

# --------------------------------------------------------------------------
# rob_slice
# --------------------------------------------------------------------------

slice-layout: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/reports/placed.png
slice-final: $(SLICE_DIR)/final.gds $(SLICE_DIR)/reports/routed.png
slice-views: $(SLICE_LEF) $(SLICE_LIBS)

$(SLICE_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) flow/slice/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,rob_slice,flow/slice/floorplan.tcl,,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/1_floorplan.odb flow/slice/pdn.tcl
	$(call run_stage,rob_slice,flow/slice/pdn.tcl,$<,,$(SLICE_SDC))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_pdn.odb flow/slice/place.tcl
	$(call run_stage,rob_slice,flow/slice/place.tcl,$<,,$(SLICE_SDC))

$(SLICE_DIR)/reports/placed.png: $(SLICE_DIR)/3_place.odb flow/common/picture.tcl
	$(call draw_picture,$(SLICE_DIR)/3_place.def)

# Clock tree to GDS: the slow and the fast corner in each session, on
# eight pinned cores
SLICE_CORNERS  ?= ss ff
LATE_THREADS   ?= 8
LATE_CPUS      ?= 0-7
LATE_RUNNER    := taskset -c $(LATE_CPUS)
SLICE_LATE_ENV := CORNERS="$(SLICE_CORNERS)" THREADS=$(LATE_THREADS)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb flow/slice/cts.tcl flow/common/clock_reports.tcl flow/common/cts.tcl
	$(call run_stage,rob_slice,flow/slice/cts.tcl,$<,,$(SLICE_SDC),$(SLICE_LATE_ENV),$(LATE_RUNNER))

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/4_cts.odb flow/slice/route.tcl flow/common/route.tcl
	$(call run_stage,rob_slice,flow/slice/route.tcl,$<,,$(SLICE_SDC),$(SLICE_LATE_ENV) CLOCK_TREE_BUILT=1,$(LATE_RUNNER))

# The final database, DEF and netlist come from one session, ahead of its
# extraction
$(SLICE_DIR)/final.odb: $(SLICE_DIR)/5_route.odb flow/slice/finish.tcl
	$(call run_session,rob_slice,$(SLICE_DIR),$(abspath flow/slice/finish.tcl),6_final,$<,,$(SLICE_SDC),$(SLICE_LATE_ENV) CLOCK_TREE_BUILT=1,$(LATE_RUNNER))

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb
	@test -f $@ || { echo "layout: $@ is missing"; exit 1; }

# Named paths of the slice at SS on a stage's database ('make
# build/e192/rob_slice/reports/3_place_paths.rpt', or 5_route or final),
# estimated before the tree and extracted after it
$(SLICE_DIR)/reports/%_paths.rpt: $(SLICE_DIR)/%.odb flow/slice/path_report.tcl
	$(call run_session,rob_slice,$(SLICE_DIR),$(abspath flow/slice/path_report.tcl),paths_$*,$<,,$(SLICE_SDC),REPORT=$(abspath $@) THREADS=2 $(if $(filter 3_place,$*),,CLOCK_TREE_BUILT=1))

# The register files have no layout in the platform, so they are drawn as
# their outlines, and sign-off takes their pins from the LEF
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE     ?= python3
GDS_MACROS     := fakeregfile_128x64 fakeregfile_64x64
GDS_MERGE_ARGS := --top rob_slice --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
                  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(GDS_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
                  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                  $(foreach macro,$(GDS_MACROS),--stand-in $(macro)=$(PLATFORM_DIR)/lef/$(macro).lef)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/common/merge_gds.py
	@echo "layout: rob_slice gds"
	@$(PYTHON_EXE) flow/common/merge_gds.py --def $< --out $@ $(GDS_MERGE_ARGS) > $(SLICE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/gds.log; rm -f $@; exit 1; }

$(SLICE_DIR)/reports/routed.png: $(SLICE_DIR)/final.def flow/common/picture.tcl
	$(call draw_picture,$(SLICE_DIR)/final.def)

# The abstract, and one timing view per corner, each in a session of its
# own so that no view mixes corners. They come from the final database;
# SLICE_VIEW_DB=build/rob_slice/3_place.odb gives early ones from placement.
SLICE_VIEW_DB  ?= $(SLICE_DIR)/final.odb
SLICE_VIEW_ENV := $(if $(filter %/final.odb,$(SLICE_VIEW_DB)),CLOCK_TREE_BUILT=1)

$(SLICE_LEF): $(SLICE_VIEW_DB) flow/slice/abstract.tcl
	@mkdir -p $(dir $@)
	$(call run_session,rob_slice,$(SLICE_DIR),$(abspath flow/slice/abstract.tcl),abstract,$<,,$(SLICE_SDC),$(SLICE_VIEW_ENV))

$(SLICE_DIR)/views/rob_slice_%.lib: $(SLICE_VIEW_DB) flow/slice/timing_view.tcl
	@mkdir -p $(dir $@)
	$(call run_session,rob_slice,$(SLICE_DIR),$(abspath flow/slice/timing_view.tcl),view_$*,$<,,$(SLICE_SDC),CORNER=$* VIEW=$(abspath $@) $(SLICE_VIEW_ENV))

# --------------------------------------------------------------------------
# rob_top
# --------------------------------------------------------------------------

TOP_ENV = BLOCK_LEFS=$(abspath $(SLICE_LEF)) BLOCK_LIBS=$(abspath $(SLICE_DIR)/views/rob_slice_ss.lib)

top-layout: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/placed.png
top-whatif: $(TOP_DIR)/4_whatif.odb

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIBS) flow/top/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,rob_top,flow/top/floorplan.tcl,,$(TOP_NETLIST),$(TOP_SDC),$(TOP_ENV))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb flow/top/pdn.tcl
	$(call run_stage,rob_top,flow/top/pdn.tcl,$<,,$(TOP_SDC),$(TOP_ENV))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb flow/top/place.tcl
	$(call run_stage,rob_top,flow/top/place.tcl,$<,,$(TOP_SDC),$(TOP_ENV))

$(TOP_DIR)/reports/placed.png: $(TOP_DIR)/3_place.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP_DIR)/3_place.def,BLOCK_LEFS=$(abspath $(SLICE_LEF)) PICTURE_WIDTH=2000)

$(TOP_DIR)/4_whatif.odb: $(TOP_DIR)/3_place.odb flow/top/whatif.tcl
	$(call run_stage,rob_top,flow/top/whatif.tcl,$<,,$(TOP_SDC),$(TOP_ENV))

# Clock tree to GDS, as for the slice. Each corner reads the slices'
# timing view of that corner.
.PHONY: top-final flat-timing

TOP_CORNERS     ?= ss ff
TOP_LATE_ENV    := CORNERS="$(TOP_CORNERS)" THREADS=$(LATE_THREADS) BLOCK_VIEWS=$(abspath $(SLICE_DIR)/views/rob_slice)
TOP_LATE_COMMON := flow/top/open_stage.tcl flow/top/slice_reports.tcl flow/common/clock_reports.tcl flow/common/cts.tcl
SLICE_GDS       := $(SLICE_DIR)/views/rob_slice.gds

top-final: $(TOP_DIR)/final.gds $(TOP_DIR)/reports/routed.png

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb flow/top/cts.tcl $(TOP_LATE_COMMON) $(SLICE_LIBS)
	$(call run_stage,rob_top,flow/top/cts.tcl,$<,,$(TOP_SDC),$(TOP_LATE_ENV),$(LATE_RUNNER))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb flow/top/route.tcl flow/common/cts.tcl flow/common/route.tcl
	$(call run_stage,rob_top,flow/top/route.tcl,$<,,$(TOP_SDC),$(TOP_LATE_ENV) CLOCK_TREE_BUILT=1,$(LATE_RUNNER))

$(TOP_DIR)/final.odb: $(TOP_DIR)/5_route.odb flow/top/finish.tcl flow/top/path_report.tcl constraints/rob_top_eco.sdc
	$(call run_session,rob_top,$(TOP_DIR),$(abspath flow/top/finish.tcl),6_final,$<,,$(TOP_SDC),$(TOP_LATE_ENV) CLOCK_TREE_BUILT=1,$(LATE_RUNNER))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb
	@test -f $@ || { echo "layout: $@ is missing"; exit 1; }

# The slice's layout as the top reads it
$(SLICE_GDS): $(SLICE_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# The slices' cells keep the platform's layouts, which the top reads first
TOP_GDS_ARGS := $(subst --top rob_slice,--top rob_top,$(GDS_MERGE_ARGS)) \
                --lef $(abspath $(SLICE_LEF)) --block rob_slice=$(abspath $(SLICE_GDS))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_GDS) $(SLICE_LEF) flow/common/merge_gds.py
	@echo "layout: rob_top gds"
	@$(PYTHON_EXE) flow/common/merge_gds.py --def $< --out $@ $(TOP_GDS_ARGS) > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }

$(TOP_DIR)/reports/routed.png: $(TOP_DIR)/final.def flow/common/picture.tcl
	$(call draw_picture,$(TOP_DIR)/final.def,BLOCK_LEFS=$(abspath $(SLICE_LEF)) PICTURE_WIDTH=2000)

# --------------------------------------------------------------------------
# Flat timing of both levels
# --------------------------------------------------------------------------

# Each level's parasitics come from its final database. The top's netlist
# is linked with the slice's, and each slice copy takes the slice's
# parasitics under its own instance, at each corner in each mode.
FLAT_DIR       ?= $(BUILD_DIR)/flat_timing
FLAT_TOP_DIR   ?= $(TOP_DIR)
FLAT_SLICE_DIR ?= $(SLICE_DIR)
FLAT_SDC       ?= constraints/rob_top
FLAT_CORNERS   ?= ss ff
FLAT_MODES     ?= func shift
FLAT_SLICES    ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_REPORTS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

flat-timing: $(FLAT_REPORTS)
	@cat $(FLAT_DIR)/*.summary

define write_flat_spef
	@mkdir -p $(FLAT_DIR)/logs
	@env FLOW_HOME=$(FLOW_HOME) DB=$(abspath $<) SPEF=$(abspath $@) THREADS=$(LATE_THREADS) \
	  $(LATE_RUNNER) $(LAYOUT_TOOL) -exit scripts/write_spef.tcl > $(FLAT_DIR)/logs/$(1)_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/$(1)_spef.log; rm -f $@; exit 1; }
endef

$(FLAT_DIR)/rob_slice.spef: $(FLAT_SLICE_DIR)/final.odb scripts/write_spef.tcl
	$(call write_flat_spef,rob_slice)

$(FLAT_DIR)/rob_top.spef: $(FLAT_TOP_DIR)/final.odb scripts/write_spef.tcl
	$(call write_flat_spef,rob_top)

FLAT_INPUTS = $(FLAT_SLICE_DIR)/final.v $(FLAT_TOP_DIR)/final.v $(FLAT_DIR)/rob_slice.spef $(FLAT_DIR)/rob_top.spef

$(FLAT_DIR)/%.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_design.tcl constraints/rob_top.sdc $(FLAT_SDC).func.sdc $(FLAT_SDC).shift.sdc
	@echo "flat timing: $*"
	@mkdir -p $(FLAT_DIR)/logs
	@env FLOW_HOME=$(FLOW_HOME) DESIGN=rob_top THREADS=$(LATE_THREADS) \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  MODE_SDC=$(abspath $(FLAT_SDC).$(word 1,$(subst _, ,$*)).sdc) \
	  NETLISTS="$(abspath $(FLAT_SLICE_DIR)/final.v) $(abspath $(FLAT_TOP_DIR)/final.v)" \
	  TOP_SPEF=$(abspath $(FLAT_DIR)/rob_top.spef) \
	  BLOCK_SPEFS="$(foreach slice,$(FLAT_SLICES),$(slice) $(abspath $(FLAT_DIR)/rob_slice.spef))" \
	  REPORT=$(abspath $@).partial \
	  $(LATE_RUNNER) $(LAYOUT_TOOL) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$*.log 2>&1; \
	  status=$$?; grep '^flat_timing:' $(FLAT_DIR)/logs/$*.log > $(FLAT_DIR)/$*.summary; cat $(FLAT_DIR)/$*.summary; \
	  if [ $$status -ne 0 ]; then tail -5 $(FLAT_DIR)/logs/$*.log; exit 1; fi
	@mv $@.partial $@

# --------------------------------------------------------------------------
# Hand-off constraints
# --------------------------------------------------------------------------

# The timer writes the constraints of each mode resolved at one corner,
# because the port delays take their reference register from the clock
# arrival at that corner. Each written file is then timed against its
# source on the top's extracted parasitics.
HANDOFF_SDC_MODES   ?= func shift
HANDOFF_SDC_CORNERS ?= ss ff tt
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_CPUS    ?= 8-11
HANDOFF_SDC_CASES   := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode)_$(corner)))

# One session on a revision's final database, logged in its handoff_sdc
# folder: $(1) the revision's build folder, $(2) parasitics, $(3) SDC,
# $(4) log name, $(5) report, $(6) more environment
define handoff_sdc_session
	$(call run_session,rob_top,$(1)/handoff_sdc,$(abspath flow/top/handoff_sdc.tcl),$(4),$(1)/final.odb,,$(3),CORNER=$(word 2,$(subst _, ,$*)) THREADS=$(HANDOFF_SDC_THREADS) SPEF=$(abspath $(2)) REPORT=$(abspath $(5)) BLOCK_VIEWS=$(abspath $(SLICE_DIR)/views/rob_slice) $(6),taskset -c $(HANDOFF_SDC_CPUS))
endef

# $(1) revision, $(2) written SDC, $(3) report under the source, $(4)
# report under the written SDC
define compare_handoff_sdc
	@$(PYTHON_EXE) scripts/compare_sdc_timing.py --label "$(1) $(subst _, ,$*)" --sdc $(2) --source $(3) --written $(4) \
	  > $@.partial; status=$$?; cat $@.partial; if [ $$status -ne 0 ]; then rm -f $@.partial; exit 1; fi
	@mv $@.partial $@
endef

TOP_SDC_DIR    := $(TOP_DIR)/handoff_sdc
TOP_SDC_STEM   := $(TOP_SDC:.sdc=)
TOP_SDC_FILES  := $(foreach case,$(HANDOFF_SDC_CASES),$(TOP_SDC_DIR)/rob_top_$(case).sdc)
TOP_SDC_CHECKS := $(TOP_SDC_FILES:.sdc=.check)

.SECONDARY: $(TOP_SDC_FILES) $(TOP_SDC_FILES:.sdc=.source.rpt) $(TOP_SDC_FILES:.sdc=.written.rpt)

.PHONY: check-handoff-sdc check-handoff-sdc-base

check-handoff-sdc: check-handoff-sdc-base check-handoff-sdc-eco

check-handoff-sdc-base: $(TOP_SDC_CHECKS)
	@cat $^

# The session that writes the file also times the source
$(TOP_SDC_DIR)/rob_top_%.sdc: $(TOP_DIR)/final.odb $(FLAT_DIR)/rob_top.spef $(TOP_SDC) $(TOP_SDC_STEM).func.sdc \
                              $(TOP_SDC_STEM).shift.sdc flow/top/handoff_sdc.tcl flow/top/sdc_report.tcl $(SLICE_LIBS)
	@mkdir -p $(@D)
	$(call handoff_sdc_session,$(TOP_DIR),$(FLAT_DIR)/rob_top.spef,$(TOP_SDC_STEM).$(word 1,$(subst _, ,$*)).sdc,handoff_sdc_$*,$(@:.sdc=.source.rpt),WRITTEN_SDC=$(abspath $@))

$(TOP_SDC_DIR)/rob_top_%.source.rpt: $(TOP_SDC_DIR)/rob_top_%.sdc
	@test -f $@ || { echo "layout: $@ is missing"; exit 1; }

$(TOP_SDC_DIR)/rob_top_%.written.rpt: $(TOP_SDC_DIR)/rob_top_%.sdc
	$(call handoff_sdc_session,$(TOP_DIR),$(FLAT_DIR)/rob_top.spef,$<,handoff_sdc_check_$*,$@)

$(TOP_SDC_DIR)/rob_top_%.check: $(TOP_SDC_DIR)/rob_top_%.source.rpt $(TOP_SDC_DIR)/rob_top_%.written.rpt scripts/compare_sdc_timing.py
	$(call compare_handoff_sdc,$(or $(GRADE),base),$(TOP_SDC_DIR)/rob_top_$*.sdc,$<,$(word 2,$^))

# --------------------------------------------------------------------------
# Hand-off constraints resolved in flat timing
# --------------------------------------------------------------------------

# The same constraints written from a session that links the slices'
# netlists and parasitics with the top's, where the port delays take their
# reference register from both levels. Each is timed against its source
# in flat timing, one corner a session, TT included.
HANDOFF_SDC_FLAT_COMMON := scripts/flat_design.tcl flow/top/handoff_sdc_flat.tcl flow/top/sdc_report.tcl

# One flat session, logged in the revision's handoff_sdc_flat folder: $(1)
# the revision's build folder, $(2) its flat timing folder, $(3) SDC, $(4)
# log name, $(5) report, $(6) more environment
define handoff_sdc_flat_session
	$(call run_session,rob_top,$(1)/handoff_sdc_flat,$(abspath flow/top/handoff_sdc_flat.tcl),$(4),,,$(3),CORNER=$(word 2,$(subst _, ,$*)) THREADS=$(HANDOFF_SDC_THREADS) NETLISTS="$(abspath $(SLICE_DIR)/final.v) $(abspath $(1)/final.v)" TOP_SPEF=$(abspath $(2)/rob_top.spef) BLOCK_SPEFS="$(foreach slice,$(FLAT_SLICES),$(slice) $(abspath $(2)/rob_slice.spef))" REPORT=$(abspath $(5)) $(6),taskset -c $(HANDOFF_SDC_CPUS))
endef

TOP_FLAT_SDC_DIR    := $(TOP_DIR)/handoff_sdc_flat
TOP_FLAT_SDC_FILES  := $(foreach case,$(HANDOFF_SDC_CASES),$(TOP_FLAT_SDC_DIR)/rob_top_flat_$(case).sdc)
TOP_FLAT_SDC_CHECKS := $(TOP_FLAT_SDC_FILES:.sdc=.check)

# A written file that is missing must be written again with both of its
# reports, which make skips for an intermediate file
.NOTINTERMEDIATE: $(TOP_FLAT_SDC_FILES)
.SECONDARY: $(TOP_FLAT_SDC_FILES:.sdc=.source.rpt) $(TOP_FLAT_SDC_FILES:.sdc=.written.rpt)

check-handoff-sdc-base: $(TOP_FLAT_SDC_CHECKS)

$(TOP_FLAT_SDC_DIR)/rob_top_flat_%.sdc: $(SLICE_DIR)/final.v $(TOP_DIR)/final.v $(FLAT_DIR)/rob_slice.spef $(FLAT_DIR)/rob_top.spef \
                                        $(TOP_SDC) constraints/rob_top.sdc $(TOP_SDC_STEM).func.sdc $(TOP_SDC_STEM).shift.sdc \
                                        $(HANDOFF_SDC_FLAT_COMMON)
	@mkdir -p $(@D)
	$(call handoff_sdc_flat_session,$(TOP_DIR),$(FLAT_DIR),$(TOP_SDC_STEM).$(word 1,$(subst _, ,$*)).sdc,handoff_sdc_$*,$(@:.sdc=.source.rpt),WRITTEN_SDC=$(abspath $@))

$(TOP_FLAT_SDC_DIR)/rob_top_flat_%.source.rpt: $(TOP_FLAT_SDC_DIR)/rob_top_flat_%.sdc
	@test -f $@ || { echo "layout: $@ is missing"; exit 1; }

$(TOP_FLAT_SDC_DIR)/rob_top_flat_%.written.rpt: $(TOP_FLAT_SDC_DIR)/rob_top_flat_%.sdc
	$(call handoff_sdc_flat_session,$(TOP_DIR),$(FLAT_DIR),$<,handoff_sdc_check_$*,$@)

$(TOP_FLAT_SDC_DIR)/rob_top_flat_%.check: $(TOP_FLAT_SDC_DIR)/rob_top_flat_%.source.rpt $(TOP_FLAT_SDC_DIR)/rob_top_flat_%.written.rpt \
                                          scripts/compare_sdc_timing.py
	$(call compare_handoff_sdc,$(or $(GRADE),base) flat,$(TOP_FLAT_SDC_DIR)/rob_top_flat_$*.sdc,$<,$(word 2,$^))

# --------------------------------------------------------------------------
# Hand-off views of the base revision
# --------------------------------------------------------------------------

TOP_VIEW_LIBS := $(foreach corner,ss ff tt,$(TOP_DIR)/views/rob_top_$(corner).lib)
HANDOFF_DIR   ?= $(BUILD_DIR)/handoff/base

.PHONY: handoff handoff-base

handoff: handoff-base handoff-eco

# Each corner in a session of its own; the slow one also writes the abstract
$(TOP_DIR)/views/rob_top_%.lib: $(TOP_DIR)/final.odb flow/top/views.tcl $(SLICE_LIBS)
	@mkdir -p $(dir $@)
	$(call run_session,rob_top,$(TOP_DIR),$(abspath flow/top/views.tcl),view_$*,$<,,$(TOP_SDC),CORNER=$* VIEW=$(abspath $@) BLOCK_VIEWS=$(abspath $(SLICE_DIR)/views/rob_slice))

$(TOP_DIR)/views/rob_top.lef: $(TOP_DIR)/views/rob_top_ss.lib

handoff-base: $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/views/rob_top.lef $(TOP_VIEW_LIBS) \
         $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.v $(SLICE_LEF) $(SLICE_LIBS) \
         $(FLAT_DIR)/rob_top.spef $(FLAT_DIR)/rob_slice.spef $(TOP_SDC_CHECKS) $(TOP_FLAT_SDC_CHECKS) scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/rob_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/rob_top.v
	cp $(TOP_DIR)/views/rob_top.lef $(TOP_VIEW_LIBS) $(HANDOFF_DIR)/
	cp $(SLICE_DIR)/final.v $(HANDOFF_DIR)/rob_slice.v
	cp $(SLICE_LEF) $(SLICE_LIBS) $(HANDOFF_DIR)/
	cp $(FLAT_DIR)/rob_top.spef $(FLAT_DIR)/rob_slice.spef $(HANDOFF_DIR)/
	cp $(TOP_SDC_FILES) $(TOP_FLAT_SDC_FILES) $(HANDOFF_DIR)/
	python3 scripts/pin_order.py $(TOP_DIR)/final.def --out $(HANDOFF_DIR)/rob_top.pins
	python3 scripts/pin_order.py $(SLICE_DIR)/final.def --out $(HANDOFF_DIR)/rob_slice.pins
	@ls $(HANDOFF_DIR)
