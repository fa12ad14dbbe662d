# LAYOUT FLOW FROM THE CLOCK TREE TO THE HAND-OFF VIEWS
# Each stage reads the database of the one before and is redone when the
# content of one of its inputs changes, through the stamp of flow/flow.mk.

ifndef PNR_RUN
include tools/tools.mk
endif

THREADS ?= 4
FLOW_DIR ?= build/flow
STAMP ?= python3 scripts/stamp.py
CHECKS_DIR := build/checks
VIEWS_DIR := $(FLOW_DIR)/views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

BACKEND_COMMON := flow/session.tcl flow/settings.tcl $(GRADE_SETTINGS) flow/backend.mk $(sort $(wildcard constraints/*.sdc)) $(FLOW_PERIOD_FILE)
CHECK_SCRIPTS := flow/checks.tcl flow/mode_check.tcl
FUNC_SDC := constraints/func.sdc

CTS_DB := $(FLOW_DIR)/cts/cts.odb
ROUTE_DB := $(FLOW_DIR)/route/route.odb
ECO_DB := $(FLOW_DIR)/eco/eco.odb
FINAL_DB := $(FLOW_DIR)/final/final.odb
FINAL_DEF := $(FLOW_DIR)/final/dpd_adapter.def
FINAL_GDS := $(FLOW_DIR)/final/dpd_adapter.gds
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dpd_adapter_$(corner).lib)

# One session of the place-and-route tool: stage folder, script, input
# database, further environment.
backend_session = STAGE_DIR=$(1) INPUT_DB=$(3) MODE_SDC=$(FUNC_SDC) THREADS=$(THREADS) $(4) $(call PNR_RUN,$(2),$(THREADS))

# Runs a command into a log of the stage folder and notes its wall time.
# $(1) stage folder, $(2) log name, $(3) command
define backend_step
@mkdir -p $(1)
@start=$$(date +%s); \
$(3) > $(1)/$(2).log 2>&1; status=$$?; \
echo "$$(( $$(date +%s) - start )) s" > $(1)/$(2).runtime; \
if [ $$status -ne 0 ]; then tail -n 20 $(1)/$(2).log; echo "$(1): $(2) failed (status $$status), see $(1)/$(2).log"; exit 1; fi; \
echo "$(1): $(2) done in $$(cat $(1)/$(2).runtime)"
endef

.PHONY: cts route eco final gds views backend-images

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEW_LIBS) $(FINAL_GDS)
	@cp $(FINAL_GDS) $(FLOW_DIR)/final/dpd_adapter.lef $(FLOW_DIR)/final/dpd_adapter.v $(FLOW_DIR)/final/dpd_adapter.sdc $(VIEWS_DIR)/
	@for corner in $(VIEW_CORNERS); do cp $(FLOW_DIR)/final/dpd_adapter_$$corner.spef $(VIEWS_DIR)/; done
	@echo "$(VIEWS_DIR): GDS, LEF, Liberty and SPEF for $(VIEW_CORNERS), netlist and SDC"

# CLOCK TREE: trunk, tree, SRAM clocks, repair after the tree
$(FLOW_DIR)/cts/inputs.sha256: FORCE | $(FLOW_PLACE_DB)
	@$(STAMP) $@ $(FLOW_PLACE_DB) flow/cts.tcl $(BACKEND_COMMON)

$(CTS_DB): $(FLOW_DIR)/cts/inputs.sha256
	@rm -f $@
	$(call backend_step,$(FLOW_DIR)/cts,cts,$(call backend_session,$(FLOW_DIR)/cts,flow/cts.tcl,$(FLOW_PLACE_DB)))

# ROUTING: global route, repair, fill, detailed route, antenna check
$(FLOW_DIR)/route/inputs.sha256: FORCE | $(CTS_DB)
	@$(STAMP) $@ $(CTS_DB) flow/route.tcl $(CHECK_SCRIPTS) $(BACKEND_COMMON)

$(ROUTE_DB): $(FLOW_DIR)/route/inputs.sha256
	@rm -f $@
	$(call backend_step,$(FLOW_DIR)/route,route,$(call backend_session,$(FLOW_DIR)/route,flow/route.tcl,$(CTS_DB)))
	$(call backend_step,$(FLOW_DIR)/route,shift,$(call backend_session,$(FLOW_DIR)/route,flow/mode_check.tcl,$(ROUTE_DB),MODE_SDC=constraints/shift.sdc CHECK_MODE=shift SPEF=$(FLOW_DIR)/route/dpd_adapter.spef))

# ECO: rounds of repair on extracted parasitics and router markers, in the
# functional mode and then for hold in the shift mode
$(FLOW_DIR)/eco/inputs.sha256: FORCE | $(ROUTE_DB)
	@$(STAMP) $@ $(ROUTE_DB) $(FLOW_DIR)/route/dpd_adapter.def flow/eco.tcl $(BACKEND_COMMON)

$(ECO_DB): $(FLOW_DIR)/eco/inputs.sha256
	@rm -f $@
	$(call backend_step,$(FLOW_DIR)/eco,eco,$(call backend_session,$(FLOW_DIR)/eco,flow/eco.tcl,$(ROUTE_DB),INPUT_DEF=$(FLOW_DIR)/route/dpd_adapter.def))
	$(call backend_step,$(FLOW_DIR)/eco,shift,STAGE_DIR=$(FLOW_DIR)/eco INPUT_DB=$(ECO_DB) INPUT_DEF=$(FLOW_DIR)/eco/dpd_adapter.def MODE_SDC=constraints/shift.sdc ECO_PASS=shift THREADS=$(THREADS) $(call PNR_RUN,flow/eco.tcl,$(THREADS)))

# FINAL: fill, checks, database, netlist, abstract, parasitics, SDC, then
# the shift mode in a session of its own
$(FLOW_DIR)/final/inputs.sha256: FORCE | $(ECO_DB)
	@$(STAMP) $@ $(ECO_DB) flow/final.tcl $(CHECK_SCRIPTS) $(BACKEND_COMMON)

$(FINAL_DB): $(FLOW_DIR)/final/inputs.sha256
	@rm -f $@
	$(call backend_step,$(FLOW_DIR)/final,final,$(call backend_session,$(FLOW_DIR)/final,flow/final.tcl,$(ECO_DB),VIEWS_DIR=$(VIEWS_DIR)))
	$(call backend_step,$(FLOW_DIR)/final,shift,$(call backend_session,$(FLOW_DIR)/final,flow/mode_check.tcl,$(FINAL_DB),MODE_SDC=constraints/shift.sdc CHECK_MODE=shift SPEF=$(FLOW_DIR)/final/dpd_adapter_slow.spef))

$(FINAL_DEF): $(FINAL_DB)

# GDS: the final DEF streamed with the platform's layer map, cells merged.
# The fake SRAMs have no layout in the platform and stay empty.
$(FLOW_DIR)/gds/inputs.sha256: FORCE | $(FINAL_DB)
	@$(STAMP) $@ $(FINAL_DEF) flow/gds.py flow/backend.mk

$(FINAL_GDS): $(FLOW_DIR)/gds/inputs.sha256
	@rm -f $@
	$(call backend_step,$(FLOW_DIR)/gds,gds,python3 flow/gds.py --def $(FINAL_DEF) --out $@ --top dpd_adapter \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		$(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
		--allow-empty 'fake.*')

# TIMING VIEWS: one session a corner
$(FLOW_DIR)/views/inputs.sha256: FORCE | $(FINAL_DB)
	@$(STAMP) $@ $(FINAL_DB) $(FLOW_DIR)/final/view.sdc $(FLOW_DIR)/final/dpd_adapter_slow.spef flow/final.tcl $(BACKEND_COMMON)

$(VIEWS_DIR)/dpd_adapter_%.lib: $(FLOW_DIR)/views/inputs.sha256
	@rm -f $@
	$(call backend_step,$(VIEWS_DIR),$*,STAGE_DIR=$(FLOW_DIR)/final INPUT_DB=$(FINAL_DB) MODE_SDC=$(FUNC_SDC) CORNERS=$* VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) $(call PNR_RUN,flow/final.tcl,$(THREADS)))

# PICTURES
backend-images: $(FINAL_DB)
	@for stage in cts route final; do \
		QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/$$stage/dpd_adapter.def IMAGE=$(FLOW_DIR)/$$stage/$$stage.png \
			openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/$$stage/image.log 2>&1 || exit 1; \
	done

FORCE:

# PROJECT CHECKS ON THE LAYOUT
.PHONY: check-cells check-flow power-ratios

check-cells: $(FINAL_DB)
	python3 scripts/check_cells.py $(FLOW_DIR)/final/dpd_adapter.v --out $(CHECKS_DIR)/cells.txt

check-flow: $(FINAL_DB)
	python3 scripts/check_flow.py --reports $(FLOW_DIR) --pending signoff/pending

# The netlist runs on models that Yosys writes from the typical Liberty.
POWER_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

POWER_FILES := $(CHECKS_DIR)/power/gate/files.f
# Bench files in place of the script's default, tb/dpd_adapter_tb.sv
POWER_BENCH ?=
POWER_SIM_THREADS ?=
# Core period in ns of the bench, the script's own (0.851) when empty
POWER_PERIOD ?=

power-ratios: $(FINAL_DB)
	python3 scripts/power_ratios.py --netlist $(FLOW_DIR)/final/dpd_adapter.v \
		--libs $(POWER_LIBS) --macro-models $(sort $(wildcard macros/*.sv)) \
		--gate-files $(POWER_FILES) --gate-sim '$(call SIM_RUN,$(POWER_FILES),power_dump,1,$(POWER_SIM_THREADS))' \
		--db $(FINAL_DB) --spef $(FLOW_DIR)/final/dpd_adapter_typical.spef --out $(CHECKS_DIR)/power \
		--pnr '$(call PNR_RUN,scripts/power_report.tcl,$(THREADS))'$(if $(POWER_BENCH), --bench $(POWER_BENCH))$(if $(POWER_PERIOD), --period-ns $(POWER_PERIOD))
