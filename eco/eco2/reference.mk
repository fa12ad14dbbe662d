# RELEASE 1.3.1: REFERENCE ASSEMBLED AS THE CHANGE WAS MADE
# Modules that neither 1.1's nor 1.3's RTL patch changes keep 1.0's
# synthesis, from which the layout was built; the patched modules come from
# the synthesis of the patched RTL. Both runs optimize across module borders
# and name every module port anew, so the two are joined at registers: each
# register, memory and output port takes the logic before it from the run of
# its own module.

ECO2_REF_DIR   := $(ECO2_DIR)/reference
ECO2_REFERENCE := $(ECO2_REF_DIR)/dpd_adapter.v
ECO2_REF_PATCHES := $(ECO1)/rtl.patch $(ECO2)/rtl.patch
ECO2_REF_LIBS   = $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(EQUIV_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# $(1) output netlist, $(2) record, $(3) further options
define eco2_assemble
python3 $(ECO2)/assemble_reference.py \
  --early $(FLOW_NETLIST) --early-hier $(FLOW_DIR)/synth/dpd_adapter_hier.v \
  --late $(ECO2_NETLIST) --late-hier $(ECO2_SYNTH)/dpd_adapter_hier.v \
  $(foreach patch,$(ECO2_REF_PATCHES),--patch $(patch)) $(foreach lib,$(ECO2_REF_LIBS),--lib $(lib)) \
  -o $(1) --record $(2) $(3)
endef

.PHONY: eco2-reference eco2-reference-equivalence eco2-reference-fault

$(ECO2_REF_DIR)/inputs.sha256: FORCE | $(FLOW_NETLIST) $(ECO2_NETLIST)
	@$(STAMP) $@ $(FLOW_NETLIST) $(FLOW_DIR)/synth/dpd_adapter_hier.v $(ECO2_NETLIST) $(ECO2_SYNTH)/dpd_adapter_hier.v \
	  $(ECO2_REF_PATCHES) $(ECO2)/assemble_reference.py

$(ECO2_REFERENCE): $(ECO2_REF_DIR)/inputs.sha256
	@rm -f $@
	$(call flow_stage,$(ECO2_REF_DIR),$(call eco2_assemble,$@,$(ECO2_REF_DIR)/modules.tsv))
	@sha256sum $@ > $(ECO2_REF_DIR)/dpd_adapter.sha256
	@grep '^#' $(ECO2_REF_DIR)/modules.tsv

eco2-reference: $(ECO2_REFERENCE)

# PROOF OF THE REFERENCE
# The assembled netlist against the patched RTL, with the patched
# synthesis's hints, by 1.0's target for a synthesized netlist.
eco2-reference-equivalence: $(ECO2_REFERENCE)
	$(MAKE) --no-print-directory equivalence-synth EQUIV_DIR=$(ECO2_DIR)/reference_equivalence \
	  EQUIV_RTL="$(ECO2_RTL)" EQUIV_SYNTH_NETLIST=$(ECO2_REFERENCE) EQUIV_SYNTH_HINTS=$(ECO2_SYNTH)/hints

# The same proof must fail on a reference whose patched ring node is taken
# from 1.0's synthesis. Its differences show only after a ring command, so
# the checker gives no trace, but it must list differing points and suspect
# the ring node.
ECO2_REF_FAULT := $(ECO2_DIR)/reference_fault
eco2-reference-fault: $(ECO2_REFERENCE)
	@rm -rf $(ECO2_REF_FAULT) && mkdir -p $(ECO2_REF_FAULT)
	@$(call eco2_assemble,$(ECO2_REF_FAULT)/dpd_adapter.v,$(ECO2_REF_FAULT)/modules.tsv,--wrong-side u_ring.u_node) \
	  > $(ECO2_REF_FAULT)/log.txt 2>&1 || { tail -n 3 $(ECO2_REF_FAULT)/log.txt; exit 1; }
	$(MAKE) --no-print-directory equivalence-synth-fault EQUIV_DIR=$(ECO2_REF_FAULT) \
	  EQUIV_RTL="$(ECO2_RTL)" EQUIV_SYNTH_NETLIST=$(ECO2_REF_FAULT)/dpd_adapter.v EQUIV_SYNTH_HINTS=$(ECO2_SYNTH)/hints \
	  EQUIV_FAULT_SUSPECT=u_ring.u_node
