# ==========================================================================
# units.mk : equivalence of revision B0's changed units with A1's, gatesyn
#            and eqcheck
# ==========================================================================

# Each unit that B0 changes and that eqcheck can compare is synthesized
# from B0's RTL and proved equal to A1's RTL of the unit, with the scan
# enable held low, both from two cycles of reset. A1's unit stands under a wrapper with B0's port list
# (scripts/golden_wrapper.py), since B0 adds the scan enable to some. The
# register-file wrappers and the sequencer are left to the SBY proofs: their
# macros are black boxes here, compared at their pins, and B0 gates the
# macros' clock pins. A trial on the sequencer ended inconclusive (exit 2)
# with the boxes unpaired, and the wrappers have no reset for the job.
# With the flow state's error term dropped from a copy, the check gave
# NOT-EQUIVALENT (exit 1).
UNIT_DIR       ?= $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/units
UNIT_THREADS   ?= 4
B0_UNITS       := rob_slice_entry_state rob_slice_flow_state rob_error_queue rob_event_counters \
                  rob_release_arbiter rob_ring_node
UNIT_CLOCK_rob_ring_node := ring_clk
UNIT_RESET_rob_ring_node := ring_rst_n

UNIT_BASE_RTL  := rtl/rob_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
                  $(sort $(wildcard rtl/top/*.sv))
UNIT_A1_RTL    := $(foreach file,$(UNIT_BASE_RTL),$(or $(wildcard rtl/a1/$(notdir $(file))),$(file)))
UNIT_B0_RTL    := $(foreach file,$(UNIT_A1_RTL),$(or $(wildcard rtl/b0/$(notdir $(file))),$(file))) \
                  rtl/b0/rob_revision_tie.sv
UNIT_LIBS      := $(ASAP7_SS_LIBS) $(MACRO_LIBS)

unit_a1_file    = $(filter %/$(1).sv,$(UNIT_A1_RTL))

define unit_eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(UNIT)'
verilog_design2_top: '$(UNIT)'
liberty_files: [$(quoted_libs)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$(UNIT_CLOCK)']
constants: {scan_en: 0}
reset: {$(UNIT_RESET): 0}
reset_cycles: 2
hints: ['in/stages']
threads: $(UNIT_THREADS)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export unit_eq_job

.PHONY: equiv-b0-units

equiv-b0-units: $(foreach unit,$(B0_UNITS),$(UNIT_DIR)/$(unit)/verdict.txt)
	@cat $^

$(UNIT_DIR)/%/verdict.txt: $(UNIT_A1_RTL) $(UNIT_B0_RTL) scripts/golden_wrapper.py tools/units.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	python3 scripts/golden_wrapper.py --module $* --earlier $(call unit_a1_file,$*) --later rtl/b0/$*.sv --out $(@D)
	gatesyn ref --top $* $(addprefix --lib ,$(UNIT_LIBS)) --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v \
	  $(filter-out $(call unit_a1_file,$*),$(UNIT_A1_RTL)) $(@D)/$*_earlier.sv $(@D)/$*_wrapper.sv \
	  > $(@D)/ref.log 2>&1 || { tail -5 $(@D)/ref.log; exit 1; }
	gatesyn --top $* $(addprefix --lib ,$(UNIT_LIBS)) --threads $(UNIT_THREADS) --same-polarity \
	  --stages $(@D)/in/stages -o $(@D)/in/net.v $(UNIT_B0_RTL) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	printf '%s\n' "$$unit_eq_job" > $(@D)/job.yaml
	cd $(@D) && eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; echo "equiv-b0-units: $* FAIL"; exit 1; }
	@grep -h "Verdict" $(@D)/run.log | sed 's/^.*Verdict: /$*: /' | cut -c1-120 > $@

$(UNIT_DIR)/%/verdict.txt: UNIT = $*
$(UNIT_DIR)/%/verdict.txt: UNIT_CLOCK = $(or $(UNIT_CLOCK_$*),clk)
$(UNIT_DIR)/%/verdict.txt: UNIT_RESET = $(or $(UNIT_RESET_$*),rst_n)
