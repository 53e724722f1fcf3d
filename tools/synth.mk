# ==========================================================================
# synth.mk : synthesis with gatesyn and equivalence with eqcheck
# ==========================================================================

FLOW_HOME      ?= /opt/orfs/flow
BUILD_DIR      ?= build
SLICE_SYNTH_SDC ?= constraints/rob_slice.func.sdc
TOP_SYNTH_SDC   ?= constraints/rob_top.func.sdc
SYNTH_THREADS  ?= 4
EQCHECK_WALL_S ?= 1800

ASAP7_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS  := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS     := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

SLICE_RTL      := rtl/rob_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL        := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Revision A1: each file's copy from rtl/a1, else the base's
revision_a1    = $(foreach file,$(1),$(or $(wildcard rtl/a1/$(notdir $(file))),$(file)))
ifeq ($(REV),a1)
SLICE_RTL      := $(call revision_a1,$(SLICE_RTL))
TOP_RTL        := $(call revision_a1,$(TOP_RTL))
SYNTH_SLICE_ENV := RTL_FILES="$(SLICE_RTL)"
SYNTH_TOP_ENV   := RTL_FILES="$(TOP_RTL)"
endif

# Revision B0: each file's copy from rtl/b0, else from rtl/a1, else the
# base's; the top adds the revision byte's tie cells. The list goes to the
# synthesis script in RTL_FILES.
revision_b0    = $(foreach file,$(1),$(or $(wildcard rtl/b0/$(notdir $(file))),$(wildcard rtl/a1/$(notdir $(file))),$(file)))
ifeq ($(REV),b0)
SLICE_RTL      := $(call revision_b0,$(SLICE_RTL))
TOP_RTL        := $(call revision_b0,$(TOP_RTL)) rtl/b0/rob_revision_tie.sv
SYNTH_SLICE_ENV := RTL_FILES="$(SLICE_RTL)"
SYNTH_TOP_ENV   := RTL_FILES="$(TOP_RTL)"
endif

# Derivative E192: each file's copy from rtl/e192, else B0's
revision_e192  = $(foreach file,$(call revision_b0,$(1)),$(or $(wildcard rtl/e192/$(notdir $(file))),$(file)))
ifeq ($(REV),e192)
SLICE_RTL      := $(call revision_e192,$(SLICE_RTL))
TOP_RTL        := $(call revision_e192,$(TOP_RTL)) rtl/b0/rob_revision_tie.sv
SYNTH_SLICE_ENV := RTL_FILES="$(SLICE_RTL)"
SYNTH_TOP_ENV   := RTL_FILES="$(TOP_RTL)"
endif

.PHONY: synth-slice synth-top eqcheck-slice equiv-slice

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth-slice: $(BUILD_DIR)/rob_slice/synth/rob_slice.v
synth-top: $(BUILD_DIR)/rob_top/synth/rob_top.v

$(BUILD_DIR)/rob_slice/synth/rob_slice.v: tools/synth.tcl $(SLICE_RTL) constraints/rob_slice.sdc $(SLICE_SYNTH_SDC)
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(SYNTH_SLICE_ENV) gatesyn tools/synth.tcl rob_slice $(SLICE_SYNTH_SDC) $(@D) $(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log; cat $(@D)/vt_mix.rpt
	@echo "`date -u +%FT%TZ` `cat $(@D)/counts.txt`" >> $(BUILD_DIR)/synth_counts.txt

# The slice is a hardened block here, so it stays a black box
$(BUILD_DIR)/rob_top/synth/rob_top.v: tools/synth.tcl $(TOP_RTL) constraints/rob_top.sdc $(TOP_SYNTH_SDC)
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOP_ENV) gatesyn tools/synth.tcl rob_top $(TOP_SYNTH_SDC) $(@D) $(SYNTH_THREADS) rob_slice \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log; cat $(@D)/vt_mix.rpt
	@echo "`date -u +%FT%TZ` `cat $(@D)/counts.txt`" >> $(BUILD_DIR)/synth_counts.txt

# --------------------------------------------------------------------------
# Equivalence of a slice netlist with the RTL
# --------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one level below.
SLICE_EQ_NETLIST ?= $(BUILD_DIR)/rob_slice/synth/rob_slice.v
SLICE_EQ_DIR     := $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/rob_slice/eqcheck

comma := ,
space := $(subst ,, )
quoted_libs = $(subst $(space),$(comma) ,$(strip $(foreach lib,$(ASAP7_SS_LIBS) $(MACRO_LIBS),'$(lib)')))

# scan_en is held low, and scan_out, which the RTL ties low, is taken off both
# designs because scan insertion rewires it. An unknown of the RTL (golden)
# is free at every level and revision.
SLICE_EQ_GOLDEN_X ?= free
define slice_eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rob_slice'
verilog_design2_top: 'rob_slice'
liberty_files: [$(quoted_libs)]
mode: replace
golden_x: $(SLICE_EQ_GOLDEN_X)
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(SYNTH_THREADS)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export slice_eq_job

# The project's make files call the rule by its neutral name
equiv-slice: eqcheck-slice

