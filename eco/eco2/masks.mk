# MASK COMPARISON OF RELEASE 1.3 AGAINST 1.2
# Release 1.3 changes metal and vias alone, so every layer below M1 and the
# cell outlines must equal release 1.2's. Both GDS files are read as they
# stand: run the layout flows first.
ECO2_MASKS_OLD    ?= build/spare/flow/final/dpd_adapter.gds
ECO2_MASKS_NEW    ?= build/eco2/flow/final/dpd_adapter.gds
ECO2_MASKS_DIR    ?= build/eco2/masks
ECO2_MASKS_PYTHON ?= python3
ECO2_MASKS_FAULTS  = $(ECO2_MASKS_DIR)/faults
ECO2_COMMA        := ,
ECO2_MASKS_SCRIPT  = $(ECO2_MASKS_PYTHON) eco/eco2/masks.py
ECO2_MASKS_RUN     = $(ECO2_MASKS_SCRIPT) compare --threads $(THREADS) \
	--lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: eco2-masks eco2-masks-self eco2-masks-fault

eco2-masks:
	@mkdir -p $(ECO2_MASKS_DIR)
	$(ECO2_MASKS_RUN) --old $(ECO2_MASKS_OLD) --new $(ECO2_MASKS_NEW) \
	  --report $(ECO2_MASKS_DIR)/masks.txt --rst $(ECO2_MASKS_DIR)/masks.rst

# SELF-TEST: release 1.2 against itself lists no differing layer
eco2-masks-self:
	@mkdir -p $(ECO2_MASKS_DIR)/self
	$(ECO2_MASKS_RUN) --old $(ECO2_MASKS_OLD) --new $(ECO2_MASKS_OLD) --report $(ECO2_MASKS_DIR)/self/masks.txt
	@grep -qx "Differing layers: 0" $(ECO2_MASKS_DIR)/self/masks.txt || \
	  { echo "eco2-masks-self: FAIL, $(ECO2_MASKS_OLD) differs from itself"; exit 1; }
	@echo "eco2-masks-self: PASS, $(ECO2_MASKS_OLD) against itself lists no differing layer"

# PLANTED FAULTS
# A copy of the new GDS with one box on a layer is compared, and the run must
# end with the given exit status and report line. The gate box is compared
# against the old GDS. The metal and unknown boxes are compared against the
# new GDS itself, so that release 1.3's own metal change does not hide them.
# Arguments: name, layer, reference GDS, exit status, report line (regular
# expression).
define eco2_masks_expect
	@$(ECO2_MASKS_SCRIPT) plant --gds $(ECO2_MASKS_NEW) --layer $(2) --out $(ECO2_MASKS_FAULTS)/$(1).gds
	@status=0; $(ECO2_MASKS_RUN) --old $(3) --new $(ECO2_MASKS_FAULTS)/$(1).gds --report $(ECO2_MASKS_FAULTS)/$(1).txt \
	  > $(ECO2_MASKS_FAULTS)/$(1).log 2>&1 || status=$$?; \
	rm -f $(ECO2_MASKS_FAULTS)/$(1).gds; \
	if [ $$status -ne $(4) ]; then cat $(ECO2_MASKS_FAULTS)/$(1).log; \
	  echo "eco2-masks-fault: FAIL, the $(1) copy ended with status $$status, not $(4)"; exit 1; fi; \
	if ! grep -Eq '$(5)' $(ECO2_MASKS_FAULTS)/$(1).txt; then cat $(ECO2_MASKS_FAULTS)/$(1).log; \
	  echo "eco2-masks-fault: FAIL, the $(1) copy ended for another reason"; exit 1; fi; \
	echo "eco2-masks-fault: $(1) copy, status $$status: $$(grep -Em1 '$(5)' $(ECO2_MASKS_FAULTS)/$(1).txt | sed 's/^ *//')"
endef

eco2-masks-fault:
	@rm -rf $(ECO2_MASKS_FAULTS) && mkdir -p $(ECO2_MASKS_FAULTS)
	$(call eco2_masks_expect,gate,7/0,$(ECO2_MASKS_OLD),1,^masks.py: FAIL$(ECO2_COMMA) base layer Gate drawing \(7/0\) differs$(ECO2_COMMA) XOR 1 shapes 0\.0040 um2$$)
	@test $$(grep -c "^masks.py: FAIL" $(ECO2_MASKS_FAULTS)/gate.txt) -eq 1 || \
	  { grep "^masks.py: FAIL" $(ECO2_MASKS_FAULTS)/gate.txt; echo "eco2-masks-fault: FAIL, the gate copy failed on other layers too"; exit 1; }
	$(call eco2_masks_expect,metal,30/0,$(ECO2_MASKS_NEW),0,^  M3 drawing \(30/0$(ECO2_COMMA) metal\): .*XOR 1 shapes 0\.0040 um2$$)
	$(call eco2_masks_expect,unknown,200/0,$(ECO2_MASKS_NEW),2,^masks.py: FAIL$(ECO2_COMMA) unknown layer 200/0$(ECO2_COMMA))
	@status=0; $(ECO2_MASKS_RUN) --old $(ECO2_MASKS_OLD) --new $(ECO2_MASKS_FAULTS)/absent.gds \
	  --report $(ECO2_MASKS_FAULTS)/absent.txt > $(ECO2_MASKS_FAULTS)/absent.log 2>&1 || status=$$?; \
	test $$status -eq 2 && grep -q "FAIL, no GDS at $(ECO2_MASKS_FAULTS)/absent.gds" $(ECO2_MASKS_FAULTS)/absent.txt || \
	  { cat $(ECO2_MASKS_FAULTS)/absent.log; echo "eco2-masks-fault: FAIL, a missing GDS did not stop the comparison"; exit 1; }; \
	echo "eco2-masks-fault: absent copy, status $$status: $$(grep -m1 'FAIL, no GDS' $(ECO2_MASKS_FAULTS)/absent.txt)"
	@echo "eco2-masks-fault: PASS, the gate box failed the comparison, the metal box passed it, an unknown layer and a missing GDS stopped it"
