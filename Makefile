# ==========================================================================
# Makefile : Rodingite-ROB build, simulation and sign-off
# ==========================================================================

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

SIGNOFF_OUT := build/signoff

# Speed grade: 'make GRADE=g1000 TARGET' builds the 1 GHz grade from its own
# constraints under build/g1000, with the same folders, rules and scripts
# as the base, which is built without GRADE.
GRADE           ?=
GRADE_SUFFIX    := $(if $(GRADE),_$(GRADE))

# Revision: 'make REV=b0 TARGET' builds revision B0 from its own RTL
# (rtl/b0 over A1's files) under build/b0, with the base's constraints,
# folders, rules and scripts. Without REV the base, revision A0, is built.
REV             ?=
REV_SUFFIX      := $(if $(REV),_$(REV))
ifneq ($(filter-out a1 b0 e192,$(REV)),)
$(error REV=$(REV): the revisions built from their own RTL are a1, b0 and e192)
endif
ifneq ($(and $(filter-out a1,$(REV)),$(GRADE)),)
$(error REV=$(REV) GRADE=$(GRADE): the grade is not built for revision B0 or derivative E192)
endif
BUILD_DIR       ?= build$(if $(GRADE),/$(GRADE))$(if $(REV),/$(REV))

# Every slice keeps its released outline, whatever its netlist's area,
# since the outlines are the limits' die goals: 108.000 x 67.500 um in the
# base, the grade and revision B0, and E192's own below
export SLICE_OUTLINE := 108.000 67.500

# Revision A1's ECO hand-off keeps its name from the metal-only builds.
# Its ECO resizes translation drivers in the top's two rows under the north
# pins, whose rails the straps do not reach, so A1 keeps cells out of them
# as E192 does.
ifeq ($(REV),a1)
ECO_HANDOFF     := build/handoff/eco_a1
export TOP_PIN_ROWS        := 0.54
endif

# Revision B0's spare islands: two AOI21 and two OAI21 in each, and none
# kept out of the spine's busiest cuts (specification, revision B0)
ifeq ($(REV),b0)
export SPARE_COMPLEX_PAIRS := 1
export SPARE_CUT_WINDOWS   := 0
SPARE_ARGS      := --complex-pairs
ECO_HANDOFF     := build/handoff/b0_eco
endif
# Derivative E192 ('make REV=e192 TARGET', rtl/e192 over B0's files, under
# build/e192): B0's spare islands, its own slice outline, which the base's
# rule derived from its netlist at its freeze, its slice's row margins at
# half density, and no cells in the top's two rows under the north pins
# (specification, derivative E192)
ifeq ($(REV),e192)
export SLICE_OUTLINE       := 101.520 63.180
export SPARE_COMPLEX_PAIRS := 1
export SPARE_CUT_WINDOWS   := 0
SPARE_ARGS      := --complex-pairs
ECO_HANDOFF     := build/handoff/e192_eco
TARGETS_ARGS    := --derivative e192
export TOP_PIN_ROWS        := 0.54
export SLICE_MARGIN_DENSITY := 50
endif
SLICE_SDC       ?= constraints/rob_slice$(GRADE_SUFFIX).sdc
TOP_SDC         ?= constraints/rob_top$(GRADE_SUFFIX).sdc
SLICE_SYNTH_SDC ?= $(SLICE_SDC:.sdc=.func.sdc)
TOP_SYNTH_SDC   ?= $(TOP_SDC:.sdc=.func.sdc)
FLAT_SDC        ?= $(TOP_SDC:.sdc=)
CHECK_DIR       ?= $(BUILD_DIR)/checks
CHECK_SLICE_DIR ?= $(BUILD_DIR)/rob_slice
CHECK_TOP_DIR   ?= $(BUILD_DIR)/rob_top
HANDOFF_DIR     ?= build/handoff/$(or $(subst $(eval) ,_,$(strip $(GRADE) $(REV))),base)
export GRADE REV

.PHONY: all synth model sim prove-next-mask signoff-early signoff signoff-grade ci ci-grade doc-pictures
.DELETE_ON_ERROR:

