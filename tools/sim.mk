# ==========================================================================
# sim.mk : testbench runs in poppy and in Verilator
# ==========================================================================

SIM_THREADS ?= 4

BENCH_RTL   := rtl/rob_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv)) models/fakeregfile_128x64.v models/fakeregfile_64x64.v
BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv tb/rob_ref_pkg.sv tb/rob_tb.sv
BENCH_RUNS  := workload latency faults backpressure core_reset ring_reset age race fill random

.PHONY: sim-rtl sim-verilator

# A run passes when it exits 0, prints BENCH PASS and prints no BENCH FAIL
sim-rtl: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p build/sim/poppy
	@for run in $(BENCH_RUNS); do \
	  poppy sim --cache build/sim/poppy/cache --threads $(SIM_THREADS) --top rob_tb $(BENCH_RTL) $(BENCH_FILES) \
	    +test=$$run +seed=1 > build/sim/poppy/$$run.log 2>&1; \
	  status=$$?; last=`grep "^BENCH" build/sim/poppy/$$run.log | sort -u`; \
	  echo "poppy $$run: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

build/sim/verilator/Vrob_tb: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p build/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module rob_tb \
	  --Mdir build/sim/verilator $(BENCH_RTL) $(BENCH_FILES) > build/sim/verilator.log 2>&1 \
	  || { tail -20 build/sim/verilator.log; exit 1; }

sim-verilator: build/sim/verilator/Vrob_tb
	@for run in $(BENCH_RUNS); do \
	  $< +test=$$run +seed=1 > build/sim/verilator/$$run.log 2>&1; \
	  status=$$?; last=`grep "^BENCH" build/sim/verilator/$$run.log | sort -u`; \
	  echo "verilator $$run: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
