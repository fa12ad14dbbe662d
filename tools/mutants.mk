# EQUIVALENCE OF SURVIVING MUTANTS
# A mutant that no test can catch is proved equal to the RTL at every port
# and macro pin. Its change is a patch in tests/cases/mutants, applied to a
# copy of rtl/. Two proofs are run, in mode replace unless MUTANT_MODE says:
#   as_mutant  the netlist of the unchanged RTL against the mutant's reference
#   as_rtl     a netlist synthesized from the mutant against the RTL's reference
# With equivalence-synth (the same netlist against the RTL) this shows that
# each design acts as the other. Only exit 0 of both passes; a difference, no
# answer within the budget or a refused input fails.

MUTANT_PROOFS ?= 6 17 91 109
MUTANT_DIR := build/mutant_proofs
MUTANT_THREADS ?= 4
MUTANT_WALL := 900
MUTANT_RTL = $(foreach file,$(EQUIV_RTL),$(1)/$(file))

# Mode reset compares both designs after 64 cycles of both resets, for a
# mutant whose difference lies in states that no reset reaches.
MUTANT_MODE ?= replace

# $(1) check folder, $(2) job name, $(3) golden, $(4) netlist, $(5) hints
define mutant_prove
python3 tools/eqcheck/job.py --run-dir $(1) --name $(2) --golden $(3) --netlist $(4) --hints $(5) \
  --threads $(MUTANT_THREADS) --wall $(MUTANT_WALL) && \
cd $$(realpath $(1)) && \
if [ $(MUTANT_MODE) = reset ]; then \
  sed -i 's/^mode: replace/mode: reset/' $(2).yaml && \
  printf 'reset: {rst_n: 0, ring_rst_n: 0}\nreset_cycles: 64\n' >> $(2).yaml; \
fi && start=$$(date +%s); \
timeout $$(( $(MUTANT_WALL) + 300 )) $(call EQUIV_RUN,$(2).yaml) > $(2).out 2>&1; status=$$?; \
echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -h -o 'Verdict: [A-Z ]*' $(2).out | head -n 1)" >> verdict.txt; \
tail -n 1 verdict.txt; \
grep -h 'Found difference' $(2).out | head -n 3; \
exit $$status
endef

.PHONY: mutant-proofs mutant-proof-fault

mutant-proofs: $(foreach number,$(MUTANT_PROOFS),mutant-proof-$(number))

mutant-proof-%:
	@test -f $(EQUIV_SYNTH_NETLIST) -a -f $(EQUIV_SYNTH_HINTS)/hints.lec || $(MAKE) synth
	@test -f tests/cases/mutants/mutant$*.patch || { echo "mutant $*: no tests/cases/mutants/mutant$*.patch"; exit 1; }
	@rm -rf $(MUTANT_DIR)/mutant$*
	@mkdir -p $(MUTANT_DIR)/mutant$*/copy $(MUTANT_DIR)/mutant$*/rtl_ref $(MUTANT_DIR)/mutant$*/mutant_ref \
	  $(MUTANT_DIR)/mutant$*/netlist $(MUTANT_DIR)/mutant$*/synth
	@cp -r rtl $(MUTANT_DIR)/mutant$*/copy/
	@patch -s -p1 -d $(MUTANT_DIR)/mutant$*/copy < tests/cases/mutants/mutant$*.patch
	@cp $(EQUIV_SYNTH_NETLIST) $(MUTANT_DIR)/mutant$*/netlist/dpd_adapter.v
	@cp -r $(EQUIV_SYNTH_HINTS) $(MUTANT_DIR)/mutant$*/netlist_hints
	@$(call EQUIV_REF,$(MUTANT_DIR)/mutant$*/rtl_ref/dpd_adapter.v) > $(MUTANT_DIR)/mutant$*/rtl_ref/log.txt 2>&1 \
	  || { tail -n 5 $(MUTANT_DIR)/mutant$*/rtl_ref/log.txt; exit 1; }
	@cd $(MUTANT_DIR)/mutant$*/copy && $(call EQUIV_REF,../mutant_ref/dpd_adapter.v) > ../mutant_ref/log.txt 2>&1 \
	  || { tail -n 5 ../mutant_ref/log.txt; exit 1; }
	@$(call SYNTH_RUN,$(MUTANT_DIR)/mutant$*/synth,$(MUTANT_THREADS),$(call MUTANT_RTL,$(MUTANT_DIR)/mutant$*/copy)) \
	  > $(MUTANT_DIR)/mutant$*/synth/log.txt 2>&1 || { tail -n 5 $(MUTANT_DIR)/mutant$*/synth/log.txt; exit 1; }
	@echo "mutant $*: $$(sed -n '/^+++/,$$p' tests/cases/mutants/mutant$*.patch | grep '^+ ' | head -n 1 | sed 's/^+ *//')"
	@$(call mutant_prove,$(MUTANT_DIR)/mutant$*,as_mutant,mutant_ref/dpd_adapter.v,netlist/dpd_adapter.v,netlist_hints)
	@$(call mutant_prove,$(MUTANT_DIR)/mutant$*,as_rtl,rtl_ref/dpd_adapter.v,synth/dpd_adapter.v,synth/hints)
	@echo "mutant $*: PASS, proved equivalent to the RTL"

# CHECK OF THE CHECK
# Mutant 10 of the draw (coefficient read index, bit 1 stuck at 0) is caught
# by the testbench, so the first proof must end with a difference, exit 1.
mutant-proof-fault:
	@mkdir -p $(MUTANT_DIR)
	@$(MAKE) --no-print-directory mutant-proof-10 > $(MUTANT_DIR)/fault.txt 2>&1; status=$$?; \
	cat $(MUTANT_DIR)/fault.txt; \
	if [ $$status -ne 0 ] && grep -q 'as_mutant: exit 1 ' $(MUTANT_DIR)/mutant10/verdict.txt; then \
	  echo "mutant-proof-fault: mutant 10 was found different, as it must be"; \
	else \
	  echo "mutant-proof-fault: FAIL, mutant 10 was not found different"; exit 1; \
	fi