all: synth

include tools/synth.mk
include tools/sim.mk
-include tools/layout.mk
include tools/checks.mk
-include tools/targets.mk
-include tools/eco.mk
-include tools/metal.mk
-include tools/a1.mk
include tools/units.mk

# Derivative E192's top: hold repair may use the kit's delay cells, which
# the platform's do-not-use list bars, and a slice whose outputs miss 20 ps
# of hold at FF after the tree gets its clock pin delayed (specification,
# section 17.8)
ifeq ($(REV),e192)
TOP_LATE_ENV    += HOLD_DELAY_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R"
TOP_LATE_ENV    += SLICE_OUTPUT_HOLD_MARGIN=20
endif

# --------------------------------------------------------------------------
# Synthesis, protocol models and simulation
# --------------------------------------------------------------------------

synth: synth-slice synth-top

model:
	protocol/run_models.sh

sim: sim-rtl sim-verilator sim-rtl-a1 sim-verilator-a1 sim-rtl-b0 sim-verilator-b0 sim-rtl-e192 sim-verilator-e192

# The next table's mask bit 41 is never read back, so its mutant is proved
# equivalent instead of caught by a test
prove-next-mask:
	scripts/prove_next_mask.sh 41

# --------------------------------------------------------------------------
# Placed slice netlist for the equivalence check
# --------------------------------------------------------------------------

LEF_DIR              := $(FLOW_HOME)/platforms/asap7/lef
PLACE_LEFS           := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef
SLICE_PLACED_NETLIST := $(BUILD_DIR)/rob_slice/3_place.v

$(SLICE_PLACED_NETLIST): $(BUILD_DIR)/rob_slice/3_place.odb
	printf 'read_lef %s\n' $(PLACE_LEFS) > $(@D)/write_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $(<:.odb=.def) $@ >> $(@D)/write_netlist.tcl
	openroad -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# --------------------------------------------------------------------------
# Spare cells of each level
# --------------------------------------------------------------------------

SPARE_LEFS      := $(foreach lef,$(PLACE_LEFS),--lef $(lef))
SPARE_SLICE_DEF ?= $(BUILD_DIR)/rob_slice/final.def
SPARE_TOP_DEF   ?= $(BUILD_DIR)/rob_top/final.def

.PHONY: check-spares

check-spares:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/spare_report.py --def $(SPARE_SLICE_DEF) $(SPARE_LEFS) $(SPARE_ARGS) --out $(CHECK_DIR)/spares_rob_slice.txt
	python3 scripts/spare_report.py --def $(SPARE_TOP_DEF) $(SPARE_LEFS) $(SPARE_ARGS) --lef $(BUILD_DIR)/rob_slice/views/rob_slice.lef \
	  --out $(CHECK_DIR)/spares_rob_top.txt

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Constraints of both levels before routing
signoff-early: synth
	signoff run signoff/rob_slice.toml --early build/rob_slice/synth/rob_slice.v
	signoff run signoff/rob_top.toml --early build/rob_top/synth/rob_top.v

# Whole sign-off, slice first, since the top reads its report, then the
# project's own checks of what the sign-off command does not measure. The
# ECO revision follows the base, then revision A1 with its ECO revision,
# the grade with its A1 levels, B0 and E192, each built from its own RTL.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: synth slice-final top-final
	signoff run signoff/rob_slice.toml $(SIGNOFF_ARGS)
	signoff run signoff/rob_top.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing check-scan check-xprop check-targets check-spares prove-next-mask
	python3 scripts/check_floorplan.py
	$(MAKE) eco
	signoff run signoff/rob_slice_eco.toml $(SIGNOFF_ARGS)
	signoff run signoff/rob_top_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing FLAT_DIR=build/flat_timing_eco FLAT_TOP_DIR=build/rob_top_eco FLAT_SDC=constraints/rob_top_eco
	$(MAKE) check-scan check-xprop CHECK_DIR=build/checks_eco SCAN_SLICE_NETLIST=build/rob_slice_eco/final.v \
	  SCAN_TOP_NETLIST=build/rob_top_eco/final.v
	$(MAKE) check-spares CHECK_DIR=build/checks_eco SPARE_SLICE_DEF=build/rob_slice_eco/final.def SPARE_TOP_DEF=build/rob_top_eco/final.def
	$(MAKE) check-eco equiv-eco
	$(MAKE) check-handoff-sdc
	$(MAKE) REV=a1 signoff-a1
	$(MAKE) GRADE=g1000 signoff-grade
	$(MAKE) REV=b0 signoff-b0
	$(MAKE) REV=e192 signoff-e192

