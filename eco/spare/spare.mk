# RELEASE 1.2: SPARE CELLS ON RELEASE 1.1'S LAYOUT
# Release 1.1's final database, as make rebuilds it, takes groups of spare
# cells in free sites. Release 1.0's and 1.1's files and targets stay as
# they are: the stages below read 1.1's database and write under
# $(SPARE_DIR) alone.
#
# SPARE_GROUPS lists group numbers to build (the two-group trial uses its
# own SPARE_DIR); empty builds every group.

SPARE          := eco/spare
SPARE_DIR      ?= build/spare
SPARE_GROUPS   ?=
SPARE_FLOW     := $(SPARE_DIR)/flow
SPARE_START    := $(ECO1_FINAL_DB)
SPARE_START_DEF := $(ECO1_DEF)
SPARE_PLACE_DB := $(SPARE_FLOW)/place/place.odb
SPARE_ROUTE_DB := $(SPARE_FLOW)/route/route.odb
SPARE_FINAL_DB := $(SPARE_FLOW)/final/final.odb
SPARE_DEF      := $(SPARE_FLOW)/final/dpd_adapter.def
SPARE_GDS      := $(SPARE_FLOW)/final/dpd_adapter.gds
SPARE_VIEWS    := $(SPARE_FLOW)/views
SPARE_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(SPARE_VIEWS)/dpd_adapter_$(corner).lib)
SPARE_SELECTED := $(SPARE_FLOW)/groups_selected.txt

.PHONY: spare-place spare-route spare-final spare-gds spare-views spare-check-route spare-check-route-faults spare-equivalence \
	spare-layout spare-trial

# The group selection is a file whose content the first stage's stamp reads.
$(SPARE_SELECTED): FORCE
	@mkdir -p $(SPARE_FLOW)
	@if [ "$$(cat $@ 2>/dev/null)" != "groups: $(strip $(SPARE_GROUPS))" ]; then echo "groups: $(strip $(SPARE_GROUPS))" > $@; fi

# A recursive call with FLOW_DIR at the spare folder (the equivalence proof)
# takes 1.0's rules for that folder, so these stay out of it.
ifneq ($(FLOW_DIR),$(SPARE_FLOW))

# PLACEMENT: grid, fill out of the boxes, groups in free sites
$(SPARE_FLOW)/place/inputs.sha256: FORCE $(SPARE_SELECTED) | $(SPARE_START)
	@$(STAMP) $@ $(SPARE_START) $(SPARE)/place.tcl $(SPARE)/settings.tcl $(SPARE_SELECTED) $(BACKEND_COMMON)

$(SPARE_PLACE_DB): $(SPARE_FLOW)/place/inputs.sha256
	@rm -f $@
	$(call backend_step,$(SPARE_FLOW)/place,place,$(call backend_session,$(SPARE_FLOW)/place,$(SPARE)/place.tcl,$(SPARE_START),SPARE_GROUPS="$(SPARE_GROUPS)"))

# ROUTING: ties and the gates' clocks, incrementally
$(SPARE_FLOW)/route/inputs.sha256: FORCE | $(SPARE_PLACE_DB)
	@$(STAMP) $@ $(SPARE_PLACE_DB) $(SPARE)/route.tcl $(SPARE)/settings.tcl $(BACKEND_COMMON)

$(SPARE_ROUTE_DB): $(SPARE_FLOW)/route/inputs.sha256
	@rm -f $@
	$(call backend_step,$(SPARE_FLOW)/route,route,$(call backend_session,$(SPARE_FLOW)/route,$(SPARE)/route.tcl,$(SPARE_PLACE_DB)))

# FINAL: 1.0's final stage (refill, checks, netlist, abstract, parasitics,
# SDC) and the shift mode
$(SPARE_FLOW)/final/inputs.sha256: FORCE | $(SPARE_ROUTE_DB)
	@$(STAMP) $@ $(SPARE_ROUTE_DB) flow/final.tcl $(CHECK_SCRIPTS) $(BACKEND_COMMON)