eqcheck-slice: $(BUILD_DIR)/rob_slice/synth/rob_slice.v
	@rm -rf $(SLICE_EQ_DIR) && mkdir -p $(SLICE_EQ_DIR)/in
	gatesyn ref --top rob_slice $(addprefix --lib ,$(ASAP7_SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(SLICE_EQ_DIR)/in/ref.findings -o $(SLICE_EQ_DIR)/in/ref.v $(SLICE_RTL) > $(SLICE_EQ_DIR)/ref.log 2>&1
	cp -r $(BUILD_DIR)/rob_slice/synth/stages $(SLICE_EQ_DIR)/in/stages
	perl -0777 -pe 's/(module\s+rob_slice\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
	  $(SLICE_EQ_NETLIST) > $(SLICE_EQ_DIR)/in/net.v
	printf '%s\n' "$$slice_eq_job" > $(SLICE_EQ_DIR)/job.yaml
	cd $(SLICE_EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep "Verdict" $(SLICE_EQ_DIR)/run.log

# --------------------------------------------------------------------------
# Equivalence of a top netlist with the RTL
# --------------------------------------------------------------------------

# The slices are hard macros at the top, so both designs keep rob_slice as a
# black box and the proof compares its pins. The top has two clocks, so the
# clock-control rule is off, and crossings are the sign-off's to judge.
TOP_EQ_NETLIST ?= $(BUILD_DIR)/rob_top/synth/rob_top.v
TOP_EQ_DIR     ?= $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/rob_top/eqcheck

# A proof against a reference with unknowns can end undecided, so any
# unknown, undriven net, case rule or warning of the reference stops the
# rule before the proof, other than the left-out scan output
TOP_EQ_FINDINGS_CHECKED := ^(x|z|undriven|full_case|parallel_case|warning)( |$$)
TOP_EQ_FINDINGS_KNOWN   := ^warning the output scan_out is left out$$

define top_eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rob_top'
verilog_design2_top: 'rob_top'
liberty_files: [$(quoted_libs)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(SYNTH_THREADS)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export top_eq_job

.PHONY: eqcheck-top equiv-top

equiv-top: eqcheck-top

eqcheck-top: $(BUILD_DIR)/rob_top/synth/rob_top.v $(TOP_EQ_NETLIST)
	@rm -rf $(TOP_EQ_DIR) && mkdir -p $(TOP_EQ_DIR)/in
	gatesyn ref --top rob_top --blackbox rob_slice $(addprefix --lib ,$(ASAP7_SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(TOP_EQ_DIR)/in/ref.findings -o $(TOP_EQ_DIR)/in/ref.v $(TOP_RTL) > $(TOP_EQ_DIR)/ref.log 2>&1 \
	  || { tail -5 $(TOP_EQ_DIR)/ref.log; exit 1; }
	@grep -E '$(TOP_EQ_FINDINGS_CHECKED)' $(TOP_EQ_DIR)/in/ref.findings | grep -v -E '$(TOP_EQ_FINDINGS_KNOWN)' \
	  > $(TOP_EQ_DIR)/unknowns.txt; test ! -s $(TOP_EQ_DIR)/unknowns.txt \
	  || { echo "eqcheck-top: the reference holds other unknowns or warnings:"; cat $(TOP_EQ_DIR)/unknowns.txt; exit 1; }
	cp -r $(BUILD_DIR)/rob_top/synth/stages $(TOP_EQ_DIR)/in/stages
	perl -0777 -pe 's/(module\s+rob_top\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
	  $(TOP_EQ_NETLIST) > $(TOP_EQ_DIR)/in/net.v
	printf '%s\n' "$$top_eq_job" > $(TOP_EQ_DIR)/job.yaml
	cd $(TOP_EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep "Verdict" $(TOP_EQ_DIR)/run.log

# The proof is seen to fail on a copy of the netlist in which the flip-flop
# behind dma_valid keeps its own value
TOP_EQ_FAULT_DIR ?= $(TOP_EQ_DIR)_fault

.PHONY: eqcheck-top-fault equiv-top-fault

equiv-top-fault: eqcheck-top-fault

eqcheck-top-fault: $(BUILD_DIR)/rob_top/synth/rob_top.v $(TOP_EQ_NETLIST) scripts/netlist_fault.py
	@rm -rf $(TOP_EQ_FAULT_DIR) && mkdir -p $(TOP_EQ_FAULT_DIR)
	python3 scripts/netlist_fault.py drop-reset --port dma_valid --netlist $(TOP_EQ_NETLIST) --output $(TOP_EQ_FAULT_DIR)/rob_top.v
	$(MAKE) eqcheck-top TOP_EQ_NETLIST=$(TOP_EQ_FAULT_DIR)/rob_top.v TOP_EQ_DIR=$(TOP_EQ_FAULT_DIR)/eqcheck || true
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(TOP_EQ_FAULT_DIR)/eqcheck/run.log \
	  || { echo "eqcheck-top-fault: the faulty netlist did not end NOT-EQUIVALENT"; exit 1; }
	@grep "Verdict" $(TOP_EQ_FAULT_DIR)/eqcheck/run.log
