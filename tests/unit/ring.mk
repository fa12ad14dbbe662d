# RING NODE UNIT TEST
# The simulator's command line is SIM_RUN from tools/tools.mk, called with the
# file list, the top module and the seed. Verilator runs the same bench.

RING_UNIT_DIR := build/ring
RING_UNIT_SEEDS ?= 1 2 3
RING_UNIT_THREADS ?= $(or $(THREADS),4)
RING_UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RING_UNIT_FILES := \
	rtl/dpd_sync.sv \
	rtl/dpd_reset_sync.sv \
	rtl/dpd_clock_gate.sv \
	rtl/dpd_cdc_handshake.sv \
	rtl/dpd_ring_divider.sv \
	rtl/dpd_ring_node.sv \
	rtl/dpd_ring_bridge.sv \
	tests/unit/ring_tb.sv

.PHONY: unit unit-ring unit-ring-sim unit-ring-verilator

unit: unit-ring

unit-ring: unit-ring-sim unit-ring-verilator

# The kit's cell models give the clock gate its behaviour.
$(RING_UNIT_DIR)/ring.f: $(RING_UNIT_FILES) tests/unit/ring.mk
	@test -f "$(RING_UNIT_CELLS)" || { echo "unit-ring: kit cell models not found at $(RING_UNIT_CELLS)"; exit 1; }
	mkdir -p $(RING_UNIT_DIR)
	printf '%s\n' $(RING_UNIT_CELLS) $(RING_UNIT_FILES) > $@

# A run passes only with exit status 0 and the bench's pass line.
unit-ring-sim: $(RING_UNIT_DIR)/ring.f
ifndef SIM_RUN
	@echo "unit-ring: SIM_RUN is not defined (tools/tools.mk)"; exit 1
else
	@for seed in $(RING_UNIT_SEEDS); do \
	  log=$(RING_UNIT_DIR)/sim_seed$$seed.log; \
	  timeout 600 $(call SIM_RUN,$(RING_UNIT_DIR)/ring.f,tb,$$seed) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^RING UNIT PASS' $$log; then \
	    echo "unit-ring: simulator, seed $$seed failed (status $$status), see $$log"; exit 1; \
	  fi; \
	  echo "unit-ring: simulator, seed $$seed passed"; \
	done
endif

unit-ring-verilator: $(RING_UNIT_DIR)/ring.f
	@mkdir -p $(RING_UNIT_DIR)/verilator
	@verilator --binary --timing -Wno-fatal --top-module tb -f $(RING_UNIT_DIR)/ring.f \
	  -Mdir $(RING_UNIT_DIR)/verilator -j $(RING_UNIT_THREADS) > $(RING_UNIT_DIR)/verilator_build.log 2>&1 \
	  || { echo "unit-ring: Verilator build failed, see $(RING_UNIT_DIR)/verilator_build.log"; exit 1; }
	@for seed in $(RING_UNIT_SEEDS); do \
	  log=$(RING_UNIT_DIR)/verilator_seed$$seed.log; \
	  timeout 600 $(RING_UNIT_DIR)/verilator/Vtb +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^RING UNIT PASS' $$log; then \
	    echo "unit-ring: Verilator, seed $$seed failed (status $$status), see $$log"; exit 1; \
	  fi; \
	  echo "unit-ring: Verilator, seed $$seed passed"; \
	done