# A speed grade's two levels, its own checks and its A1 levels, run with
# GRADE set. The grade has no ECO revision.
signoff-grade: synth slice-final top-final
	@test -n "$(GRADE)" || { echo "signoff-grade: GRADE is not set"; exit 1; }
	signoff run signoff/rob_slice$(GRADE_SUFFIX).toml $(SIGNOFF_ARGS)
	signoff run signoff/rob_top$(GRADE_SUFFIX).toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing check-scan check-xprop check-targets check-spares
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)
	$(MAKE) check-handoff-sdc-base
	$(MAKE) REV=a1 signoff-a1

# Revision A1's two levels and its own checks, run with REV=a1, and its ECO
# revision unless GRADE is set. A1's RTL is A0's with the copies in rtl/a1,
# laid out by the whole flow as A0 is; the metal-only stage that made A1
# from A0's routed levels up to release 1.7 (tools/metal.mk and
# tools/a1.mk, at commit 1cca680) is not part of this build.
.PHONY: signoff-a1

signoff-a1: synth slice-final top-final
	@test "$(REV)" = a1 || { echo "signoff-a1: REV is not a1"; exit 1; }
	signoff run signoff/rob_slice$(GRADE_SUFFIX)_a1.toml $(SIGNOFF_ARGS)
	signoff run signoff/rob_top$(GRADE_SUFFIX)_a1.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing check-scan check-xprop check-targets check-spares
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)
	$(MAKE) check-handoff-sdc-base
ifeq ($(GRADE),)
	$(MAKE) eco
	signoff run signoff/rob_top_eco_a1.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing FLAT_DIR=$(BUILD_DIR)/flat_timing_eco FLAT_TOP_DIR=$(BUILD_DIR)/rob_top_eco FLAT_SDC=constraints/rob_top_eco
	$(MAKE) check-scan check-xprop CHECK_DIR=$(BUILD_DIR)/checks_eco SCAN_TOP_NETLIST=$(BUILD_DIR)/rob_top_eco/final.v
	$(MAKE) check-spares CHECK_DIR=$(BUILD_DIR)/checks_eco SPARE_TOP_DEF=$(BUILD_DIR)/rob_top_eco/final.def
	$(MAKE) check-eco equiv-eco
	$(MAKE) check-handoff-sdc-eco
endif

# Revision B0's two levels, its own checks, its ECO revision and the proofs
# of its changed units, run with REV=b0. The ECO revision's top holds the
# B0 slice as signed off on its own.
.PHONY: signoff-b0 prove-b0 handoff-b0 ci-b0

signoff-b0: synth slice-final top-final
	@test "$(REV)" = b0 || { echo "signoff-b0: REV is not b0"; exit 1; }
	signoff run signoff/rob_slice_b0.toml $(SIGNOFF_ARGS)
	signoff run signoff/rob_top_b0.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing check-scan check-xprop check-targets check-spares
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)
	$(MAKE) check-handoff-sdc-base
	$(MAKE) eco
	signoff run signoff/rob_top_b0_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing FLAT_DIR=$(BUILD_DIR)/flat_timing_eco FLAT_TOP_DIR=$(BUILD_DIR)/rob_top_eco FLAT_SDC=constraints/rob_top_eco
	$(MAKE) check-scan check-xprop CHECK_DIR=$(BUILD_DIR)/checks_eco SCAN_TOP_NETLIST=$(BUILD_DIR)/rob_top_eco/final.v
	$(MAKE) check-spares CHECK_DIR=$(BUILD_DIR)/checks_eco SPARE_TOP_DEF=$(BUILD_DIR)/rob_top_eco/final.def
	$(MAKE) check-eco equiv-eco
	$(MAKE) check-handoff-sdc-eco
	$(MAKE) prove-b0

