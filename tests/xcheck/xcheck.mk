# FOUR-STATE RESET CHECK
# The simulator's command lines are SIM_RUN (RTL) and SIM_NETLIST_RUN (gate
# level, timing paths and checks off) from tools/tools.mk, called with the
# file list, the top module and the seed.

XCHECK_DIR     := build/checks/xcheck
XCHECK_TOP     := xcheck_tb
XCHECK_BENCH   := tests/xcheck/xcheck_tb.sv
XCHECK_SEED    ?= 1
XCHECK_TIMEOUT ?= 900
# Simulator threads, the simulator's own choice when empty
XCHECK_THREADS ?=
XCHECK_RTL     ?= $(sort $(wildcard rtl/*.sv))
XCHECK_MACROS  ?= $(sort $(wildcard macros/*.sv))
NETLIST        ?= build/flow/synth/dpd_adapter.v

# The RTL instantiates the kit's clock-gating cell, so its model comes along.
XCHECK_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_ICG_MODEL := $(XCHECK_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_RVT_MODELS = $(sort $(wildcard $(XCHECK_KIT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)) $(XCHECK_KIT_CELLS)/empty.v

# The mutant's capture units have a clock gate that is no longer held open
# in reset.
XCHECK_MUTANT_FILE ?= rtl/dpd_capture.sv
XCHECK_MUTATION    ?= s/^  assign unit_enable = rst$$/  assign unit_enable = 1'b0/

.PHONY: xcheck xcheck-netlist xcheck-mutant

# A run passes only with exit status 0, the bench's pass line and no failure
# line. Arguments: file list, log, label, name of the command line.
define xcheck_run
start=$$(date +%s.%N); \
timeout $(XCHECK_TIMEOUT) $(call $(4),$(1),$(XCHECK_TOP),$(XCHECK_SEED),$(XCHECK_THREADS)) > $(2) 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(2) || grep -q 'XCHECK FAIL' $(2); then \
  printf '%s: FAIL (status %s, %.1f s), see %s\n' "$(3)" $$status $$seconds $(2); \
  grep -m 8 'XCHECK FAIL' $(2) || tail -n 5 $(2); exit 1; \
fi; \
printf '%s: PASS (%.1f s)\n' "$(3)" $$seconds
endef

define xcheck_need_sim
$(if $(value $(1)),,@echo "xcheck: $(1) is not defined (tools/tools.mk)"; exit 1)
endef

# RTL
$(XCHECK_DIR)/rtl.f: $(XCHECK_RTL) $(XCHECK_MACROS) $(XCHECK_BENCH) tests/xcheck/xcheck.mk
	@test -f "$(XCHECK_ICG_MODEL)" || { echo "xcheck: kit cell models not found at $(XCHECK_ICG_MODEL)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_ICG_MODEL) $(XCHECK_RTL) $(XCHECK_MACROS) $(XCHECK_BENCH) > $@

xcheck: $(XCHECK_DIR)/rtl.f
	$(call xcheck_need_sim,SIM_RUN)
	@$(call xcheck_run,$(XCHECK_DIR)/rtl.f,$(XCHECK_DIR)/rtl.log,xcheck RTL,SIM_RUN)

# MUTANT
# The bench must report a failure of its own on the mutant, so a build error
# or a crash does not count as the expected failure.
xcheck-mutant: $(XCHECK_DIR)/rtl.f
	$(call xcheck_need_sim,SIM_RUN)
	@rm -rf $(XCHECK_DIR)/mutant
	@mkdir -p $(XCHECK_DIR)/mutant
	@sed -e "$(XCHECK_MUTATION)" $(XCHECK_MUTANT_FILE) > $(XCHECK_DIR)/mutant/$(notdir $(XCHECK_MUTANT_FILE))
	@if cmp -s $(XCHECK_MUTANT_FILE) $(XCHECK_DIR)/mutant/$(notdir $(XCHECK_MUTANT_FILE)); then \
	  echo "xcheck-mutant: the mutation does not apply to $(XCHECK_MUTANT_FILE)"; exit 1; fi
	@sed -e 's|^$(XCHECK_MUTANT_FILE)$$|$(XCHECK_DIR)/mutant/$(notdir $(XCHECK_MUTANT_FILE))|' \
	  $(XCHECK_DIR)/rtl.f > $(XCHECK_DIR)/mutant/rtl.f
	@diff $(XCHECK_MUTANT_FILE) $(XCHECK_DIR)/mutant/$(notdir $(XCHECK_MUTANT_FILE)) > $(XCHECK_DIR)/mutant/change.diff; true
	@log=$(XCHECK_DIR)/mutant/rtl.log; \
	timeout $(XCHECK_TIMEOUT) $(call SIM_RUN,$(XCHECK_DIR)/mutant/rtl.f,$(XCHECK_TOP),$(XCHECK_SEED),$(XCHECK_THREADS)) > $$log 2>&1; \
	if grep -q 'XCHECK FAIL' $$log && ! grep -q '^XCHECK PASS' $$log; then \
	  echo "xcheck-mutant: the bench failed on the mutant as it must, see $$log"; grep -m 4 'XCHECK FAIL \[' $$log; \
	else \
	  echo "xcheck-mutant: the bench did not report the mutant, see $$log"; exit 1; \
	fi

# NETLIST
# The kit has Verilog models for RVT cells only. The LVT and SLVT copies are
# the same models renamed, written under the check's own folder.
$(XCHECK_DIR)/cells/.done: tests/xcheck/xcheck.mk
	@test -f "$(XCHECK_ICG_MODEL)" || { echo "xcheck: kit cell models not found in $(XCHECK_KIT_CELLS)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)/cells
	@for model in $(XCHECK_RVT_MODELS); do \
	  for vt in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_DIR)/cells/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

# A layout netlist may hold LVT and SLVT gate cells, whose probes the file
# beside the bench binds.
XCHECK_VT_PROBES = $(dir $(XCHECK_BENCH))xcheck_gate_vt.sv

xcheck-netlist: $(XCHECK_DIR)/cells/.done
	$(call xcheck_need_sim,SIM_NETLIST_RUN)
	@test -f "$(NETLIST)" || { echo "xcheck-netlist: no netlist at $(NETLIST)"; exit 1; }
	@test -f "$(XCHECK_VT_PROBES)" || { echo "xcheck-netlist: no probe file at $(XCHECK_VT_PROBES)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)/netlist
	@printf '%s\n' $(XCHECK_RVT_MODELS) $(sort $(wildcard $(XCHECK_DIR)/cells/*.v)) $(XCHECK_MACROS) \
	  $(NETLIST) $(XCHECK_BENCH) $(XCHECK_VT_PROBES) > $(XCHECK_DIR)/netlist/files.f
	@$(call xcheck_run,$(XCHECK_DIR)/netlist/files.f,$(XCHECK_DIR)/netlist/$(notdir $(patsubst %/,%,$(dir $(NETLIST)))).log,xcheck $(NETLIST),SIM_NETLIST_RUN)
