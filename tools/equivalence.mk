# EQUIVALENCE OF THE NETLISTS WITH THE RTL
# The synthesized netlist and the last layout stage are each proved equal to
# a reference written from the RTL. Only a proof passes: a difference, no
# answer within the budget, a refused input or a crash fails the target.

ifndef PNR_RUN
include tools/tools.mk
endif

FLOW_DIR ?= build/flow
EQUIV_DIR := build/equivalence
EQUIV_THREADS := 4
EQUIV_WALL := 1200
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS := fakeram_256x128 fakeram7_64x28 fakeregfile_128x64
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))')
EQUIV_SYNTH_NETLIST := $(FLOW_DIR)/synth/dpd_adapter.v
EQUIV_SYNTH_HINTS := $(FLOW_DIR)/synth/hints

# Map of instance names for the proof's copy of a layout netlist, empty for
# none: a register that a metal-only change built from a spare flop takes
# the RTL's name there, so that the search pairs it by name.
EQUIV_NAMES ?=

# Latest layout stage with a DEF, final before route
EQUIV_STAGE = $(if $(wildcard $(FLOW_DIR)/final/dpd_adapter.def),final,route)

# REFERENCE: output file, further options
EQUIV_REF = gatesyn ref --top dpd_adapter \
	--lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,$(EQUIV_MACROS),--lib $(EQUIV_LIB_DIR)/$(macro).lib --blackbox $(macro)) \
	--findings $(basename $(1)).findings $(2) -o $(1) $(EQUIV_RTL)

# Copies the hints of the synthesis that wrote the netlist into a check
# folder. Without them (a netlist of an older script) synthesis is run again
# into this folder for its hints, which guide the search and are not trusted.
# $(1) check folder
define equiv_hints
@if [ -f $(EQUIV_SYNTH_HINTS)/hints.lec ]; then \
  cp -r $(EQUIV_SYNTH_HINTS) $(1)/hints; \
else \
  echo "$(1): no hints beside $(EQUIV_SYNTH_NETLIST), synthesizing again for them"; \
  mkdir -p $(EQUIV_DIR)/synth && \
  $(call SYNTH_RUN,$(EQUIV_DIR)/synth,$(EQUIV_THREADS),$(EQUIV_RTL)) > $(EQUIV_DIR)/synth/log.txt 2>&1 && \
  cp -r $(EQUIV_DIR)/synth/hints $(1)/hints || { echo "$(1): synthesis for the hints failed"; exit 1; }; \
fi
endef

# Runs one job in the real check folder, since the checker refuses a path
# through the build link. The outer timeout catches a run that overstays its
# own wall budget. $(1) check folder, $(2) job name
define equiv_prove
@cd $$(realpath $(1)) && start=$$(date +%s); \
timeout $$(( $(EQUIV_WALL) + 300 )) $(call EQUIV_RUN,$(2).yaml) > $(2).out 2>&1; status=$$?; \
echo "$$(( $$(date +%s) - start )) s" > $(2).runtime; \
echo "$(1): $$(grep -h -o 'Verdict: .*' $(2).out | cut -c1-200 || true)"; \
if [ $$status -ne 0 ]; then \
  grep -h 'Found difference' $(2).out | head -n 5; \
  echo "$(1): FAIL (status $$status after $$(cat $(2).runtime)), see $(1)/$(2).out"; exit 1; \
fi; \
echo "$(1): PASS, proved equal to the RTL in $$(cat $(2).runtime)"
endef

.PHONY: equivalence-synth equivalence equivalence-faults equivalence-synth-fault

# SYNTHESIZED NETLIST
equivalence-synth:
	@test -f $(EQUIV_SYNTH_NETLIST) || $(MAKE) synth
	@rm -rf $(EQUIV_DIR)/synth_check
	@mkdir -p $(EQUIV_DIR)/synth_check/ref $(EQUIV_DIR)/synth_check/netlist
	@echo "$(EQUIV_DIR)/synth_check: $(EQUIV_SYNTH_NETLIST) against the RTL"
	@test -f $(EQUIV_SYNTH_NETLIST) || { echo "$(EQUIV_DIR)/synth_check: FAIL, no $(EQUIV_SYNTH_NETLIST)"; exit 1; }
	@cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/synth_check/netlist/dpd_adapter.v
	$(call equiv_hints,$(EQUIV_DIR)/synth_check)
	@$(call EQUIV_REF,$(EQUIV_DIR)/synth_check/ref/dpd_adapter.v) > $(EQUIV_DIR)/synth_check/ref/log.txt 2>&1 || { tail -n 5 $(EQUIV_DIR)/synth_check/ref/log.txt; exit 1; }
	@python3 tools/eqcheck/job.py --run-dir $(EQUIV_DIR)/synth_check --name synth \
	  --golden ref/dpd_adapter.v --netlist netlist/dpd_adapter.v --hints hints \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
	$(call equiv_prove,$(EQUIV_DIR)/synth_check,synth)