# Each changed unit of B0 against A1's at its ports: B0's synthesized unit
# against A1's RTL (equiv-b0-units), and B0's RTL against A1's with the scan
# enable free (SBY)
prove-b0: equiv-b0-units
	scripts/prove_b0_slice.sh $(BUILD_DIR)/proofs
	scripts/prove_b0_top.sh $(BUILD_DIR)/proofs

handoff-b0:
	$(MAKE) REV=b0 handoff-base handoff-eco

# Derivative E192's two levels, its own checks (the floorplan against its
# own macros and die), its ECO revision and the proofs of its units at the
# shared entries, run with REV=e192. The ECO revision's top holds the E192
# slice as signed off on its own.
.PHONY: signoff-e192 prove-e192 handoff-e192 ci-e192

signoff-e192: synth slice-final top-final
	@test "$(REV)" = e192 || { echo "signoff-e192: REV is not e192"; exit 1; }
	signoff run signoff/rob_slice_e192.toml $(SIGNOFF_ARGS)
	signoff run signoff/rob_top_e192.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing check-scan check-xprop check-targets check-spares
	python3 scripts/check_floorplan.py --build $(BUILD_DIR) --derivative e192
	$(MAKE) check-handoff-sdc-base
	$(MAKE) eco
	signoff run signoff/rob_top_e192_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) flat-timing FLAT_DIR=$(BUILD_DIR)/flat_timing_eco FLAT_TOP_DIR=$(BUILD_DIR)/rob_top_eco FLAT_SDC=constraints/rob_top_eco
	$(MAKE) check-scan check-xprop CHECK_DIR=$(BUILD_DIR)/checks_eco SCAN_TOP_NETLIST=$(BUILD_DIR)/rob_top_eco/final.v
	$(MAKE) check-spares CHECK_DIR=$(BUILD_DIR)/checks_eco SPARE_TOP_DEF=$(BUILD_DIR)/rob_top_eco/final.def
	$(MAKE) check-eco equiv-eco
	$(MAKE) check-handoff-sdc-eco
	$(MAKE) prove-e192

# E192's width-changed slice units against B0's at entries 0 to 191
prove-e192:
	scripts/prove_e192_units.sh $(BUILD_DIR)/proofs_e192

handoff-e192:
	$(MAKE) REV=e192 handoff-base handoff-eco

# Power of revisions A1 and B0 and derivative E192 on the bench's fill and
# faults runs, each level's own configuration with that run as the
# workload, beside the sign-off workload; not release figures.
# POWER_LEVELS picks the levels. A top's run counts each slice with the
# figure of the slice's own whole run only where that run passed on the
# slice's GDS as built here; else the slice counts by its Liberty, which
# carries no power. A top's run whose log does not say that each slice
# counts with its own run therefore fails: run the slice's whole sign-off
# in the same build first.
POWER_LEVELS ?= rob_slice_a1 rob_top_a1 rob_slice_b0 rob_top_b0 rob_slice_e192 rob_top_e192
POWER_RUNS   := $(foreach level,$(POWER_LEVELS),$(level)_fill $(level)_faults)

.PHONY: power-runs

