# RELEASE 1.3: CEILING HISTORY IN STATUS, A METAL-ONLY CHANGE ON 1.2
# Release 1.0's, 1.1's and 1.2's files stay as they are. The RTL and bench
# changes are patches on top of 1.1's, applied to a copy under
# build/eco2/src; the copy is synthesized with 1.0's script and settings as
# the reference, and the layout change is a scripted stage on 1.2's final
# database that rewires spare cells and existing nets on metal alone.

ECO2          := eco/eco2
ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := $(ECO1_PATCHES) $(ECO2)/rtl.patch $(wildcard $(ECO2)/bench.patch $(ECO2)/checks.patch)
ECO2_RTL       = $(addprefix $(ECO2_SRC)/,$(FLOW_RTL))
ECO2_SYNTH    := $(ECO2_DIR)/synth
ECO2_NETLIST  := $(ECO2_SYNTH)/dpd_adapter.v

.PHONY: eco2-src eco2-synth

# PATCHED COPY
# 1.1's patches first, then release 1.3's. The copy is made again when a
# patch or a copied file changes.
$(ECO2_SRC)/inputs.sha256: FORCE
	@$(STAMP) $@ $(ECO2_PATCHES) $(ECO1_COPIED)

$(ECO2_SRC)/.done: $(ECO2_SRC)/inputs.sha256
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $@
	@mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb $(ECO2_SRC)/
	@cp -r $(ECO1_TESTS) $(ECO2_SRC)/tests/
	@for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "$(ECO2_SRC): RTL and bench of release 1.3, patched from $(ECO2_PATCHES)"

eco2-src: $(ECO2_SRC)/.done

# SYNTHESIS OF THE PATCHED RTL
# 1.0's synthesis script and constraints; the netlist is the reference of
# the sign-off's equivalence and of the proof.
$(ECO2_SYNTH)/inputs.sha256: FORCE | $(ECO2_SRC)/.done
	@$(STAMP) $@ $(ECO2_RTL) tools/synth.tcl $(FLOW_SDC)

$(ECO2_NETLIST): $(ECO2_SYNTH)/inputs.sha256
	@rm -f $@
	$(call flow_stage,$(ECO2_SYNTH),$(call SYNTH_RUN,$(ECO2_SYNTH),$(THREADS),$(ECO2_RTL)))
	python3 scripts/cell_table.py $(ECO2_SYNTH)/dpd_adapter_hier.v $(ECO2_SYNTH)/cell_usage.txt -o $(ECO2_SYNTH)/cells.txt

eco2-synth: $(ECO2_NETLIST)

# DELTA STAGE
# Starts from release 1.2's final database, as make rebuilds it.
ECO2_FLOW     := $(ECO2_DIR)/flow
ECO2_START    := $(SPARE_FINAL_DB)
ECO2_START_DEF := $(SPARE_DEF)
ECO2_DB       := $(ECO2_FLOW)/eco/eco.odb
ECO2_FINAL_DB := $(ECO2_FLOW)/final/final.odb
ECO2_DEF      := $(ECO2_FLOW)/final/dpd_adapter.def
ECO2_GDS      := $(ECO2_FLOW)/final/dpd_adapter.gds
ECO2_VIEWS    := $(ECO2_FLOW)/views
ECO2_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/dpd_adapter_$(corner).lib)
ECO2_USED     := $(ECO2_FLOW)/eco/spares_used.txt

.PHONY: eco2-layout eco2-final eco2-gds eco2-views eco2-check-route eco2-check-route-faults eco2-equivalence

# A recursive call with FLOW_DIR at the 1.3 folder (the equivalence proof)
# takes 1.0's rules for that folder, so these stay out of it.
ifneq ($(FLOW_DIR),$(ECO2_FLOW))
$(ECO2_FLOW)/eco/inputs.sha256: FORCE | $(ECO2_START)
	@$(STAMP) $@ $(ECO2_START) $(ECO2)/delta.tcl $(BACKEND_COMMON)

$(ECO2_DB): $(ECO2_FLOW)/eco/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO2_FLOW)/eco,eco,$(call backend_session,$(ECO2_FLOW)/eco,$(ECO2)/delta.tcl,$(ECO2_START)))

$(ECO2_USED): $(ECO2_DB)

eco2-layout: $(ECO2_DB)

# FINAL: 1.0's final stage (fill, checks, netlist, abstract, parasitics,
# SDC) and the shift mode
$(ECO2_FLOW)/final/inputs.sha256: FORCE | $(ECO2_DB)
	@$(STAMP) $@ $(ECO2_DB) flow/final.tcl $(CHECK_SCRIPTS) $(BACKEND_COMMON)