# LAST LAYOUT STAGE
# The layout holds the scan chains, so scan_en is held low and scan_out is
# taken off both designs. The netlist is written from the stage's DEF.
equivalence:
	@rm -rf $(EQUIV_DIR)/layout_check
	@mkdir -p $(EQUIV_DIR)/layout_check/ref $(EQUIV_DIR)/layout_check/netlist
	@echo "$(EQUIV_DIR)/layout_check: stage $(EQUIV_STAGE), $(FLOW_DIR)/$(EQUIV_STAGE)/dpd_adapter.def against the RTL"
	@test -f $(FLOW_DIR)/$(EQUIV_STAGE)/dpd_adapter.def || { echo "$(EQUIV_DIR)/layout_check: FAIL, no routed layout in $(FLOW_DIR)/route or $(FLOW_DIR)/final"; exit 1; }
	@if [ $(FLOW_DIR)/$(EQUIV_STAGE)/dpd_adapter.def -ot $(EQUIV_SYNTH_NETLIST) ]; then \
	  echo "$(EQUIV_DIR)/layout_check: note, the layout is older than $(EQUIV_SYNTH_NETLIST)"; fi
	@sha256sum $(FLOW_DIR)/$(EQUIV_STAGE)/dpd_adapter.def > $(EQUIV_DIR)/layout_check/netlist/def.sha256
	@DEF=$(FLOW_DIR)/$(EQUIV_STAGE)/dpd_adapter.def NETLIST=$(EQUIV_DIR)/layout_check/netlist/dpd_adapter_scan.v \
	  $(call PNR_RUN,flow/write_netlist.tcl,$(EQUIV_THREADS)) > $(EQUIV_DIR)/layout_check/netlist/log.txt 2>&1 \
	  || { tail -n 5 $(EQUIV_DIR)/layout_check/netlist/log.txt; echo "$(EQUIV_DIR)/layout_check: FAIL, netlist not written"; exit 1; }
	@python3 scripts/remove_port.py $(EQUIV_DIR)/layout_check/netlist/dpd_adapter_scan.v --port scan_out \
	  -o $(EQUIV_DIR)/layout_check/netlist/dpd_adapter.v
	$(if $(EQUIV_NAMES),@python3 scripts/rename_instances.py $(EQUIV_DIR)/layout_check/netlist/dpd_adapter.v --map $(EQUIV_NAMES) \
	  -o $(EQUIV_DIR)/layout_check/netlist/dpd_adapter_named.v \
	  && mv $(EQUIV_DIR)/layout_check/netlist/dpd_adapter_named.v $(EQUIV_DIR)/layout_check/netlist/dpd_adapter.v)
	$(call equiv_hints,$(EQUIV_DIR)/layout_check)
	@$(call EQUIV_REF,$(EQUIV_DIR)/layout_check/ref/dpd_adapter.v,--remove-port scan_out) > $(EQUIV_DIR)/layout_check/ref/log.txt 2>&1 || { tail -n 5 $(EQUIV_DIR)/layout_check/ref/log.txt; exit 1; }
	@python3 tools/eqcheck/job.py --run-dir $(EQUIV_DIR)/layout_check --name $(EQUIV_STAGE) --scan \
	  --golden ref/dpd_adapter.v --netlist netlist/dpd_adapter.v --hints hints \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
	$(call equiv_prove,$(EQUIV_DIR)/layout_check,$(EQUIV_STAGE))