power-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@for run in $(POWER_RUNS); do \
	  signoff run tests/power/$$run.toml --only power --out $(SIGNOFF_OUT)/power_$$run > $(SIGNOFF_OUT)/power_$$run.log 2>&1 \
	    || { tail -5 $(SIGNOFF_OUT)/power_$$run.log; exit 1; }; \
	  grep -h '^PASS  power\|^figures:' $(SIGNOFF_OUT)/power_$$run.log | sed "s/^/$$run: /"; \
	  case $$run in rob_top*) grep -q 'note: each rob_slice counts with' $(SIGNOFF_OUT)/power_$$run.log \
	    || { echo "$$run: the slices are not counted with their own runs (no slice run passed on this GDS)"; exit 1; } ;; esac; \
	  grep -h 'note: each rob_slice counts with' $(SIGNOFF_OUT)/power_$$run.log | sed "s/^ */$$run: /"; \
	done

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# CI runs its checks as parallel jobs of one make. Every job runs on at
# most CI_CORES cores: each sign-off run takes them by -j, in a folder of its
# own, and synthesis, layout and the equivalence checks run at that many
# threads. At most CI_JOBS jobs run together, so CI holds CI_JOBS x CI_CORES
# cores, 15 by default.
CI_JOBS             ?= 5
CI_CORES            ?= 3
CI_THREADS          := THREADS=$(CI_CORES) SYNTH_THREADS=$(CI_CORES) UNIT_THREADS=$(CI_CORES)
CI_FUNCTION_CHECKS  := lock,design,bench,coverage,mutants
CI_SOURCE_CHECKS    := lock,design,bench
CI_LEVEL_SUFFIX     := $(GRADE_SUFFIX)$(REV_SUFFIX)

# Revisions built from their own RTL. For each, CI runs the function checks
# of both its levels, and ci-REV-flow with REV set (synthesis, the flow
# through placement with the checks that follow it, and its own proofs).
CI_REVISIONS        ?= b0 e192

# Lock, design, bench, coverage and mutants of the base and of each
# revision, the tops first since they take longest; lock, design and bench
# of the grade and of every A1 level
CI_FUNCTION_RUNS    := $(foreach level,rob_top rob_slice,$(addprefix ci-function-$(level),$(addprefix _,$(CI_REVISIONS)) _))
CI_FUNCTION_RUNS    := $(patsubst %_,%,$(CI_FUNCTION_RUNS))
CI_SOURCE_RUNS      := $(addprefix ci-sources-,rob_slice_g1000 rob_top_g1000 rob_slice_a1 rob_top_a1 rob_top_eco_a1 \
                         rob_slice_g1000_a1 rob_top_g1000_a1)

.PHONY: ci-jobs ci-layout ci-early-synth ci-grade-early $(addprefix ci-revision-,$(CI_REVISIONS))

# What continuous integration runs on every landing. Make starts the jobs in
# this order, so the long ones and those that wait on synthesis come first.
ci:
	$(MAKE) synth
	$(MAKE) GRADE=g1000 synth
	$(foreach rev,$(CI_REVISIONS),$(MAKE) REV=$(rev) synth && ) true
	$(MAKE) -j$(CI_JOBS) $(CI_THREADS) ci-jobs

ci-jobs: $(filter ci-function-rob_top%,$(CI_FUNCTION_RUNS)) $(addprefix ci-revision-,$(CI_REVISIONS)) ci-layout \
         $(filter ci-function-rob_slice%,$(CI_FUNCTION_RUNS)) ci-grade-early $(CI_SOURCE_RUNS)

$(addprefix ci-revision-,$(CI_REVISIONS)): ci-revision-%:
	$(MAKE) REV=$* ci-$*-flow

ci-grade-early:
	$(MAKE) GRADE=g1000 ci-early-synth

# Lock, design, bench, coverage and mutants of one configuration
ci-function-%:
	signoff run signoff/$*.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_$*

# Lock, design and bench of one configuration
ci-sources-%:
	signoff run signoff/$*.toml -j $(CI_CORES) --only $(CI_SOURCE_CHECKS) --out $(SIGNOFF_OUT)/ci_$*

