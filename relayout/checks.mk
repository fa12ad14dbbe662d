# OWN CHECKS OF RELEASE 1.4
# Release 1.0's check targets, run again by recursive make on 1.4's layout.
# The layout is read as it stands: each call that could reach a stage of the
# flow marks the final database with -o, and none passes the outline or the
# RTL of 1.4's flow targets.

R14_CHECKS         ?= $(R14_DIR)/checks
R14_FLOORPLAN_DEF  := $(R14_FLOW)/floorplan/dpd_adapter.def
R14_PLACE_DEF      := $(R14_FLOW)/place/dpd_adapter.def
R14_STITCH_LOG     ?= $(R14_FLOW)/place/log.txt
R14_AREA           := $(R14_FLOW)/synth/cell_usage.txt
R14_PERIOD         := 851

# Release 1.0's floorplan, whose outline, pins, macros and grid 1.4 keeps,
# and its abstract
R14_RELEASED_DEF   ?= $(BASE_FLOW)/floorplan/dpd_adapter.def
R14_REFERENCE_LEF  ?= $(BASE_FLOW)/final/dpd_adapter.lef

R14_POWER_PERIOD    = 0.851
# Clock-gate cells that scripts/power_ratios.py writes models for
R14_POWER_GATES    := ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

# ARGUMENTS OF THE 1.0 TARGETS
r14_check_args  = FLOW_DIR=$(R14_FLOW) CORE_PERIOD=$(R14_PERIOD) CHECKS_DIR=$(R14_CHECKS)
r14_layout_args = $(r14_check_args) -o $(R14_FINAL)/final.odb

r14_xcheck_args = XCHECK_DIR=$(R14_CHECKS)/xcheck $(call line_xcheck_args,$(R14_SRC))

.PHONY: r14-checks r14-check-faults r14-floorplan-check r14-floorplan-faults r14-scan-check r14-xcheck-netlist r14-xcheck-fault \
	r14-check-cells r14-power-ratios r14-check-flow r14-pin-map-check r14-check-views r14-check-views-faults

# ALL CHECKS
# Each runs even if one before it failed, and the target fails at the end if
# any did.
r14-checks: r14-src
	@failed=""; \
	$(MAKE) --no-print-directory r14-floorplan-check r14-floorplan-faults || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory r14-scan-check || failed="$$failed scan-check"; \
	$(MAKE) --no-print-directory r14-xcheck-netlist r14-xcheck-fault || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory r14-check-cells || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory r14-power-ratios || failed="$$failed power-ratios"; \
	$(MAKE) --no-print-directory r14-check-flow || failed="$$failed check-flow"; \
	$(MAKE) --no-print-directory r14-pin-map-check || failed="$$failed pin-map"; \
	$(MAKE) --no-print-directory r14-check-views r14-check-views-faults || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "make r14-checks: failed:$$failed"; exit 1; fi; \
	echo "make r14-checks: every step passed"

# The fault targets alone
r14-check-faults: r14-floorplan-faults r14-xcheck-fault r14-check-views-faults
	@$(MAKE) --no-print-directory r14-pin-map-check

# FLOORPLAN CHECK
# 1.4's floorplan must equal the released one. The RTL has grown since 1.0
# by the patches, so the start utilization alone holds its area.
# Arguments: floorplan DEF, further settings
r14_floorplan_run = python3 scripts/check_floorplan.py --def $(R14_PLACE_DEF) --floorplan $(1) \
	--settings flow/settings.tcl$(if $(2), --settings $(2)) --released $(R14_RELEASED_DEF)

r14-floorplan-check: | $(FLOW_FLOORPLAN_DB)
	$(call r14_floorplan_run,$(R14_FLOORPLAN_DEF))

# Each fault must fail its own item alone.
# Arguments: fault name, floorplan DEF, further settings, expected status,
# expected line. Sets failed.
define r14_floorplan_fault_run
out=$(R14_CHECKS)/floorplan/$(1).txt; \
$(call r14_floorplan_run,$(2),$(3)) > $$out; status=$$?; \
if [ $$status -eq $(4) ] && grep -q '$(5)' $$out && [ $$(grep -c '^FAIL ' $$out) -le 1 ]; then \
  echo "r14-floorplan-faults: $(1) caught, $$(grep -m 1 '$(5)' $$out | cut -c 1-160)"; \
else \
  echo "r14-floorplan-faults: $(1) not caught as expected (status $$status), see $$out"; failed="$$failed $(1)"; \
fi;
endef

