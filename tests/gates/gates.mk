# CLOCK-GATE CHECK
# The bench runs with an edge counter bound into every clock-gate cell and a
# checker of the unit gates bound into the bench. Both reach inside the DUT,
# so they stay out of the bench that the sign-off runs.
GATE_FILES  := tb/dpd_adapter_tb.sv tests/gates/dpd_gate_check.sv tests/gates/dpd_gate_watch.sv
GATE_TESTS  ?= $(BENCH_TESTS)
GATE_DIR    := build/gates
GATE_MUTANTS ?= 12 21 93 105

.PHONY: gate-check gate-check-mutants

gate-check:
	@$(MAKE) --no-print-directory bench BENCH_FILES="$(GATE_FILES)" BENCH_TESTS="$(GATE_TESTS)" \
	  BENCH_OUT=$(GATE_DIR)/rtl

# Each mutant's copy of rtl/ leaves out the RTL assertions, as the sign-off's
# mutant runs do, so that only the gate check can catch it.
gate-check-mutants:
	@failed=""; \
	for number in $(GATE_MUTANTS); do \
	  copy=$(GATE_DIR)/mutant$$number; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	  patch -s -p1 -d $$copy < tests/cases/mutants/mutant$$number.patch || exit 1; \
	  python3 tests/gates/strip_assertions.py $$copy/rtl/*.sv > $$copy/strip.txt || exit 1; \
	  $(MAKE) --no-print-directory bench BENCH_FILES="$(GATE_FILES)" BENCH_TESTS="$(GATE_TESTS)" BENCH_OUT=$$copy/out \
	    BENCH_RTL="$$(ls $$copy/rtl/*.sv | sort | tr '\n' ' ') $(sort $(wildcard macros/*.sv))" > $$copy/gate-check.txt 2>&1; \
	  status=$$?; \
	  first=$$(grep -m 1 -h 'BENCH FAIL' $$copy/out/logs/*.log 2>/dev/null | head -n 1); \
	  if [ $$status -ne 0 ] && [ -n "$$first" ]; then \
	    echo "mutant $$number: caught, $$first"; \
	  else \
	    echo "mutant $$number: not caught, see $$copy/gate-check.txt"; failed="$$failed $$number"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "gate-check-mutants: FAIL, not caught:$$failed"; exit 1; }; \
	echo "gate-check-mutants: PASS, all of $(GATE_MUTANTS) caught"