# One job, in this order: both levels through global placement, the
# slice's views taken from its placement; the placed slice proved equal to
# its RTL; early sign-off of the placed slice and of the top's netlist,
# which reads those views; the floorplan and scan check of both levels
ci-layout:
	$(MAKE) SLICE_VIEW_DB=$(BUILD_DIR)/rob_slice/3_place.odb slice-layout slice-views top-layout $(SLICE_PLACED_NETLIST)
	$(MAKE) equiv-slice SLICE_EQ_NETLIST=$(SLICE_PLACED_NETLIST)
	signoff run signoff/rob_slice$(CI_LEVEL_SUFFIX).toml -j $(CI_CORES) --early $(BUILD_DIR)/rob_slice/3_place.def
	signoff run signoff/rob_top$(CI_LEVEL_SUFFIX).toml -j $(CI_CORES) --early $(BUILD_DIR)/rob_top/synth/rob_top.v
	python3 scripts/check_floorplan.py --build $(BUILD_DIR) $(if $(filter e192,$(REV)),--derivative e192)

# Early sign-off of both synthesized netlists, for a level that CI does not
# place
ci-early-synth: ci-early-synth-slice ci-early-synth-top

ci-early-synth-%: synth
	signoff run signoff/rob_$*$(CI_LEVEL_SUFFIX).toml -j $(CI_CORES) --early $(BUILD_DIR)/rob_$*/synth/rob_$*.v

# Revision B0: the function checks of both levels, and with REV=b0 its
# flow through placement with the checks that follow it and the proofs of
# its changed units
.PHONY: ci-b0-flow ci-prove-b0 ci-prove-b0-slice ci-prove-b0-top

ci-b0: ci-function-rob_top_b0 ci-function-rob_slice_b0 ci-b0-flow

ci-b0-flow: ci-layout ci-prove-b0
	@test "$(REV)" = b0 || { echo "ci-b0-flow: REV is not b0"; exit 1; }

# prove-b0's three parts side by side
ci-prove-b0: equiv-b0-units ci-prove-b0-slice ci-prove-b0-top

ci-prove-b0-slice:
	scripts/prove_b0_slice.sh $(BUILD_DIR)/proofs

ci-prove-b0-top:
	scripts/prove_b0_top.sh $(BUILD_DIR)/proofs

# Derivative E192: the function checks of both levels, and with REV=e192
# its flow through placement with the checks that follow it and the proofs
# of its units against B0's
.PHONY: ci-e192-flow

ci-e192: ci-function-rob_top_e192 ci-function-rob_slice_e192 ci-e192-flow

ci-e192-flow: ci-layout prove-e192
	@test "$(REV)" = e192 || { echo "ci-e192-flow: REV is not e192"; exit 1; }

# The grade's sources and benches and those of its A1 levels, and early
# sign-off of its synthesized netlists, run with GRADE set
ci-grade: $(addprefix ci-sources-rob_,slice$(GRADE_SUFFIX) top$(GRADE_SUFFIX) slice$(GRADE_SUFFIX)_a1 top$(GRADE_SUFFIX)_a1) ci-early-synth
	@test -n "$(GRADE)" || { echo "ci-grade: GRADE is not set"; exit 1; }

# --------------------------------------------------------------------------
# Layout pictures for the documents, reduced to a small palette
# --------------------------------------------------------------------------

# Spare islands are outlined in magenta, six pixels wide of each island
MARK_ISLANDS = -fill none -stroke magenta -strokewidth 4 \
               -draw "$$(awk '{printf "rectangle %d,%d %d,%d ", $$2 - 6, $$3 - 6, $$4 + 6, $$5 + 6}' $(<:.png=.islands))"

DOC_PICTURES := doc/images/rob_slice_routed.png doc/images/rob_top_routed.png doc/images/rob_top_eco_routed.png \
                doc/images/rob_slice_g1000_routed.png doc/images/rob_top_g1000_routed.png \
                doc/images/rob_slice_b0_routed.png doc/images/rob_top_b0_routed.png \
                doc/images/rob_top_b0_eco_routed.png \
                doc/images/rob_slice_e192_routed.png doc/images/rob_top_e192_routed.png \
                doc/images/rob_top_e192_eco_routed.png

doc-pictures: $(DOC_PICTURES)

doc/images/rob_slice_routed.png: build/rob_slice/reports/routed.png
	@mkdir -p $(@D)
	convert $< $(MARK_ISLANDS) -resize 600x -colors 64 $@

