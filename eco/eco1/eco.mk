# ECO 1: SKIPPED-UPDATE COUNTS (RELEASE 1.1)
# Release 1.0's files stay as they are. The RTL and bench changes of this
# ECO are patches that are applied to a copy under build/eco1/src; the copy
# is synthesized with 1.0's script and settings, and the layout change is a
# scripted stage on 1.0's final database.

ECO1          := eco/eco1
ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(ECO1)/rtl.patch $(wildcard $(ECO1)/bench.patch $(ECO1)/checks.patch)
ECO1_RTL       = $(addprefix $(ECO1_SRC)/,$(FLOW_RTL))
ECO1_SYNTH    := $(ECO1_DIR)/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/dpd_adapter.v

.PHONY: eco1-src eco1-synth

# PATCHED COPY
# The RTL, the bench, the unit benches and the gate and reset checks are
# copied and patched. The copy is made again when a patch or a copied file
# changes.
ECO1_TESTS  := tests/unit tests/gates tests/xcheck
ECO1_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh $(addsuffix /*,$(ECO1_TESTS))))

$(ECO1_SRC)/inputs.sha256: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_COPIED)

$(ECO1_SRC)/.done: $(ECO1_SRC)/inputs.sha256
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests $@
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb $(ECO1_SRC)/
	@cp -r $(ECO1_TESTS) $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "$(ECO1_SRC): RTL and bench of release 1.1, patched from $(ECO1_PATCHES)"

eco1-src: $(ECO1_SRC)/.done

# SYNTHESIS OF THE PATCHED RTL
# 1.0's synthesis script and constraints; the netlist is the reference of the
# ECO's equivalence proof.
$(ECO1_SYNTH)/inputs.sha256: FORCE | $(ECO1_SRC)/.done
	@$(STAMP) $@ $(ECO1_RTL) tools/synth.tcl $(FLOW_SDC)

$(ECO1_NETLIST): $(ECO1_SYNTH)/inputs.sha256
	@rm -f $@
	$(call flow_stage,$(ECO1_SYNTH),$(call SYNTH_RUN,$(ECO1_SYNTH),$(THREADS),$(ECO1_RTL)))
	python3 scripts/cell_table.py $(ECO1_SYNTH)/dpd_adapter_hier.v $(ECO1_SYNTH)/cell_usage.txt -o $(ECO1_SYNTH)/cells.txt

eco1-synth: $(ECO1_NETLIST)

# ECO STAGE
# Starts from 1.0's final database, after its own timing ECO and fill, as
# make rebuilds it.
ECO1_FLOW     := $(ECO1_DIR)/flow
ECO1_START    := $(FINAL_DB)
ECO1_DB       := $(ECO1_FLOW)/eco/eco.odb
ECO1_FINAL_DB := $(ECO1_FLOW)/final/final.odb
ECO1_DEF      := $(ECO1_FLOW)/final/dpd_adapter.def
ECO1_GDS      := $(ECO1_FLOW)/final/dpd_adapter.gds
ECO1_VIEWS    := $(ECO1_FLOW)/views
ECO1_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/dpd_adapter_$(corner).lib)
ECO1_SCRIPTS  := $(ECO1)/layout.tcl $(ECO1)/delta.tcl $(ECO1)/scan_link.tcl

.PHONY: eco1-layout eco1-final eco1-views eco1-check-route eco1-check-route-faults eco1-equivalence

# A recursive call with FLOW_DIR at the ECO's folder (the equivalence proof)
# takes 1.0's rules for that folder, so these stay out of it.
ifneq ($(FLOW_DIR),$(ECO1_FLOW))
$(ECO1_FLOW)/eco/inputs.sha256: FORCE | $(ECO1_START)
	@$(STAMP) $@ $(ECO1_START) $(ECO1_SCRIPTS) $(BACKEND_COMMON)

$(ECO1_DB): $(ECO1_FLOW)/eco/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO1_FLOW)/eco,eco,$(call backend_session,$(ECO1_FLOW)/eco,$(ECO1)/layout.tcl,$(ECO1_START)))

eco1-layout: $(ECO1_DB)

# FINAL: 1.0's final stage on the ECO database
$(ECO1_FLOW)/final/inputs.sha256: FORCE | $(ECO1_DB)
	@$(STAMP) $@ $(ECO1_DB) flow/final.tcl $(CHECK_SCRIPTS) $(BACKEND_COMMON)

$(ECO1_FINAL_DB): $(ECO1_FLOW)/final/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO1_FLOW)/final,final,$(call backend_session,$(ECO1_FLOW)/final,flow/final.tcl,$(ECO1_DB),VIEWS_DIR=$(ECO1_VIEWS)))
	$(call backend_step,$(ECO1_FLOW)/final,shift,$(call backend_session,$(ECO1_FLOW)/final,flow/mode_check.tcl,$(ECO1_FINAL_DB),MODE_SDC=constraints/shift.sdc CHECK_MODE=shift SPEF=$(ECO1_FLOW)/final/dpd_adapter_slow.spef))

$(ECO1_DEF): $(ECO1_FINAL_DB)

eco1-final: $(ECO1_FINAL_DB)

# GDS AND VIEWS
$(ECO1_FLOW)/gds/inputs.sha256: FORCE | $(ECO1_FINAL_DB)
	@$(STAMP) $@ $(ECO1_DEF) flow/gds.py flow/backend.mk

$(ECO1_GDS): $(ECO1_FLOW)/gds/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO1_FLOW)/gds,gds,python3 flow/gds.py --def $(ECO1_DEF) --out $@ --top dpd_adapter \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		$(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
		--allow-empty 'fake.*')

$(ECO1_VIEWS)/inputs.sha256: FORCE | $(ECO1_FINAL_DB)
	@$(STAMP) $@ $(ECO1_FINAL_DB) $(ECO1_FLOW)/final/view.sdc $(ECO1_FLOW)/final/dpd_adapter_slow.spef flow/final.tcl $(BACKEND_COMMON)

$(ECO1_VIEWS)/dpd_adapter_%.lib: $(ECO1_VIEWS)/inputs.sha256
	@rm -f $@
	$(call backend_step,$(ECO1_VIEWS),$*,STAGE_DIR=$(ECO1_FLOW)/final INPUT_DB=$(ECO1_FINAL_DB) MODE_SDC=$(FUNC_SDC) CORNERS=$* VIEW_CORNER=$* VIEWS_DIR=$(ECO1_VIEWS) THREADS=$(THREADS) $(call PNR_RUN,flow/final.tcl,$(THREADS)))

eco1-views: $(ECO1_LIBS) $(ECO1_GDS)
	@cp $(ECO1_GDS) $(ECO1_FLOW)/final/dpd_adapter.lef $(ECO1_FLOW)/final/dpd_adapter.v $(ECO1_FLOW)/final/dpd_adapter.sdc $(ECO1_VIEWS)/
	@for corner in $(VIEW_CORNERS); do cp $(ECO1_FLOW)/final/dpd_adapter_$$corner.spef $(ECO1_VIEWS)/; done
	@echo "$(ECO1_VIEWS): GDS, LEF, Liberty and SPEF for $(VIEW_CORNERS), netlist and SDC of release 1.1"

endif

# ROUTER AND SLACK CHECK OF THE ECO STAGE
# The stage's own timing after repair, at both corners with scan_en free,
# and the router's markers: every count must be zero and both slacks at
# least zero.
eco1-check-route: $(ECO1_DB)
	@python3 $(ECO1)/check_stage.py $(ECO1_FLOW)/eco

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, through 1.0's target with
# the ECO's folders.
eco1-equivalence: $(ECO1_FINAL_DB) $(ECO1_NETLIST)
	$(MAKE) --no-print-directory equivalence FLOW_DIR=$(ECO1_FLOW) EQUIV_DIR=$(ECO1_DIR)/equivalence \
	  EQUIV_RTL="$(ECO1_RTL)" EQUIV_SYNTH_NETLIST=$(ECO1_NETLIST) EQUIV_SYNTH_HINTS=$(ECO1_SYNTH)/hints

# The stage check must fail on a copy of the reports with a hold miss and on
# one with a moved 1.0 cell.
eco1-check-route-faults: $(ECO1_DB)
	@rm -rf $(ECO1_DIR)/faults/stage && mkdir -p $(ECO1_DIR)/faults/stage/hold $(ECO1_DIR)/faults/stage/moved
	@for fault in hold moved; do cp $(ECO1_FLOW)/eco/after.rpt $(ECO1_FLOW)/eco/delta.rpt $(ECO1_DIR)/faults/stage/$$fault/; done
	@sed -i 's/^hold_wns .*/hold_wns -0.50/' $(ECO1_DIR)/faults/stage/hold/after.rpt
	@sed -i 's/^cells_moved_or_resized .*/cells_moved_or_resized 1/' $(ECO1_DIR)/faults/stage/moved/delta.rpt
	@for fault in hold moved; do \
	  if python3 $(ECO1)/check_stage.py $(ECO1_DIR)/faults/stage/$$fault; then \
	    echo "eco1-check-route-faults: the check passed the $$fault fault"; exit 1; fi; \
	done; echo "eco1-check-route-faults: both faults failed the check, as they must"

# PICTURE OF THE ECO REGION
# New cells in red among the 1.0 cells in grey, SRAMs in blue.
eco1-picture: $(ECO1_FINAL_DB)
	python3 $(ECO1)/region_picture.py --def $(ECO1_DEF) --new $(ECO1_FLOW)/eco/new_cells.txt --svg $(ECO1_DIR)/region.svg \
	  --lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
	convert $(ECO1_DIR)/region.svg -resize 70% -colors 32 runs/eco1_region.png

-include eco/eco1/checks.mk
-include eco/eco1/bench.mk
