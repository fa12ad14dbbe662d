# SCAN SHIFT CHECK
# The chains are traced from the stitched netlist, then every chain shifts a
# pseudo-random stream in the gate-level simulator (SIM_NETLIST_RUN from
# tools/tools.mk), with the LVT and SLVT cell models of the reset check.

SCAN_DIR        := build/checks/scan
SCAN_DEF        ?= build/flow/place/dpd_adapter.def

# The stitcher's log of the same layout, whose chain lengths the trace must
# repeat. It is skipped when absent.
SCAN_STITCH_LOG ?= build/flow/place/log.txt

SCAN_TIMEOUT    ?= 900
SCAN_SEED       ?= 1
SCAN_THREADS    ?=
SCAN_TRACE      := python3 tests/scan/scan_chains.py
SCAN_BREAK      := python3 tests/scan/break_chain.py
# The LVT and SLVT models that the reset check writes, named in full because
# this file can be read before the reset check's. A call that moves
# XCHECK_DIR moves this folder with it.
SCAN_CELL_DIR   ?= build/checks/xcheck/cells
SCAN_MODELS      = $(XCHECK_RVT_MODELS) $(sort $(wildcard $(SCAN_CELL_DIR)/*.v)) $(XCHECK_MACROS)
SCAN_CELLS      := $(SCAN_CELL_DIR)/.done

# A Verilog netlist can be given instead of the DEF.
SCAN_NETLIST    ?= $(SCAN_DIR)/dpd_adapter.v

.PHONY: scan-check scan-mutants

# Arguments: netlist, output folder and, for a shift against another trace,
# its chain table. The trace and the shift both run, and each sets its own
# status.
define scan_run
mkdir -p $(2); \
start=$$(date +%s.%N); \
$(SCAN_TRACE) $(1) --hex $(2)/chains.hex --report $(2)/chains.txt \
  $(if $(wildcard $(SCAN_STITCH_LOG)),--stitch-log $(SCAN_STITCH_LOG)) > $(2)/trace.log 2>&1; trace=$$?; \
cat $(2)/trace.log; \
printf '%s\n' $(SCAN_MODELS) $(1) tests/scan/scan_tb.sv +chains=$(or $(3),$(2)/chains.hex) > $(2)/files.f; \
timeout $(SCAN_TIMEOUT) $(call SIM_NETLIST_RUN,$(2)/files.f,scan_tb,$(SCAN_SEED),$(SCAN_THREADS)) > $(2)/sim.log 2>&1; sim=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -m 4 'SCAN FAIL' $(2)/sim.log; \
if [ $$sim -ne 0 ] || ! grep -q '^SCAN PASS' $(2)/sim.log || grep -q 'SCAN FAIL' $(2)/sim.log; then sim=1; fi; \
printf 'scan-check %s: trace %s, shift %s (%.1f s), see %s\n' $(1) \
  $$([ $$trace -eq 0 ] && echo PASS || echo FAIL) $$([ $$sim -eq 0 ] && echo PASS || echo FAIL) $$seconds $(2)
endef

# NETLIST FROM THE DEF
$(SCAN_DIR)/dpd_adapter.v: $(SCAN_DEF) tests/scan/def_to_verilog.tcl
	@test -f "$(SCAN_DEF)" || { echo "scan-check: no stitched layout at $(SCAN_DEF)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@SCAN_DEF=$(SCAN_DEF) SCAN_VERILOG=$@ $(call PNR_RUN,tests/scan/def_to_verilog.tcl,1) > $(SCAN_DIR)/def_to_verilog.log 2>&1 \
	  || { tail -n 5 $(SCAN_DIR)/def_to_verilog.log; echo "scan-check: netlist not written from $(SCAN_DEF)"; rm -f $@; exit 1; }

scan-check: $(SCAN_NETLIST) $(SCAN_CELLS)
	$(call xcheck_need_sim,SIM_NETLIST_RUN)
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/netlist); \
	[ $$trace -eq 0 ] && [ $$sim -eq 0 ]

# FAILURE TEST
# A swap of two scan inputs must fail the trace, and the shift against the
# intact netlist's trace. A flop whose scan enable is tied low traces but
# must fail the shift.
scan-mutants: scan-check
	$(call xcheck_need_sim,SIM_NETLIST_RUN)
	@mkdir -p $(SCAN_DIR)/swap $(SCAN_DIR)/enable
	@$(SCAN_BREAK) $(SCAN_NETLIST) $(SCAN_DIR)/swap/dpd_adapter.v --fault swap
	@$(call scan_run,$(SCAN_DIR)/swap/dpd_adapter.v,$(SCAN_DIR)/swap,$(SCAN_DIR)/netlist/chains.hex); \
	if [ $$trace -eq 0 ] || [ $$sim -eq 0 ]; then echo "scan-mutants: the swapped chains were not caught by both"; exit 1; fi
	@$(SCAN_BREAK) $(SCAN_NETLIST) $(SCAN_DIR)/enable/dpd_adapter.v --fault enable
	@$(call scan_run,$(SCAN_DIR)/enable/dpd_adapter.v,$(SCAN_DIR)/enable); \
	if [ $$sim -eq 0 ]; then echo "scan-mutants: the flop without scan enable was not caught"; exit 1; fi
	@echo "scan-mutants: both faults caught"