doc/images/rob_top_routed.png: build/rob_top/reports/routed.png
	@mkdir -p $(@D)
	convert $< $(MARK_ISLANDS) -resize 900x -colors 64 $@

doc/images/rob_top_eco_routed.png: build/rob_top_eco/reports/routed.png
	@mkdir -p $(@D)
	convert $< $(MARK_ISLANDS) -resize 900x -colors 64 $@

doc/images/rob_slice_g1000_routed.png: build/g1000/rob_slice/reports/routed.png
	@mkdir -p $(@D)
	convert $< $(MARK_ISLANDS) -resize 600x -colors 64 $@

doc/images/rob_top_g1000_routed.png: build/g1000/rob_top/reports/routed.png
	@mkdir -p $(@D)
	convert $< $(MARK_ISLANDS) -resize 900x -colors 64 $@

# Revision B0's pictures are drawn by the rules of its own build (REV=b0)
B0_PICTURE_SOURCES := build/b0/rob_slice/reports/routed.png build/b0/rob_top/reports/routed.png \
                      build/b0/rob_top_eco/reports/routed.png

.PHONY: b0-pictures

b0-pictures:
	$(MAKE) REV=b0 $(B0_PICTURE_SOURCES)

# $(1): a picture whose islands file lies beside it
mark_islands_of = -fill none -stroke magenta -strokewidth 4 \
                  -draw "$$(awk '{printf "rectangle %d,%d %d,%d ", $$2 - 6, $$3 - 6, $$4 + 6, $$5 + 6}' $(1:.png=.islands))"

doc/images/rob_slice_b0_routed.png: b0-pictures
	@mkdir -p $(@D)
	convert build/b0/rob_slice/reports/routed.png $(call mark_islands_of,build/b0/rob_slice/reports/routed.png) \
	  -resize 600x -colors 64 $@

doc/images/rob_top_b0_routed.png: b0-pictures
	@mkdir -p $(@D)
	convert build/b0/rob_top/reports/routed.png $(call mark_islands_of,build/b0/rob_top/reports/routed.png) \
	  -resize 900x -colors 64 $@

doc/images/rob_top_b0_eco_routed.png: b0-pictures
	@mkdir -p $(@D)
	convert build/b0/rob_top_eco/reports/routed.png $(call mark_islands_of,build/b0/rob_top_eco/reports/routed.png) \
	  -resize 900x -colors 64 $@

# Derivative E192's pictures, drawn by the rules of its own build (REV=e192)
E192_PICTURE_SOURCES := build/e192/rob_slice/reports/routed.png build/e192/rob_top/reports/routed.png \
                        build/e192/rob_top_eco/reports/routed.png

.PHONY: e192-pictures

e192-pictures:
	$(MAKE) REV=e192 $(E192_PICTURE_SOURCES)

doc/images/rob_slice_e192_routed.png: e192-pictures
	@mkdir -p $(@D)
	convert build/e192/rob_slice/reports/routed.png $(call mark_islands_of,build/e192/rob_slice/reports/routed.png) \
	  -resize 600x -colors 64 $@

doc/images/rob_top_e192_routed.png: e192-pictures
	@mkdir -p $(@D)
	convert build/e192/rob_top/reports/routed.png $(call mark_islands_of,build/e192/rob_top/reports/routed.png) \
	  -resize 900x -colors 64 $@

doc/images/rob_top_e192_eco_routed.png: e192-pictures
	@mkdir -p $(@D)
	convert build/e192/rob_top_eco/reports/routed.png $(call mark_islands_of,build/e192/rob_top_eco/reports/routed.png) \
	  -resize 900x -colors 64 $@

# --------------------------------------------------------------------------
# Hand-off of the speed grade
# --------------------------------------------------------------------------

.PHONY: handoff-grade

handoff: handoff-grade handoff-rev-a1 handoff-b0 handoff-e192

handoff-grade:
	$(MAKE) GRADE=g1000 handoff-base
	$(MAKE) GRADE=g1000 REV=a1 handoff-base

.PHONY: handoff-rev-a1

handoff-rev-a1:
	$(MAKE) REV=a1 handoff-base handoff-eco
