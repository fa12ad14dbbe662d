# TESTBENCH
# The kit's cell models give the instantiated clock-gate cell its behaviour.
BENCH_TOP     := dpd_adapter_tb
BENCH_FILES   := tb/dpd_adapter_tb.sv
BENCH_HEADERS := tb/dpd_ring_host.svh
BENCH_OUT     := build/tb
BENCH_RTL     ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard macros/*.sv))
BENCH_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TESTS   ?= workload quarter idle reset_core reset_ring reset_both reset_crossing ring backpressure control silent saturation
BENCH_PERIOD  ?= 0.851
BENCH_ARGS    ?=
BENCH_SEED    ?= 1
BENCH_THREADS ?= $(or $(THREADS),4)

BENCH_BIN := $(BENCH_OUT)/verilator/V$(BENCH_TOP)

# A run passes when its last own line is BENCH PASS and nothing failed; the
# simulator's closing report lines start with "- " and are skipped.
define bench_verdict
if grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $(1); then echo "FAIL"; \
elif [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]; then echo "PASS"; \
else echo "FAIL"; fi
endef

.PHONY: bench bench-build bench-sim

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_RTL)
	@mkdir -p $(BENCH_OUT)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Itb --Mdir $(BENCH_OUT)/verilator -o V$(BENCH_TOP) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_OUT)/verilator.log 2>&1 \
	  || { tail -n 30 $(BENCH_OUT)/verilator.log; exit 1; }

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_OUT)/logs
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_OUT)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$test $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$status -eq 0 ] || verdict=FAIL; \
	  printf '%-16s %s %6.2f s\n' $$test $$verdict $$seconds; \
	  [ $$verdict = PASS ] || { failed=1; grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log; }; \
	done; \
	exit $$failed

# The same runs in the four-state simulator, whose command line is SIM_RUN
# from tools/tools.mk, called with the file list, the top module and the seed.

bench-sim:
ifndef SIM_RUN
	@echo "bench-sim: SIM_RUN is not defined (tools/tools.mk)"; exit 1
else
	@mkdir -p $(BENCH_OUT)/sim
	@printf '%s\n' +incdir+tb $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_OUT)/sim/files.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_OUT)/sim/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(call SIM_RUN,$(BENCH_OUT)/sim/files.f,$(BENCH_TOP),$(BENCH_SEED)) \
	    +test=$$test $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2> $$log.err; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$status -eq 0 ] || verdict=FAIL; \
	  printf '%-16s %s %6.2f s\n' $$test $$verdict $$seconds; \
	  [ $$verdict = PASS ] || { failed=1; grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log $$log.err; }; \
	done; \
	exit $$failed
endif