r14-floorplan-faults: | $(FLOW_FLOORPLAN_DB)
	@rm -rf $(R14_CHECKS)/floorplan && mkdir -p $(R14_CHECKS)/floorplan
	@python3 tests/cases/move_pin.py $(R14_FLOORPLAN_DEF) $(R14_CHECKS)/floorplan/pin_track.def cap0_tvalid --tracks 1
	@echo 'set utilization_max 0.60' > $(R14_CHECKS)/floorplan/utilization_low.tcl
	@failed=""; \
	$(call r14_floorplan_fault_run,pin_track,$(R14_CHECKS)/floorplan/pin_track.def,,1,^FAIL released: .*pins differ.* cap0_tvalid) \
	$(call r14_floorplan_fault_run,utilization_low,$(R14_FLOORPLAN_DEF),$(R14_CHECKS)/floorplan/utilization_low.tcl,1,^FAIL utilization: ) \
	test -z "$$failed" || { echo "r14-floorplan-faults: FAIL, not caught:$$failed"; exit 1; }; \
	echo "r14-floorplan-faults: PASS, both faults caught"

# SCAN SHIFT CHECK
# The trace of the final netlist must repeat the chain lengths that the
# stitch at placement logged. A missing log fails here.
r14-scan-check:
	@test -f $(R14_STITCH_LOG) || { echo "r14-scan-check: no stitch log at $(R14_STITCH_LOG)"; exit 1; }
	@$(MAKE) --no-print-directory scan-check $(r14_check_args) SCAN_NETLIST=$(R14_FINAL)/dpd_adapter.v SCAN_STITCH_LOG=$(R14_STITCH_LOG) \
	  SCAN_DIR=$(R14_CHECKS)/scan SCAN_THREADS=$(THREADS) XCHECK_DIR=$(R14_CHECKS)/xcheck SCAN_CELL_DIR=$(R14_CHECKS)/xcheck/cells

# FOUR-STATE RESET CHECK
r14-xcheck-netlist: r14-src
	@$(MAKE) --no-print-directory xcheck-netlist $(r14_check_args) $(r14_xcheck_args) NETLIST=$(R14_FINAL)/dpd_adapter.v

# A copy of the final netlist whose capture unit gate has its enable tied
# low must fail the reset check at that gate.
R14_XCHECK_FAULT := $(R14_CHECKS)/xcheck_fault