# CHECK OF THE CHECK
# The synthesized netlist with the AND gate of cap0_tready turned into an OR
# must be found different, with exit status 1 (a difference, not "no answer").
equivalence-faults:
	@test -f $(EQUIV_SYNTH_NETLIST) || { echo "equivalence-faults: no $(EQUIV_SYNTH_NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/fault_check
	@mkdir -p $(EQUIV_DIR)/fault_check/ref $(EQUIV_DIR)/fault_check/netlist
	@python3 tests/cases/swap_gate.py $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/fault_check/netlist/dpd_adapter.v cap0_tready
	$(call equiv_hints,$(EQUIV_DIR)/fault_check)
	@$(call EQUIV_REF,$(EQUIV_DIR)/fault_check/ref/dpd_adapter.v) > $(EQUIV_DIR)/fault_check/ref/log.txt 2>&1 || { tail -n 5 $(EQUIV_DIR)/fault_check/ref/log.txt; exit 1; }
	@python3 tools/eqcheck/job.py --run-dir $(EQUIV_DIR)/fault_check --name fault \
	  --golden ref/dpd_adapter.v --netlist netlist/dpd_adapter.v --hints hints \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
	@cd $$(realpath $(EQUIV_DIR)/fault_check) && { timeout $$(( $(EQUIV_WALL) + 300 )) $(call EQUIV_RUN,fault.yaml) > fault.out 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Found difference for PO: cap0_tready' fault.out; then \
	  echo "equivalence-faults: the changed gate was found at cap0_tready, as it must be"; \
	else \
	  echo "equivalence-faults: FAIL, status $$status without the difference at cap0_tready"; exit 1; \
	fi; }
# A synthesized netlist that must differ from the RTL: the job of
# equivalence-synth, passed on a difference (exit status 1), or on no
# answer (2) whose diagnosis lies in EQUIV_FAULT_SUSPECT, the instance that
# holds the planted fault: a suspect cell among differing points there, or a
# register of the RTL there without partner. Which of the two the search
# reports varies from run to run. A proof, a refused input or a crash fails
# the target.
EQUIV_FAULT_SUSPECT ?=
equivalence-synth-fault:
	@rm -rf $(EQUIV_DIR)/synth_fault
	@mkdir -p $(EQUIV_DIR)/synth_fault/ref $(EQUIV_DIR)/synth_fault/netlist
	@test -f $(EQUIV_SYNTH_NETLIST) || { echo "equivalence-synth-fault: FAIL, no $(EQUIV_SYNTH_NETLIST)"; exit 1; }
	@cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/synth_fault/netlist/dpd_adapter.v
	$(call equiv_hints,$(EQUIV_DIR)/synth_fault)
	@$(call EQUIV_REF,$(EQUIV_DIR)/synth_fault/ref/dpd_adapter.v) > $(EQUIV_DIR)/synth_fault/ref/log.txt 2>&1 || { tail -n 5 $(EQUIV_DIR)/synth_fault/ref/log.txt; exit 1; }
	@python3 tools/eqcheck/job.py --run-dir $(EQUIV_DIR)/synth_fault --name fault \
	  --golden ref/dpd_adapter.v --netlist netlist/dpd_adapter.v --hints hints \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
	@cd $$(realpath $(EQUIV_DIR)/synth_fault) && { start=$$(date +%s); timeout $$(( $(EQUIV_WALL) + 300 )) $(call EQUIV_RUN,fault.yaml) > fault.out 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > fault.runtime; \
	grep -h -o 'Verdict: .*' fault.out | cut -c1-160; \
	if [ $$status -eq 1 ] && grep -q 'Found difference' fault.out; then \
	  grep -h 'Found difference' fault.out | head -n 3; \
	  echo "equivalence-synth-fault: found different from the RTL in $$(cat fault.runtime), as it must be"; \
	elif [ $$status -eq 2 ] && [ -n "$(EQUIV_FAULT_SUSPECT)" ] \
	    && python3 $(CURDIR)/tools/eqcheck/fault_place.py fault.out --reference ref/dpd_adapter.v --instance $(EQUIV_FAULT_SUSPECT); then \
	  echo "equivalence-synth-fault: not proved in $$(cat fault.runtime), with the diagnosis in $(EQUIV_FAULT_SUSPECT), as it must be (no counterexample trace)"; \
	else \
	  echo "equivalence-synth-fault: FAIL, status $$status without a difference, see $(EQUIV_DIR)/synth_fault/fault.out"; exit 1; \
	fi; }

include tools/mutants.mk
