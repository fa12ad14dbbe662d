# FRONT END UNIT TEST
# Capture units, threshold stores and basis generator against the model's
# trace. The simulator's command line is SIM_RUN from tools/tools.mk, called
# with the file list, the top module and the seed. Verilator runs the same
# bench.

FRONT_UNIT_DIR := build/front
FRONT_UNIT_CASES ?= workload silent saturation threshold_change
FRONT_UNIT_SEEDS ?= 1 2
FRONT_UNIT_THREADS ?= $(or $(THREADS),4)
FRONT_UNIT_PYTHON ?= python3
FRONT_UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FRONT_UNIT_FILES := \
	rtl/dpd_clock_gate.sv \
	macros/fakeram_256x128.sv \
	macros/fakeram7_64x28.sv \
	rtl/dpd_capture_ram.sv \
	rtl/dpd_threshold_ram.sv \
	rtl/dpd_capture.sv \
	rtl/dpd_threshold_store.sv \
	rtl/dpd_cordic_vector.sv \
	rtl/dpd_cordic_rotate.sv \
	rtl/dpd_basis.sv \
	tests/unit/front_tb.sv
FRONT_UNIT_TRACES := $(foreach case,$(FRONT_UNIT_CASES),$(FRONT_UNIT_DIR)/traces/$(case).trace)

# A run passes only with exit status 0, the bench's pass line and no failure.
define front_unit_verdict
if [ $(2) -eq 0 ] && grep -q '^FRONT PASS' $(1) && ! grep -q -e 'FRONT FAIL' -e '%Error' $(1); then \
  echo PASS; else echo FAIL; fi
endef

.PHONY: unit unit-front unit-front-sim unit-front-verilator

unit: unit-front

unit-front: unit-front-sim unit-front-verilator

# The kit's cell models give the clock gate its behaviour.
$(FRONT_UNIT_DIR)/front.f: $(FRONT_UNIT_FILES) tests/unit/front.mk
	@test -f "$(FRONT_UNIT_CELLS)" || { echo "unit-front: kit cell models not found at $(FRONT_UNIT_CELLS)"; exit 1; }
	@mkdir -p $(FRONT_UNIT_DIR)
	@printf '%s\n' $(FRONT_UNIT_CELLS) $(FRONT_UNIT_FILES) > $@

# Expected terms and CORDIC outputs of every sample
$(FRONT_UNIT_DIR)/traces/%.trace: model/dpd_model.py model/dpd_basis.py model/dpd_cordic.py model/dpd_cases.py tests/cases/%/cap0.hex
	@mkdir -p $(FRONT_UNIT_DIR)/traces
	cd model && $(FRONT_UNIT_PYTHON) dpd_model.py --case $* --trace $(CURDIR)/$@.part
	mv $@.part $@

unit-front-sim: $(FRONT_UNIT_DIR)/front.f $(FRONT_UNIT_TRACES)
ifndef SIM_RUN
	@echo "unit-front: SIM_RUN is not defined (tools/tools.mk)"; exit 1
else
	@for case in $(FRONT_UNIT_CASES); do \
	  for seed in $(FRONT_UNIT_SEEDS); do \
	    log=$(FRONT_UNIT_DIR)/sim_$${case}_seed$$seed.log; \
	    timeout 600 $(call SIM_RUN,$(FRONT_UNIT_DIR)/front.f,tb,$$seed) \
	      +vectors=tests/cases/$$case +trace=$(FRONT_UNIT_DIR)/traces/$$case.trace +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    if [ "$$($(call front_unit_verdict,$$log,$$status))" != PASS ]; then \
	      echo "unit-front: simulator, $$case, seed $$seed failed (status $$status), see $$log"; exit 1; \
	    fi; \
	    echo "unit-front: simulator, $$case, seed $$seed passed: $$(grep -m 1 'RESULT updates' $$log)"; \
	  done; \
	done
endif

unit-front-verilator: $(FRONT_UNIT_DIR)/front.f $(FRONT_UNIT_TRACES)
	@mkdir -p $(FRONT_UNIT_DIR)/verilator
	@verilator --binary --timing --assert -Wno-fatal --top-module tb -f $(FRONT_UNIT_DIR)/front.f \
	  -Mdir $(FRONT_UNIT_DIR)/verilator -j $(FRONT_UNIT_THREADS) > $(FRONT_UNIT_DIR)/verilator_build.log 2>&1 \
	  || { echo "unit-front: Verilator build failed, see $(FRONT_UNIT_DIR)/verilator_build.log"; exit 1; }
	@for case in $(FRONT_UNIT_CASES); do \
	  for seed in $(FRONT_UNIT_SEEDS); do \
	    log=$(FRONT_UNIT_DIR)/verilator_$${case}_seed$$seed.log; \
	    timeout 600 $(FRONT_UNIT_DIR)/verilator/Vtb +verilator+seed+$$seed \
	      +vectors=tests/cases/$$case +trace=$(FRONT_UNIT_DIR)/traces/$$case.trace +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    if [ "$$($(call front_unit_verdict,$$log,$$status))" != PASS ]; then \
	      echo "unit-front: Verilator, $$case, seed $$seed failed (status $$status), see $$log"; exit 1; \
	    fi; \
	    echo "unit-front: Verilator, $$case, seed $$seed passed: $$(grep -m 1 'RESULT updates' $$log)"; \
	  done; \
	done