r14-xcheck-fault: r14-src
	@mkdir -p $(R14_XCHECK_FAULT)
	@sed -E 's/^( ICGx1_ASAP7_75t_[A-Z]+ \\u_capture0\.u_gate\.u_icg  \(\.ENA\()[^)]*\)/\11'"'"'b0)/' $(R14_FINAL)/dpd_adapter.v \
	  > $(R14_XCHECK_FAULT)/gate_closed.v
	@if cmp -s $(R14_FINAL)/dpd_adapter.v $(R14_XCHECK_FAULT)/gate_closed.v; then \
	  echo "r14-xcheck-fault: the fault does not apply to $(R14_FINAL)/dpd_adapter.v"; exit 1; fi
	@$(MAKE) --no-print-directory xcheck-netlist $(r14_check_args) $(r14_xcheck_args) XCHECK_DIR=$(R14_XCHECK_FAULT) \
	  NETLIST=$(R14_XCHECK_FAULT)/gate_closed.v > $(R14_XCHECK_FAULT)/xcheck.txt 2>&1; \
	if grep -q 'XCHECK FAIL .*clock gate not held open in reset: .*u_capture0\.u_gate\.u_icg' $(R14_XCHECK_FAULT)/netlist/*.log; then \
	  echo "r14-xcheck-fault: PASS, $$(grep -h -m 1 'not held open' $(R14_XCHECK_FAULT)/netlist/*.log | cut -c 1-150)"; \
	else \
	  echo "r14-xcheck-fault: FAIL, the reset check did not report the closed gate, see $(R14_XCHECK_FAULT)/xcheck.txt"; exit 1; \
	fi

# CELLS AND POWER
r14-check-cells:
	@$(MAKE) --no-print-directory check-cells $(r14_layout_args)

# Every clock-gate cell of the netlist must be one that the power script
# models, and the power target must pass the period on.
r14_power_args = $(r14_layout_args) POWER_BENCH=$(R14_BENCH) POWER_SIM_THREADS=$(THREADS) POWER_PERIOD=$(R14_POWER_PERIOD)

r14-power-ratios: r14-src
	@test -f $(R14_FINAL)/dpd_adapter.v || { echo "r14-power-ratios: no netlist at $(R14_FINAL)/dpd_adapter.v"; exit 1; }
	@gates=$$(awk '$$1 ~ /^ICG/ { print $$1 }' $(R14_FINAL)/dpd_adapter.v | sort -u | paste -s -d ' ' -); \
	for gate in $$gates; do \
	  case " $(R14_POWER_GATES) " in *" $$gate "*) ;; *) echo "r14-power-ratios: no power model for $$gate"; exit 1;; esac; \
	done; \
	echo "r14-power-ratios: clock gates on $$gates, each with a model"
	@$(MAKE) --no-print-directory -n power-ratios $(r14_power_args) | grep -- '--period-ns $(R14_POWER_PERIOD)' > /dev/null \
	  || { echo "r14-power-ratios: the power target does not pass POWER_PERIOD to the script"; exit 1; }
	@$(MAKE) --no-print-directory power-ratios $(r14_power_args)

# LAYOUT REPORTS
# The final stage writes the checks after the flow's own ECO, so the check
# must read that stage, and fails if it picked another.
r14-check-flow:
	@mkdir -p $(R14_CHECKS)
	@$(MAKE) --no-print-directory check-flow $(r14_layout_args) > $(R14_CHECKS)/flow.txt 2>&1; status=$$?; \
	cat $(R14_CHECKS)/flow.txt; \
	grep -q '^check_flow: reports of the final stage' $(R14_CHECKS)/flow.txt \
	  || { echo "r14-check-flow: the check did not read $(R14_FINAL)"; exit 1; }; \
	exit $$status

# PIN MAP
# 1.4 keeps the released pins, so the committed map must come out
# again from its DEF, apart from the DEF's name and hash. A copy of the DEF
# with one pin on the wrong edge must give a map that differs.
r14-pin-map-check:
	@mkdir -p $(R14_CHECKS)/pin_map
	@$(MAKE) --no-print-directory pin-map pin-map-check PIN_MAP_DEF=$(R14_FINAL)/dpd_adapter.def \
	  PIN_MAP_DIR=$(R14_CHECKS)/pin_map PIN_MAP_OUT=$(R14_CHECKS)/pin_map/pin_map.rst
	@$(call pin_map_text,doc/pin_map.rst) > $(R14_CHECKS)/pin_map/committed.txt
	@$(call pin_map_text,$(R14_CHECKS)/pin_map/pin_map.rst) > $(R14_CHECKS)/pin_map/release.txt
	@diff $(R14_CHECKS)/pin_map/committed.txt $(R14_CHECKS)/pin_map/release.txt > $(R14_CHECKS)/pin_map/release.diff \
	  || { head -n 20 $(R14_CHECKS)/pin_map/release.diff; echo "r14-pin-map-check: FAIL, 1.4's pins differ from doc/pin_map.rst"; exit 1; }
	@echo "r14-pin-map-check: PASS, doc/pin_map.rst matches $(R14_FINAL)/dpd_adapter.def"
	@python3 tests/cases/move_pin.py $(R14_FINAL)/dpd_adapter.def $(R14_CHECKS)/pin_map/pin_east.def cap0_tvalid
	@$(PIN_MAP) --def $(R14_CHECKS)/pin_map/pin_east.def --out $(R14_CHECKS)/pin_map/pin_east.rst > /dev/null
	@$(call pin_map_text,$(R14_CHECKS)/pin_map/pin_east.rst) > $(R14_CHECKS)/pin_map/pin_east.txt
	@if cmp -s $(R14_CHECKS)/pin_map/committed.txt $(R14_CHECKS)/pin_map/pin_east.txt; then \
	  echo "r14-pin-map-check: FAIL, a moved pin gave the committed map"; exit 1; fi
	@echo "r14-pin-map-check: PASS, a DEF with cap0_tvalid on the east edge gives another map"

# HAND-OFF VIEWS
# The abstract must equal release 1.0's, and the view copy the final
# stage's.
r14-check-views:
	@cmp $(R14_FINAL)/dpd_adapter.lef $(R14_FLOW)/views/dpd_adapter.lef \
	  || { echo "r14-check-views: the view LEF is not the final stage's"; exit 1; }
	@$(MAKE) --no-print-directory check-views $(r14_check_args) CHECK_VIEWS_OUT=$(R14_CHECKS)/views \
	  CHECK_VIEWS_REFERENCE_LEF=$(R14_REFERENCE_LEF)

r14-check-views-faults:
	@$(MAKE) --no-print-directory check-views-faults $(r14_check_args) CHECK_VIEWS_FAULTS_DIR=$(R14_CHECKS)/views_faults \
	  CHECK_VIEWS_REFERENCE_LEF=$(R14_REFERENCE_LEF) CHECK_VIEWS_FAULTS="$(CHECK_VIEWS_FAULTS) obstruction_added"
