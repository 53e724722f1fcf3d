# ==========================================================================
# sim.mk : testbench runs in poppy and in Verilator
# ==========================================================================

SIM_THREADS ?= 4

BENCH_RTL   := rtl/rob_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv)) models/fakeregfile_128x64.v models/fakeregfile_64x64.v
# The watch of the clear command at the core link looks inside the design,
# so the sign-off runs leave it out
BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv tb/rob_ref_pkg.sv tb/rob_tb.sv tb/rob_link_watch.sv
# age_long passes 2^24 acceptances (2^20 in E192), far beyond the sign-off
# bench's time, so only make sim runs it
BENCH_RUNS  := workload latency faults backpressure core_reset ring_reset age race fill random \
               clear_ignored ring_release clear_crossing dma_stall age_wrap age_long

# Revision A1: A0's files with the changed copies from rtl/a1, and the
# watch of the slice pins, which the sign-off runs leave out
BENCH_RTL_A1   := $(foreach file,$(BENCH_RTL),$(or $(wildcard rtl/a1/$(notdir $(file))),$(file)))
BENCH_FILES_A1 := $(BENCH_FILES) tb/rob_slice_watch.sv
BENCH_RUNS_A1  := $(BENCH_RUNS) last_clear

.PHONY: sim-rtl sim-rtl-a1 sim-verilator sim-verilator-a1

# A run passes when it exits 0, prints BENCH PASS and prints no BENCH FAIL
# $(1): log folder, $(2): sources, $(3): runs, $(4): more run arguments,
# $(5): label
define poppy_runs
	@mkdir -p $(1)
	@for run in $(3); do \
	  poppy sim --cache $(1)/cache --threads $(SIM_THREADS) --top rob_tb $(2) \
	    +test=$$run +seed=1 $(4) > $(1)/$$run.log 2>&1; \
	  status=$$?; last=`grep "^BENCH" $(1)/$$run.log | sort -u`; \
	  echo "poppy $(5)$$run: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
endef

# $(1): binary, $(2): runs, $(3): more run arguments, $(4): label
define verilator_runs
	@for run in $(2); do \
	  $(1) +test=$$run +seed=1 $(3) > $(dir $(1))$$run.log 2>&1; \
	  status=$$?; last=`grep "^BENCH" $(dir $(1))$$run.log | sort -u`; \
	  echo "verilator $(4)$$run: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
endef

# $(1): folder, $(2): sources
define verilator_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module rob_tb \
	  --Mdir $(1)/verilator $(2) > $(1)/verilator.log 2>&1 \
	  || { tail -20 $(1)/verilator.log; exit 1; }
endef

# --------------------------------------------------------------------------
# Revision A0 on A0's RTL
# --------------------------------------------------------------------------

sim-rtl: $(BENCH_RTL) $(BENCH_FILES)
	$(call poppy_runs,build/sim/poppy,$(BENCH_RTL) $(BENCH_FILES),$(BENCH_RUNS))

build/sim/verilator/Vrob_tb: $(BENCH_RTL) $(BENCH_FILES)
	$(call verilator_build,build/sim,$(BENCH_RTL) $(BENCH_FILES))

sim-verilator: build/sim/verilator/Vrob_tb
	$(call verilator_runs,$<,$(BENCH_RUNS))

# --------------------------------------------------------------------------
# Revision A1 on A1's RTL
# --------------------------------------------------------------------------

sim-rtl-a1: $(BENCH_RTL_A1) $(BENCH_FILES_A1)
	$(call poppy_runs,build/sim_a1/poppy,$(BENCH_RTL_A1) $(BENCH_FILES_A1),$(BENCH_RUNS_A1),+revision=a1,a1 )

build/sim_a1/verilator/Vrob_tb: $(BENCH_RTL_A1) $(BENCH_FILES_A1)
	$(call verilator_build,build/sim_a1,$(BENCH_RTL_A1) $(BENCH_FILES_A1))

sim-verilator-a1: build/sim_a1/verilator/Vrob_tb
	$(call verilator_runs,$<,$(BENCH_RUNS_A1),+revision=a1,a1 )

# --------------------------------------------------------------------------
# Revision B0 on B0's RTL
# --------------------------------------------------------------------------

