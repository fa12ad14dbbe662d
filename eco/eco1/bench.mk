# ECO 1: TESTBENCH OF RELEASE 1.1
# The patched top bench runs through the bench target of tb/bench.mk on the
# patched RTL. Its file list names +incdir+tb, so the ring host of tb/ is
# included; the bench patch leaves that header as it is, and the run stops
# if the two copies differ.

ECO1_BENCH_OUT   := $(ECO1_DIR)/tb
ECO1_BENCH_FILES := $(ECO1_SRC)/tb/dpd_adapter_tb.sv
ECO1_BENCH_TESTS ?= workload quarter idle reset_core reset_ring reset_both reset_crossing ring backpressure control silent saturation
ECO1_MACROS       = $(sort $(wildcard macros/*.sv))

.PHONY: eco1-bench eco1-unit eco1-unit-sim eco1-unit-verilator eco1-bench-faults

eco1-bench: $(ECO1_SRC)/.done
	@cmp -s tb/dpd_ring_host.svh $(ECO1_SRC)/tb/dpd_ring_host.svh \
	  || { echo "eco1-bench: the patched dpd_ring_host.svh differs from the one the file list includes"; exit 1; }
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(ECO1_RTL) $(ECO1_MACROS)" BENCH_FILES=$(ECO1_BENCH_FILES) \
	  BENCH_OUT=$(ECO1_BENCH_OUT) BENCH_TESTS="$(ECO1_BENCH_TESTS)"

# UNIT BENCH OF THE COUNTS
# The sequencer alone, with quick basis answers, so that each count wraps
# within seconds. The kit's cell models give the clock gates their
# behaviour. ECO1_UNIT_RTL and ECO1_UNIT_OUT let the fault runs point it at
# a faulty copy.
ECO1_UNIT_RTL   ?= $(ECO1_SRC)/rtl
ECO1_UNIT_OUT   ?= $(ECO1_DIR)/unit
ECO1_UNIT_SEEDS ?= 1 2
ECO1_UNIT_BENCH := eco/eco1/unit/skip_count_tb.sv
ECO1_UNIT_FILES  = $(BENCH_CELLS) $(ECO1_UNIT_RTL)/dpd_clock_gate.sv $(ECO1_UNIT_RTL)/dpd_sequencer.sv $(ECO1_UNIT_BENCH)

eco1-unit: eco1-unit-sim eco1-unit-verilator

$(ECO1_UNIT_OUT)/files.f: FORCE | $(ECO1_SRC)/.done
	@test -f "$(BENCH_CELLS)" || { echo "eco1-unit: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(ECO1_UNIT_OUT)
	@printf '%s\n' $(ECO1_UNIT_FILES) > $@

# A run passes only with exit status 0, the bench's pass line and no
# failure line.
eco1-unit-sim: $(ECO1_UNIT_OUT)/files.f
ifeq ($(and $(value SIM_RUN),$(value SIM_FAILED)),)
	@echo "eco1-unit: SIM_RUN or SIM_FAILED is not defined (tools/tools.mk)"; exit 1
else
	@failed=0; \
	for seed in $(ECO1_UNIT_SEEDS); do \
	  log=$(ECO1_UNIT_OUT)/sim_seed$$seed.log; \
	  timeout 600 $(call SIM_RUN,$(ECO1_UNIT_OUT)/files.f,skip_count_tb,$$seed) +seed=$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^SKIP UNIT PASS' $$log || grep -q -e 'SKIP UNIT FAIL' $(SIM_FAILED) $$log; then \
	    echo "eco1-unit: simulator, seed $$seed failed (status $$status), see $$log"; grep -m 3 'SKIP UNIT FAIL' $$log; failed=1; \
	  else \
	    echo "eco1-unit: simulator, seed $$seed passed: $$(grep -m 1 '^SKIP UNIT PASS' $$log)"; \
	  fi; \
	done; \
	exit $$failed
endif

eco1-unit-verilator: $(ECO1_UNIT_OUT)/files.f
	@mkdir -p $(ECO1_UNIT_OUT)/verilator
	@verilator --binary --timing -Wno-fatal --top-module skip_count_tb -f $(ECO1_UNIT_OUT)/files.f \
	  -Mdir $(ECO1_UNIT_OUT)/verilator -j $(BENCH_THREADS) > $(ECO1_UNIT_OUT)/verilator_build.log 2>&1 \
	  || { echo "eco1-unit: Verilator build failed, see $(ECO1_UNIT_OUT)/verilator_build.log"; exit 1; }
	@failed=0; \
	for seed in $(ECO1_UNIT_SEEDS); do \
	  log=$(ECO1_UNIT_OUT)/verilator_seed$$seed.log; \
	  timeout 600 $(ECO1_UNIT_OUT)/verilator/Vskip_count_tb +verilator+seed+$$seed +seed=$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^SKIP UNIT PASS' $$log || grep -q 'SKIP UNIT FAIL' $$log; then \
	    echo "eco1-unit: Verilator, seed $$seed failed (status $$status), see $$log"; grep -m 3 'SKIP UNIT FAIL' $$log; failed=1; \
	  else \
	    echo "eco1-unit: Verilator, seed $$seed passed: $$(grep -m 1 '^SKIP UNIT PASS' $$log)"; \
	  fi; \
	done; \
	exit $$failed

# PLANTED FAULTS
# Each patch under eco/eco1/faults is applied to a copy of the patched RTL,
# and the top bench's tests that hold the SKIPPED checks and the unit bench
# run on the copy. The line "Caught by:" of a patch names the runs that must
# fail with a failure line of their own bench; a build error or a time-out
# does not count. The table goes to build/eco1/faults/summary.txt.
ECO1_FAULTS      := $(sort $(wildcard $(ECO1)/faults/*.patch))
ECO1_FAULT_DIR   := $(ECO1_DIR)/faults
ECO1_FAULT_TESTS ?= ring silent reset_core reset_ring reset_both

eco1-bench-faults: $(ECO1_SRC)/.done
	@test -n "$(ECO1_FAULTS)" || { echo "eco1-bench-faults: no patch in $(ECO1)/faults"; exit 1; }
	@mkdir -p $(ECO1_FAULT_DIR)
	@printf '%-28s %-44s %-44s %s\n' fault "must fail" "failed" verdict > $(ECO1_FAULT_DIR)/summary.txt
	@missed=0; \
	for fault in $(ECO1_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(ECO1_FAULT_DIR)/$$name; \
	  expect=$$(sed -n 's/^Caught by: *//p' $$fault); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO1_SRC)/rtl $$dir/; \
	  patch -d $$dir -p1 --no-backup-if-mismatch -s < $$fault || { echo "eco1-bench-faults: $$fault does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory bench BENCH_RTL="$(addprefix $$dir/,$(FLOW_RTL)) $(ECO1_MACROS)" \
	    BENCH_FILES=$(ECO1_BENCH_FILES) BENCH_OUT=$$dir/tb BENCH_TESTS="$(ECO1_FAULT_TESTS)" > $$dir/bench.txt 2>&1; \
	  $(MAKE) --no-print-directory eco1-unit-sim ECO1_UNIT_RTL=$$dir/rtl ECO1_UNIT_OUT=$$dir/unit ECO1_UNIT_SEEDS=1 \
	    > $$dir/unit.txt 2>&1; \
	  failed=""; \
	  for test in $(ECO1_FAULT_TESTS); do \
	    grep -q 'BENCH FAIL' $$dir/tb/logs/$$test.log 2>/dev/null && failed="$$failed $$test"; \
	  done; \
	  grep -q 'SKIP UNIT FAIL' $$dir/unit/sim_seed1.log 2>/dev/null && failed="$$failed unit"; \
	  verdict=caught; \
	  for run in $$expect; do \
	    case " $$failed " in *" $$run "*) ;; *) verdict=MISSED; missed=1;; esac; \
	  done; \
	  printf '%-28s %-44s %-44s %s\n' $$name "$$expect" "$${failed# }" $$verdict >> $(ECO1_FAULT_DIR)/summary.txt; \
	done; \
	cat $(ECO1_FAULT_DIR)/summary.txt; \
	exit $$missed
