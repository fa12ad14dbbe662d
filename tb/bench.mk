# TESTBENCH
# The kit's cell models give the instantiated clock-gate cell its behaviour.
# The simulator's command line is SIM_RUN from tools/tools.mk, called with the
# file list, the top module, the seed and the thread count.
BENCH_TOP     := dpd_adapter_tb
BENCH_FILES   := tb/dpd_adapter_tb.sv
BENCH_OUT     := build/tb
BENCH_INCDIR  ?= tb
BENCH_RTL     ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard macros/*.sv))
BENCH_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TESTS   ?= workload quarter idle reset_core reset_ring reset_both reset_crossing ring backpressure control silent saturation
BENCH_PERIOD  ?= 0.851
BENCH_ARGS    ?=
BENCH_SEED    ?= 1
BENCH_THREADS ?= $(or $(THREADS),4)
BENCH_TIMEOUT ?= 600

# A run passes with exit status 0, BENCH PASS as the last line of its log and
# no failure line, either the bench's own or one of the simulator's
# (SIM_FAILED from tools/tools.mk).
define bench_verdict
if [ $(2) -ne 0 ] || grep -q -e 'BENCH FAIL' $(SIM_FAILED) $(1); then echo "FAIL"; \
elif [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]; then echo "PASS"; \
else echo "FAIL"; fi
endef

.PHONY: bench

bench:
ifeq ($(and $(value SIM_RUN),$(value SIM_FAILED)),)
	@echo "bench: SIM_RUN or SIM_FAILED is not defined (tools/tools.mk)"; exit 1
else
	@test -n "$(strip $(BENCH_TESTS))" || { echo "bench: no tests in BENCH_TESTS"; exit 1; }
	@test -f "$(BENCH_CELLS)" || { echo "bench: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_OUT)/logs
	@printf '%s\n' +incdir+$(BENCH_INCDIR) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_OUT)/files.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_OUT)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(call SIM_RUN,$(BENCH_OUT)/files.f,$(BENCH_TOP),$(BENCH_SEED),$(BENCH_THREADS)) \
	    +test=$$test $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$($(call bench_verdict,$$log,$$status)); \
	  printf '%-16s %s %6.2f s\n' $$test $$verdict $$seconds; \
	  [ $$verdict = PASS ] || { failed=1; echo "  status $$status, see $$log"; grep -m 3 -e 'BENCH FAIL' $(SIM_FAILED) $$log || tail -n 3 $$log; }; \
	done; \
	exit $$failed
endif