$(ECO2_FINAL_DB): $(ECO2_FLOW)/final/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO2_FLOW)/final,final,$(call backend_session,$(ECO2_FLOW)/final,flow/final.tcl,$(ECO2_DB),VIEWS_DIR=$(ECO2_VIEWS)))
	$(call backend_step,$(ECO2_FLOW)/final,shift,$(call backend_session,$(ECO2_FLOW)/final,flow/mode_check.tcl,$(ECO2_FINAL_DB),MODE_SDC=constraints/shift.sdc CHECK_MODE=shift SPEF=$(ECO2_FLOW)/final/dpd_adapter_slow.spef))

$(ECO2_DEF): $(ECO2_FINAL_DB)

eco2-final: $(ECO2_FINAL_DB)
eco2-gds: $(ECO2_GDS)

# GDS AND VIEWS
$(ECO2_FLOW)/gds/inputs.sha256: FORCE | $(ECO2_FINAL_DB)
	@$(STAMP) $@ $(ECO2_DEF) flow/gds.py flow/backend.mk

$(ECO2_GDS): $(ECO2_FLOW)/gds/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO2_FLOW)/gds,gds,python3 flow/gds.py --def $(ECO2_DEF) --out $@ --top dpd_adapter \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		$(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
		--allow-empty 'fake.*')

$(ECO2_VIEWS)/inputs.sha256: FORCE | $(ECO2_FINAL_DB)
	@$(STAMP) $@ $(ECO2_FINAL_DB) $(ECO2_FLOW)/final/view.sdc $(ECO2_FLOW)/final/dpd_adapter_slow.spef flow/final.tcl $(BACKEND_COMMON)

$(ECO2_VIEWS)/dpd_adapter_%.lib: $(ECO2_VIEWS)/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO2_VIEWS),$*,STAGE_DIR=$(ECO2_FLOW)/final INPUT_DB=$(ECO2_FINAL_DB) MODE_SDC=$(FUNC_SDC) CORNERS=$* VIEW_CORNER=$* VIEWS_DIR=$(ECO2_VIEWS) THREADS=$(THREADS) $(call PNR_RUN,flow/final.tcl,$(THREADS)))

eco2-views: $(ECO2_LIBS) $(ECO2_GDS)
	@cp $(ECO2_GDS) $(ECO2_FLOW)/final/dpd_adapter.lef $(ECO2_FLOW)/final/dpd_adapter.v $(ECO2_FLOW)/final/dpd_adapter.sdc $(ECO2_VIEWS)/
	@for corner in $(VIEW_CORNERS); do cp $(ECO2_FLOW)/final/dpd_adapter_$$corner.spef $(ECO2_VIEWS)/; done
	@echo "$(ECO2_VIEWS): GDS, LEF, Liberty and SPEF for $(VIEW_CORNERS), netlist and SDC of release 1.3"

endif

# EQUIVALENCE
# 1.3's final netlist against the patched RTL, through 1.0's target with
# the 1.3 folders. The two used spare flops keep their spare names in the
# layout, and the search found no register pairing at all while they did
# (run record of release 1.3), so the proof's copy of the netlist gives them
# the RTL's register names.
eco2-equivalence: $(ECO2_FINAL_DB) $(ECO2_NETLIST)
	$(MAKE) --no-print-directory equivalence FLOW_DIR=$(ECO2_FLOW) EQUIV_DIR=$(ECO2_DIR)/equivalence \
	  EQUIV_RTL="$(ECO2_RTL)" EQUIV_SYNTH_NETLIST=$(ECO2_NETLIST) EQUIV_SYNTH_HINTS=$(ECO2_SYNTH)/hints \
	  EQUIV_NAMES=$(ECO2)/proof_names.txt

# ROUTER, SLACK AND DELTA CHECK OF THE STAGE
# The stage's own timing before and after, both corners with scan_en free,
# the router's markers, and every cell, net and supply wire against 1.2's
# final DEF.
eco2-check-route: $(ECO2_DB)
	@python3 $(ECO2)/check_stage.py --start $(ECO2_START_DEF) --stage $(ECO2_FLOW)/eco --out $(ECO2_FLOW)/eco/check.txt

# The check must fail on a copy of the stage with a hold miss and on one in
# which a 1.2 cell has moved.
eco2-check-route-faults: $(ECO2_DB)
	@rm -rf $(ECO2_DIR)/faults/stage && mkdir -p $(ECO2_DIR)/faults/stage/hold $(ECO2_DIR)/faults/stage/moved
	@for fault in hold moved; do \
	  for file in before.rpt after.rpt delta.rpt touched_nets.txt spares_used.txt rewired.txt dpd_adapter.def; do \
	    ln -s $$(realpath $(ECO2_FLOW)/eco/$$file) $(ECO2_DIR)/faults/stage/$$fault/$$file; done; done
	@rm $(ECO2_DIR)/faults/stage/hold/after.rpt && sed 's/^hold_wns .*/hold_wns -0.50/' $(ECO2_FLOW)/eco/after.rpt > $(ECO2_DIR)/faults/stage/hold/after.rpt
	@rm $(ECO2_DIR)/faults/stage/moved/dpd_adapter.def
	@perl -pe 'if (!$$done && /^\s+- u_ring\./) { s/PLACED \( (\d+)/"PLACED ( " . ($$1 + 54)/e; $$done = 1 }' $(ECO2_FLOW)/eco/dpd_adapter.def \
	  > $(ECO2_DIR)/faults/stage/moved/dpd_adapter.def
	@for fault in hold moved; do \
	  if python3 $(ECO2)/check_stage.py --start $(ECO2_START_DEF) --stage $(ECO2_DIR)/faults/stage/$$fault > $(ECO2_DIR)/faults/stage/$$fault.txt; then \
	    echo "eco2-check-route-faults: the check passed the $$fault fault"; exit 1; fi; \
	  echo "eco2-check-route-faults: $$fault: $$(cut -c 1-160 $(ECO2_DIR)/faults/stage/$$fault.txt)"; \
	done; echo "eco2-check-route-faults: both faults failed the check, as they must"

