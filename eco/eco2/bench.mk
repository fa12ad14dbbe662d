# RELEASE 1.3: TESTBENCH
# The patched top bench runs through the bench target of tb/bench.mk on the
# patched RTL. The patch also changes the ring host header, so the file list
# takes its include folder from the patched copy.

ECO2_BENCH_OUT    := $(ECO2_DIR)/tb
ECO2_BENCH_FILES  := $(ECO2_SRC)/tb/dpd_adapter_tb.sv
ECO2_BENCH_INCDIR := $(ECO2_SRC)/tb
ECO2_BENCH_TESTS  ?= $(ECO1_BENCH_TESTS)
ECO2_MACROS        = $(sort $(wildcard macros/*.sv))

.PHONY: eco2-bench eco2-bench-short eco2-bench-verilator eco2-bench-faults

eco2-bench: $(ECO2_SRC)/.done
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(ECO2_RTL) $(ECO2_MACROS)" BENCH_FILES=$(ECO2_BENCH_FILES) \
	  BENCH_INCDIR=$(ECO2_BENCH_INCDIR) BENCH_OUT=$(ECO2_BENCH_OUT) BENCH_TESTS="$(ECO2_BENCH_TESTS)"

# SHORT RUN FOR CI
# The runs that hold release 1.3's checks.
ECO2_SHORT_TESTS ?= ring reset_core reset_ring reset_both silent saturation

eco2-bench-short: $(ECO2_SRC)/.done
	@$(MAKE) --no-print-directory eco2-bench ECO2_BENCH_TESTS="$(ECO2_SHORT_TESTS)"

# VERILATOR
# The sign-off builds the bench with Verilator. Each run here starts once
# from zeros and once from a random state for each seed, with the period
# added last as the sign-off adds it. Verilator's own closing lines start
# with a dash and are left out of the verdict.
ECO2_VERILATOR_OUT   := $(ECO2_BENCH_OUT)/verilator
ECO2_VERILATOR_BIN   := $(ECO2_VERILATOR_OUT)/obj/V$(BENCH_TOP)
ECO2_VERILATOR_TESTS ?= $(ECO2_BENCH_TESTS)
ECO2_VERILATOR_SEEDS ?= 1 2 3

$(ECO2_VERILATOR_BIN): $(ECO2_SRC)/.done
	@test -f "$(BENCH_CELLS)" || { echo "eco2-bench-verilator: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(ECO2_VERILATOR_OUT)
	@printf '%s\n' +incdir+$(ECO2_BENCH_INCDIR) $(BENCH_CELLS) $(ECO2_RTL) $(ECO2_MACROS) $(ECO2_BENCH_FILES) \
	  > $(ECO2_VERILATOR_OUT)/files.f
	@rm -f $@
	@verilator --binary --timing -Wno-fatal --x-initial unique --top-module $(BENCH_TOP) -f $(ECO2_VERILATOR_OUT)/files.f \
	  -Mdir $(ECO2_VERILATOR_OUT)/obj -j $(BENCH_THREADS) > $(ECO2_VERILATOR_OUT)/build.log 2>&1 \
	  || { echo "eco2-bench-verilator: build failed, see $(ECO2_VERILATOR_OUT)/build.log"; exit 1; }

eco2-bench-verilator: $(ECO2_VERILATOR_BIN)
	@mkdir -p $(ECO2_VERILATOR_OUT)/logs
	@failed=0; \
	for test in $(ECO2_VERILATOR_TESTS); do \
	  for start in zeros $(addprefix seed,$(ECO2_VERILATOR_SEEDS)); do \
	    case $$start in zeros) init="+verilator+rand+reset+0";; *) init="+verilator+rand+reset+2 +verilator+seed+$${start#seed}";; esac; \
	    log=$(ECO2_VERILATOR_OUT)/logs/$$test.$$start.log; \
	    begin=$$(date +%s.%N); \
	    timeout $(BENCH_TIMEOUT) $(ECO2_VERILATOR_BIN) $$init +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    if [ $$status -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log \
	       || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then verdict=FAIL; failed=1; else verdict=PASS; fi; \
	    printf '%-16s %-6s %s %6.2f s\n' $$test $$start $$verdict $$seconds; \
	    [ $$verdict = PASS ] || { echo "  status $$status, see $$log"; grep -m 3 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log || tail -n 3 $$log; }; \
	  done; \
	done; \
	exit $$failed

# PLANTED FAULTS
# Each patch under eco/eco2/faults is applied to a copy of the patched RTL,
# and the top bench's runs that hold the history checks and the unit bench
# run on the copy. The line "Caught by:" of a patch names the runs that must
# fail with a failure line of their own bench; a build error or a time-out
# does not count. The unit bench counts as "unit" when both the simulator
# and Verilator print its failure line. The table goes to
# build/eco2/tb_faults/summary.txt.
ECO2_FAULTS      := $(sort $(wildcard $(ECO2)/faults/*.patch))
ECO2_FAULT_DIR   := $(ECO2_DIR)/tb_faults
ECO2_FAULT_TESTS ?= ring reset_core reset_both saturation

eco2-bench-faults: $(ECO2_SRC)/.done
	@test -n "$(ECO2_FAULTS)" || { echo "eco2-bench-faults: no patch in $(ECO2)/faults"; exit 1; }
	@mkdir -p $(ECO2_FAULT_DIR)
	@printf '%-22s %-36s %-36s %s\n' fault "must fail" "failed" verdict > $(ECO2_FAULT_DIR)/summary.txt
	@missed=0; \
	for fault in $(ECO2_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(ECO2_FAULT_DIR)/$$name; \
	  expect=$$(sed -n 's/^Caught by: *//p' $$fault); \
	  [ -n "$$expect" ] || { echo "eco2-bench-faults: $$fault has no Caught by line"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO2_SRC)/rtl $$dir/; \
	  patch -d $$dir -p1 --no-backup-if-mismatch -s < $$fault || { echo "eco2-bench-faults: $$fault does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory bench BENCH_RTL="$(addprefix $$dir/,$(FLOW_RTL)) $(ECO2_MACROS)" \
	    BENCH_FILES=$(ECO2_BENCH_FILES) BENCH_INCDIR=$(ECO2_BENCH_INCDIR) BENCH_OUT=$$dir/tb \
	    BENCH_TESTS="$(ECO2_FAULT_TESTS)" > $$dir/bench.txt 2>&1; \
	  $(MAKE) -k --no-print-directory eco2-unit ECO2_UNIT_RTL=$$dir/rtl ECO2_UNIT_OUT=$$dir/unit ECO2_UNIT_SEEDS=1 \
	    > $$dir/unit.txt 2>&1; \
	  failed=""; \
	  for test in $(ECO2_FAULT_TESTS); do \
	    grep -q 'BENCH FAIL' $$dir/tb/logs/$$test.log 2>/dev/null && failed="$$failed $$test"; \
	  done; \
	  grep -q 'CEILING UNIT FAIL' $$dir/unit/sim_seed1.log 2>/dev/null \
	    && grep -q 'CEILING UNIT FAIL' $$dir/unit/verilator_seed1.log 2>/dev/null && failed="$$failed unit"; \
	  verdict=caught; \
	  for run in $$expect; do \
	    case " $$failed " in *" $$run "*) ;; *) verdict=MISSED; missed=1;; esac; \
	  done; \
	  printf '%-22s %-36s %-36s %s\n' $$name "$$expect" "$${failed# }" $$verdict >> $(ECO2_FAULT_DIR)/summary.txt; \
	done; \
	cat $(ECO2_FAULT_DIR)/summary.txt; \
	exit $$missed