$(SPARE_FINAL_DB): $(SPARE_FLOW)/final/inputs.sha256
	@rm -f $@
	$(call backend_step,$(SPARE_FLOW)/final,final,$(call backend_session,$(SPARE_FLOW)/final,flow/final.tcl,$(SPARE_ROUTE_DB),VIEWS_DIR=$(SPARE_VIEWS)))
	$(call backend_step,$(SPARE_FLOW)/final,shift,$(call backend_session,$(SPARE_FLOW)/final,flow/mode_check.tcl,$(SPARE_FINAL_DB),MODE_SDC=constraints/shift.sdc CHECK_MODE=shift SPEF=$(SPARE_FLOW)/final/dpd_adapter_slow.spef))

$(SPARE_DEF): $(SPARE_FINAL_DB)

spare-place: $(SPARE_PLACE_DB)
spare-route: $(SPARE_ROUTE_DB)
spare-final: $(SPARE_FINAL_DB)
spare-gds: $(SPARE_GDS)

# GDS AND VIEWS
$(SPARE_FLOW)/gds/inputs.sha256: FORCE | $(SPARE_FINAL_DB)
	@$(STAMP) $@ $(SPARE_DEF) flow/gds.py flow/backend.mk

$(SPARE_GDS): $(SPARE_FLOW)/gds/inputs.sha256
	@rm -f $@
	$(call backend_step,$(SPARE_FLOW)/gds,gds,python3 flow/gds.py --def $(SPARE_DEF) --out $@ --top dpd_adapter \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		$(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
		--allow-empty 'fake.*')

$(SPARE_VIEWS)/inputs.sha256: FORCE | $(SPARE_FINAL_DB)
	@$(STAMP) $@ $(SPARE_FINAL_DB) $(SPARE_FLOW)/final/view.sdc $(SPARE_FLOW)/final/dpd_adapter_slow.spef flow/final.tcl $(BACKEND_COMMON)

$(SPARE_VIEWS)/dpd_adapter_%.lib: $(SPARE_VIEWS)/inputs.sha256
	@rm -f $@
	$(call backend_step,$(SPARE_VIEWS),$*,STAGE_DIR=$(SPARE_FLOW)/final INPUT_DB=$(SPARE_FINAL_DB) MODE_SDC=$(FUNC_SDC) CORNERS=$* VIEW_CORNER=$* VIEWS_DIR=$(SPARE_VIEWS) THREADS=$(THREADS) $(call PNR_RUN,flow/final.tcl,$(THREADS)))

spare-views: $(SPARE_LIBS) $(SPARE_GDS)
	@cp $(SPARE_GDS) $(SPARE_FLOW)/final/dpd_adapter.lef $(SPARE_FLOW)/final/dpd_adapter.v $(SPARE_FLOW)/final/dpd_adapter.sdc $(SPARE_VIEWS)/
	@for corner in $(VIEW_CORNERS); do cp $(SPARE_FLOW)/final/dpd_adapter_$$corner.spef $(SPARE_VIEWS)/; done
	@echo "$(SPARE_VIEWS): GDS, LEF, Liberty and SPEF for $(VIEW_CORNERS), netlist and SDC of release 1.2"

endif

spare-layout: spare-final

# TWO-GROUP TRIAL
# Groups 42 (capture unit, a gated leaf of clk) and 66 (ring node, a leaf
# of ring_clk) of the full grid, in a folder of their own.
SPARE_TRIAL_GROUPS ?= 42 66
spare-trial:
	@$(MAKE) --no-print-directory spare-final spare-gds SPARE_DIR=build/spare_trial SPARE_GROUPS="$(SPARE_TRIAL_GROUPS)"

# ROUTER, SLACK AND DELTA CHECK OF THE SPARE STAGE
# The stage's own timing before and after, both corners with scan_en free,
# the router's markers, and the cells and nets against 1.1's final DEF.
spare-check-route: $(SPARE_ROUTE_DB)
	@python3 $(SPARE)/check_stage.py --start $(SPARE_START_DEF) --stage $(SPARE_FLOW)/route --out $(SPARE_FLOW)/route/check.txt

# The check must fail on a copy of the stage with a hold miss and on one in
# which a 1.1 cell has moved.
spare-check-route-faults: $(SPARE_ROUTE_DB)
	@rm -rf $(SPARE_DIR)/faults/stage && mkdir -p $(SPARE_DIR)/faults/stage/hold $(SPARE_DIR)/faults/stage/moved
	@for fault in hold moved; do \
	  for file in before.rpt after.rpt delta.rpt connections.txt dpd_adapter.def; do \
	    ln -s $$(realpath $(SPARE_FLOW)/route/$$file) $(SPARE_DIR)/faults/stage/$$fault/$$file; done; done
	@rm $(SPARE_DIR)/faults/stage/hold/after.rpt && sed 's/^hold_wns .*/hold_wns -0.50/' $(SPARE_FLOW)/route/after.rpt > $(SPARE_DIR)/faults/stage/hold/after.rpt
	@rm $(SPARE_DIR)/faults/stage/moved/dpd_adapter.def
	@perl -pe 'if (!$$done && /^\s+- u_hub\./) { s/PLACED \( (\d+)/"PLACED ( " . ($$1 + 54)/e; $$done = 1 }' $(SPARE_FLOW)/route/dpd_adapter.def \
	  > $(SPARE_DIR)/faults/stage/moved/dpd_adapter.def
	@for fault in hold moved; do \
	  if python3 $(SPARE)/check_stage.py --start $(SPARE_START_DEF) --stage $(SPARE_DIR)/faults/stage/$$fault > $(SPARE_DIR)/faults/stage/$$fault.txt; then \
	    echo "spare-check-route-faults: the check passed the $$fault fault"; exit 1; fi; \
	  echo "spare-check-route-faults: $$fault: $$(cut -c 1-160 $(SPARE_DIR)/faults/stage/$$fault.txt)"; \
	done; echo "spare-check-route-faults: both faults failed the check, as they must"

# EQUIVALENCE
# 1.2's final netlist against 1.1's patched RTL, through 1.0's target with
# the spare folders.
spare-equivalence: $(SPARE_FINAL_DB) $(ECO1_NETLIST)
	$(MAKE) --no-print-directory equivalence FLOW_DIR=$(SPARE_FLOW) EQUIV_DIR=$(SPARE_DIR)/equivalence \
	  EQUIV_RTL="$(ECO1_RTL)" EQUIV_SYNTH_NETLIST=$(ECO1_NETLIST) EQUIV_SYNTH_HINTS=$(ECO1_SYNTH)/hints

# OWN CHECKS OF RELEASE 1.2
# Release 1.1's check targets, run by recursive make with the spare folders
# in place of the ECO's, and the checks that treat spare cells. The layout
# is read as it stands.
SPARE_CHECKS := $(SPARE_DIR)/checks
SPARE_CELLS_PER_GROUP := 15
spare_as_eco1 = FLOW_DIR=$(SPARE_FLOW) ECO1_FLOW=$(SPARE_FLOW) ECO1_CHECKS=$(SPARE_CHECKS) ECO1_STITCH_LOG=$(ECO1_FLOW)/eco/eco.log \
	ECO1_REFERENCE_LEF=$(ECO1_FLOW)/final/dpd_adapter.lef

.PHONY: spare-checks spare-netlist-check spare-scan-check spare-scan-fault spare-check-cells spare-power-ratios \
	spare-check-flow spare-pin-map-check spare-check-views spare-check-views-faults

spare-checks: eco1-src
	@failed=""; \
	$(MAKE) --no-print-directory spare-netlist-check || failed="$$failed netlist"; \
	$(MAKE) --no-print-directory spare-check-route spare-check-route-faults || failed="$$failed check-route"; \
	$(MAKE) --no-print-directory spare-list-check spare-list-fault || failed="$$failed spare-list"; \
	$(MAKE) --no-print-directory spare-floorplan-check spare-floorplan-fault || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory spare-xcheck-netlist spare-xcheck-fault || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory spare-scan-check spare-scan-fault || failed="$$failed scan-check"; \
	$(MAKE) --no-print-directory spare-check-cells || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory spare-power-ratios || failed="$$failed power-ratios"; \
	$(MAKE) --no-print-directory spare-check-flow || failed="$$failed check-flow"; \
	$(MAKE) --no-print-directory spare-pin-map-check || failed="$$failed pin-map"; \
	$(MAKE) --no-print-directory spare-check-views spare-check-views-faults || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "make spare-checks: failed:$$failed"; exit 1; fi; \
	echo "make spare-checks: every step passed"

# SPARE NETLIST
# The final netlist must hold every group's cells, as the placement stage
# lists the groups.
spare-netlist-check:
	@test -f $(SPARE_FLOW)/final/dpd_adapter.v || { echo "spare-netlist-check: no netlist at $(SPARE_FLOW)/final/dpd_adapter.v"; exit 1; }
	@groups=$$(grep -c '^spare_g' $(SPARE_FLOW)/place/groups.txt); \
	cells=$$(grep -o -E '^ *[A-Za-z0-9_]+ spare_g[0-9]+_[a-z0-9]+ \(' $(SPARE_FLOW)/final/dpd_adapter.v | wc -l); \
	if [ $$groups -eq 0 ] || [ $$cells -ne $$(( groups * $(SPARE_CELLS_PER_GROUP) )) ]; then \
	  echo "spare-netlist-check: FAIL, $$cells spare cells in the netlist for $$groups groups"; exit 1; fi; \
	echo "spare-netlist-check: PASS, $$cells spare cells in $$groups groups"

# SCAN SHIFT CHECK
# 1.1's chains, whose lengths the trace must repeat from 1.1's ECO log; the
# spare flops are counted apart and must be on no chain. The rule must fail
# when its pattern names flops that are on a chain.
SPARE_SCAN_TRACE = python3 tests/scan/scan_chains.py --spare 'spare_g*'
spare-scan-check:
	@$(MAKE) --no-print-directory eco1-scan-check $(spare_as_eco1) SCAN_TRACE="$(SPARE_SCAN_TRACE)"

spare-scan-fault:
	@mkdir -p $(SPARE_CHECKS)/scan_fault
	@if python3 tests/scan/scan_chains.py $(SPARE_FLOW)/final/dpd_adapter.v --spare 'u_ring.u_node.*' \
	  --hex $(SPARE_CHECKS)/scan_fault/chains.hex --report $(SPARE_CHECKS)/scan_fault/chains.txt > $(SPARE_CHECKS)/scan_fault/trace.txt; then \
	  echo "spare-scan-fault: FAIL, the trace passed spare flops on a chain"; exit 1; \
	elif grep -q 'spare flop .* is on chain' $(SPARE_CHECKS)/scan_fault/trace.txt; then \
	  echo "spare-scan-fault: PASS, $$(grep -m 1 'spare flop' $(SPARE_CHECKS)/scan_fault/trace.txt)"; \
	else cat $(SPARE_CHECKS)/scan_fault/trace.txt; echo "spare-scan-fault: FAIL, the trace failed for another reason"; exit 1; fi

# CELLS, POWER, LAYOUT REPORTS, PIN MAP AND VIEWS
spare-check-cells:
	@$(MAKE) --no-print-directory eco1-check-cells $(spare_as_eco1)

spare-power-ratios:
	@$(MAKE) --no-print-directory eco1-power-ratios $(spare_as_eco1)

spare-check-flow:
	@$(MAKE) --no-print-directory eco1-check-flow $(spare_as_eco1)

spare-pin-map-check:
	@$(MAKE) --no-print-directory eco1-pin-map-check $(spare_as_eco1)

# The abstract must equal 1.1's.
spare-check-views:
	@$(MAKE) --no-print-directory eco1-check-views $(spare_as_eco1)

spare-check-views-faults:
	@$(MAKE) --no-print-directory eco1-check-views-faults $(spare_as_eco1)

-include $(SPARE)/checks.mk
-include $(SPARE)/list.mk
