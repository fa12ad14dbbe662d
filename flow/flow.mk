# LAYOUT FLOW THROUGH PLACEMENT
# Each stage depends on a stamp that holds the sha256 sums of its inputs and
# is rewritten only when they differ, so a stage is redone when the content of
# an input changes and not when a file is only touched.

ifndef SYNTH_RUN
include tools/tools.mk
endif

THREADS ?= 4
FLOW_DIR := build/flow
STAMP := python3 scripts/stamp.py

# The RTL is design.json's file list, macro models left out.
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))' 2>/dev/null || echo $(sort $(wildcard rtl/*.sv)))
FLOW_SDC := $(sort $(wildcard constraints/*.sdc))
# A speed grade adds its own settings file and the released floorplan whose
# outline and pins it keeps.
GRADE_SETTINGS ?=
OUTLINE_DEF ?=
export GRADE_SETTINGS
FLOW_SETTINGS := flow/settings.tcl $(GRADE_SETTINGS)

FLOW_NETLIST := $(FLOW_DIR)/synth/dpd_adapter.v
FLOW_FLOORPLAN_DB := $(FLOW_DIR)/floorplan/floorplan.odb
FLOW_FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/dpd_adapter.def
FLOW_PLACE_DB := $(FLOW_DIR)/place/place.odb
FLOW_PLACE_DEF := $(FLOW_DIR)/place/dpd_adapter.def

# Runs a stage command into the stage's log and notes its wall time.
# $(1) stage folder, $(2) command
define flow_stage
@mkdir -p $(1)
@start=$$(date +%s); \
$(2) > $(1)/log.txt 2>&1; status=$$?; \
echo "$$(( $$(date +%s) - start )) s" > $(1)/runtime.txt; \
if [ $$status -ne 0 ]; then tail -n 20 $(1)/log.txt; echo "$(1): failed (status $$status), see $(1)/log.txt"; exit 1; fi; \
echo "$(1): done in $$(cat $(1)/runtime.txt)"
endef

.PHONY: synth floorplan place flow-check-faults flow-images FORCE

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_FLOORPLAN_DB)
place: $(FLOW_PLACE_DB)

# CORE PERIOD
# The constraints take the period from the environment, so it is kept in a
# file of the build folder that the stamps below hash.
FLOW_PERIOD_FILE := $(FLOW_DIR)/core_period.txt

$(FLOW_PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(CORE_PERIOD)" ]; then echo "$(CORE_PERIOD)" > $@; fi

# SYNTHESIS
$(FLOW_DIR)/synth/inputs.sha256: FORCE | $(FLOW_PERIOD_FILE)
	@$(STAMP) $@ $(FLOW_RTL) tools/synth.tcl $(FLOW_SDC) scripts/cell_table.py $(FLOW_PERIOD_FILE)

$(FLOW_NETLIST): $(FLOW_DIR)/synth/inputs.sha256
	@rm -f $@
	$(call flow_stage,$(FLOW_DIR)/synth,$(call SYNTH_RUN,$(FLOW_DIR)/synth,$(THREADS),$(FLOW_RTL)))
	python3 scripts/cell_table.py $(FLOW_DIR)/synth/dpd_adapter_hier.v $(FLOW_DIR)/synth/cell_usage.txt -o $(FLOW_DIR)/synth/cells.txt

# FLOORPLAN: outline, macros, taps, pins, scan swap, power grid
$(FLOW_DIR)/floorplan/inputs.sha256: FORCE | $(FLOW_NETLIST)
	@$(STAMP) $@ $(FLOW_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/netlist_edit.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(OUTLINE_DEF) $(FLOW_PERIOD_FILE)

$(FLOW_FLOORPLAN_DB): $(FLOW_DIR)/floorplan/inputs.sha256
	@rm -f $@ $(FLOW_FLOORPLAN_DEF)
	$(call flow_stage,$(FLOW_DIR)/floorplan,STAGE_DIR=$(FLOW_DIR)/floorplan NETLIST=$(FLOW_NETLIST)$(if $(OUTLINE_DEF), OUTLINE_DEF=$(OUTLINE_DEF)) $(call PNR_RUN,flow/floorplan.tcl,$(THREADS)))

# PLACEMENT: global placement, scan stitch, legalization, repair
$(FLOW_DIR)/place/inputs.sha256: FORCE | $(FLOW_FLOORPLAN_DB)
	@$(STAMP) $@ $(FLOW_FLOORPLAN_DB) flow/place.tcl flow/scan_stitch.tcl flow/netlist_edit.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_PERIOD_FILE)

$(FLOW_PLACE_DB): $(FLOW_DIR)/place/inputs.sha256
	@rm -f $@ $(FLOW_PLACE_DEF)
	$(call flow_stage,$(FLOW_DIR)/place,STAGE_DIR=$(FLOW_DIR)/place FLOORPLAN_DB=$(FLOW_FLOORPLAN_DB) $(call PNR_RUN,flow/place.tcl,$(THREADS)))

$(FLOW_PLACE_DEF): $(FLOW_PLACE_DB)

# CHECK OF THE CHECK
# The floorplan check must fail on a placed design with one pin on the wrong
# edge.
flow-check-faults: $(FLOW_PLACE_DB)
	@mkdir -p $(FLOW_DIR)/faults
	python3 tests/cases/move_pin.py $(FLOW_PLACE_DEF) $(FLOW_DIR)/faults/pin_east.def cap0_tvalid
	@if python3 scripts/check_floorplan.py --def $(FLOW_DIR)/faults/pin_east.def --floorplan $(FLOW_FLOORPLAN_DEF) > $(FLOW_DIR)/faults/pin_east.txt; then \
	  echo "flow-check-faults: the check passed a pin on the wrong edge"; exit 1; \
	elif grep -q '^FAIL pins: .*cap0_tvalid on the east edge' $(FLOW_DIR)/faults/pin_east.txt; then \
	  echo "flow-check-faults: the check failed on the moved pin, as it must"; \
	else \
	  cat $(FLOW_DIR)/faults/pin_east.txt; echo "flow-check-faults: the check failed for another reason"; exit 1; \
	fi

# PICTURES
flow-images: $(FLOW_PLACE_DB)
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_FLOORPLAN_DEF) IMAGE=$(FLOW_DIR)/floorplan/floorplan.png openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/floorplan/image.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_PLACE_DEF) IMAGE=$(FLOW_DIR)/place/place.png openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/place/image.log 2>&1

FORCE:
