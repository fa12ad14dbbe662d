# UNIT BENCH OF THE CEILING HISTORY
# The ring node alone, with its divider, so that a ceiling flag can rise in
# any chosen cycle around a STATUS read. ECO2_UNIT_RTL and ECO2_UNIT_OUT let
# the fault runs point it at a faulty copy.
ECO2_UNIT_RTL   ?= $(ECO2_SRC)/rtl
ECO2_UNIT_OUT   ?= $(ECO2_DIR)/unit
ECO2_UNIT_SEEDS ?= 1 2
ECO2_UNIT_BENCH := $(ECO2)/unit/ceiling_history_tb.sv
ECO2_UNIT_FILES  = $(ECO2_UNIT_RTL)/dpd_ring_divider.sv $(ECO2_UNIT_RTL)/dpd_ring_node.sv $(ECO2_UNIT_BENCH)

.PHONY: eco2-unit eco2-unit-sim eco2-unit-verilator

eco2-unit: eco2-unit-sim eco2-unit-verilator

$(ECO2_UNIT_OUT)/files.f: FORCE | $(ECO2_SRC)/.done
	@for file in $(ECO2_UNIT_FILES); do test -f $$file || { echo "eco2-unit: $$file not found"; exit 1; }; done
	@mkdir -p $(ECO2_UNIT_OUT)
	@printf '%s\n' $(ECO2_UNIT_FILES) > $@

# A run passes only with exit status 0, the bench's pass line and no
# failure line.
eco2-unit-sim: $(ECO2_UNIT_OUT)/files.f
ifeq ($(and $(value SIM_RUN),$(value SIM_FAILED)),)
	@echo "eco2-unit: SIM_RUN or SIM_FAILED is not defined (tools/tools.mk)"; exit 1
else
	@failed=0; \
	for seed in $(ECO2_UNIT_SEEDS); do \
	  log=$(ECO2_UNIT_OUT)/sim_seed$$seed.log; \
	  timeout 300 $(call SIM_RUN,$(ECO2_UNIT_OUT)/files.f,ceiling_history_tb,$$seed,$(BENCH_THREADS)) +seed=$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^CEILING UNIT PASS' $$log || grep -q -e 'CEILING UNIT FAIL' $(SIM_FAILED) $$log; then \
	    echo "eco2-unit: simulator, seed $$seed failed (status $$status), see $$log"; grep -m 3 'CEILING UNIT FAIL' $$log; failed=1; \
	  else \
	    echo "eco2-unit: simulator, seed $$seed passed: $$(grep -m 1 '^CEILING UNIT PASS' $$log)"; \
	  fi; \
	done; \
	exit $$failed
endif

eco2-unit-verilator: $(ECO2_UNIT_OUT)/files.f
	@mkdir -p $(ECO2_UNIT_OUT)/verilator
	@verilator --binary --timing -Wno-fatal --top-module ceiling_history_tb -f $(ECO2_UNIT_OUT)/files.f \
	  -Mdir $(ECO2_UNIT_OUT)/verilator -j $(BENCH_THREADS) > $(ECO2_UNIT_OUT)/verilator_build.log 2>&1 \
	  || { echo "eco2-unit: Verilator build failed, see $(ECO2_UNIT_OUT)/verilator_build.log"; exit 1; }
	@failed=0; \
	for seed in $(ECO2_UNIT_SEEDS); do \
	  log=$(ECO2_UNIT_OUT)/verilator_seed$$seed.log; \
	  timeout 300 $(ECO2_UNIT_OUT)/verilator/Vceiling_history_tb +verilator+seed+$$seed +seed=$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^CEILING UNIT PASS' $$log || grep -q -e 'CEILING UNIT FAIL' -e '%Error' $$log; then \
	    echo "eco2-unit: Verilator, seed $$seed failed (status $$status), see $$log"; grep -m 3 'CEILING UNIT FAIL' $$log; failed=1; \
	  else \
	    echo "eco2-unit: Verilator, seed $$seed passed: $$(grep -m 1 '^CEILING UNIT PASS' $$log)"; \
	  fi; \
	done; \
	exit $$failed