# OWN CHECKS OF RELEASE 1.3
# Release 1.1's check targets, run by recursive make with the 1.3 folders
# in place of the ECO's, and the checks that treat used and unused spare
# cells. The layout is read as it stands.
ECO2_CHECKS := $(ECO2_DIR)/checks
eco2_as_eco1 = FLOW_DIR=$(ECO2_FLOW) ECO1_FLOW=$(ECO2_FLOW) ECO1_CHECKS=$(ECO2_CHECKS) ECO1_STITCH_LOG=$(ECO1_FLOW)/eco/eco.log \
	ECO1_REFERENCE_LEF=$(SPARE_FLOW)/final/dpd_adapter.lef ECO1_BENCH=$(ECO2_SRC)/tb/dpd_adapter_tb.sv

.PHONY: eco2-checks eco2-check-cells eco2-power-ratios eco2-check-flow eco2-pin-map-check eco2-check-views eco2-check-views-faults

eco2-checks: eco2-src
	@failed=""; \
	$(MAKE) --no-print-directory eco2-check-route eco2-check-route-faults || failed="$$failed check-route"; \
	$(MAKE) --no-print-directory eco2-masks eco2-masks-fault || failed="$$failed masks"; \
	$(MAKE) --no-print-directory eco2-list-check eco2-list-fault || failed="$$failed spare-list"; \
	$(MAKE) --no-print-directory eco2-floorplan-check eco2-floorplan-fault || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory eco2-xcheck-netlist eco2-xcheck-fault || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory eco2-scan-check eco2-scan-fault || failed="$$failed scan-check"; \
	$(MAKE) --no-print-directory eco2-check-cells || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory eco2-power-ratios || failed="$$failed power-ratios"; \
	$(MAKE) --no-print-directory eco2-check-flow || failed="$$failed check-flow"; \
	$(MAKE) --no-print-directory eco2-pin-map-check || failed="$$failed pin-map"; \
	$(MAKE) --no-print-directory eco2-check-views eco2-check-views-faults || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "make eco2-checks: failed:$$failed"; exit 1; fi; \
	echo "make eco2-checks: every step passed"

# CELLS, POWER, LAYOUT REPORTS, PIN MAP AND VIEWS
# The power runs take 1.3's bench, whose workload, quarter-rate and idle
# tests are 1.1's.
eco2-check-cells:
	@$(MAKE) --no-print-directory eco1-check-cells $(eco2_as_eco1)

eco2-power-ratios: eco2-src
	@$(MAKE) --no-print-directory eco1-power-ratios $(eco2_as_eco1)

eco2-check-flow:
	@$(MAKE) --no-print-directory eco1-check-flow $(eco2_as_eco1)

eco2-pin-map-check:
	@$(MAKE) --no-print-directory eco1-pin-map-check $(eco2_as_eco1)

# The abstract must equal 1.2's.
eco2-check-views:
	@$(MAKE) --no-print-directory eco1-check-views $(eco2_as_eco1)

eco2-check-views-faults:
	@$(MAKE) --no-print-directory eco1-check-views-faults $(eco2_as_eco1)

# PICTURE OF THE CHANGE
# The used spares and the changed wires over the ring node's region.
eco2-picture: $(ECO2_FINAL_DB)
	@mkdir -p $(ECO2_DIR)/picture
	QT_QPA_PLATFORM=offscreen DEF=$(ECO2_DEF) USED=$(ECO2_USED) NETS=$(ECO2_FLOW)/eco/touched_nets.txt \
	  IMAGE=$(ECO2_DIR)/picture/region.png openroad -gui -no_init -exit $(ECO2)/picture.tcl > $(ECO2_DIR)/picture/picture.log 2>&1
	convert $(ECO2_DIR)/picture/region.png -resize 40% -colors 32 runs/eco2_region.png

-include $(ECO2)/checks.mk
-include $(ECO2)/masks.mk
-include $(ECO2)/list.mk
-include eco/eco2/bench.mk
-include $(ECO2)/unit.mk
include $(ECO2)/reference.mk