# B0's files are A1's with the changed copies from rtl/b0, and the files
# that only B0 has; it is run with A1's runs and revision argument, since
# B0's function is A1's
B0_NEW_RTL      := $(filter-out $(addprefix rtl/b0/,$(notdir $(BENCH_RTL))),$(sort $(wildcard rtl/b0/*.sv)))
BENCH_RTL_B0    := $(foreach file,$(BENCH_RTL_A1),$(or $(wildcard rtl/b0/$(notdir $(file))),$(file))) $(B0_NEW_RTL)
BENCH_FILES_B0  := $(sort $(wildcard tb/cells/*.sv)) $(filter-out tb/cells/%,$(BENCH_FILES_A1))
SIM_B0_DIR      ?= build/sim_b0

.PHONY: sim-rtl-b0 sim-verilator-b0

sim-rtl-b0: $(BENCH_RTL_B0) $(BENCH_FILES_B0)
	$(call poppy_runs,$(SIM_B0_DIR)/poppy,$(BENCH_RTL_B0) $(BENCH_FILES_B0),$(BENCH_RUNS_A1),+revision=a1,b0 )

$(SIM_B0_DIR)/verilator/Vrob_tb: $(BENCH_RTL_B0) $(BENCH_FILES_B0)
	$(call verilator_build,$(SIM_B0_DIR),$(BENCH_RTL_B0) $(BENCH_FILES_B0))

sim-verilator-b0: $(SIM_B0_DIR)/verilator/Vrob_tb
	$(call verilator_runs,$<,$(BENCH_RUNS_A1),+revision=a1,b0 )

# --------------------------------------------------------------------------
# Derivative E192 on E192's RTL
# --------------------------------------------------------------------------

# E192's files are B0's with the changed copies from rtl/e192; it is run
# with A1's runs, the run of entry fields that name no entry, and its own
# revision argument
BENCH_RTL_E192  := $(foreach file,$(BENCH_RTL_B0),$(or $(wildcard rtl/e192/$(notdir $(file))),$(file)))
BENCH_RUNS_E192 := $(BENCH_RUNS_A1) tag_range
SIM_E192_DIR    ?= build/sim_e192

.PHONY: sim-rtl-e192 sim-verilator-e192

sim-rtl-e192: $(BENCH_RTL_E192) $(BENCH_FILES_B0)
	$(call poppy_runs,$(SIM_E192_DIR)/poppy,$(BENCH_RTL_E192) $(BENCH_FILES_B0),$(BENCH_RUNS_E192),+revision=e192,e192 )

$(SIM_E192_DIR)/verilator/Vrob_tb: $(BENCH_RTL_E192) $(BENCH_FILES_B0)
	$(call verilator_build,$(SIM_E192_DIR),$(BENCH_RTL_E192) $(BENCH_FILES_B0))

sim-verilator-e192: $(SIM_E192_DIR)/verilator/Vrob_tb
	$(call verilator_runs,$<,$(BENCH_RUNS_E192),+revision=e192,e192 )

# --------------------------------------------------------------------------
# Ring and reset runs at the ends of the clock ratio
# --------------------------------------------------------------------------

# clk at ring_clk's 200 MHz and at five times it, on the Verilator builds
# above; every run is made, and the target fails after them if one failed
RATIO_RUNS    := clear_ignored ring_release clear_crossing ring_reset core_reset
RATIO_PERIODS := 5.0 1.0

# $(1): binary, $(2): more run arguments, $(3): label
define verilator_ratio_runs
	@failed=0; \
	for period in $(RATIO_PERIODS); do \
	  for run in $(RATIO_RUNS); do \
	    log=$(dir $(1))$$run.period_$$period.log; \
	    $(1) +test=$$run +seed=1 $(2) +period_ns=$$period > $$log 2>&1; \
	    status=$$?; last=`grep "^BENCH" $$log | sort -u`; \
	    echo "verilator $(3)$$run period_ns=$$period: $$last"; \
	    [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: sim-ratios sim-ratios-a0 sim-ratios-a1 sim-ratios-b0 sim-ratios-e192

sim: sim-ratios

sim-ratios: sim-ratios-a0 sim-ratios-a1 sim-ratios-b0 sim-ratios-e192

sim-ratios-a0: build/sim/verilator/Vrob_tb
	$(call verilator_ratio_runs,$<,,)

sim-ratios-a1: build/sim_a1/verilator/Vrob_tb
	$(call verilator_ratio_runs,$<,+revision=a1,a1 )

sim-ratios-b0: $(SIM_B0_DIR)/verilator/Vrob_tb
	$(call verilator_ratio_runs,$<,+revision=a1,b0 )

sim-ratios-e192: $(SIM_E192_DIR)/verilator/Vrob_tb
	$(call verilator_ratio_runs,$<,+revision=e192,e192 )
