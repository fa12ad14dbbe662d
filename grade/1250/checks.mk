# OWN CHECKS OF THE 1.25 GHZ GRADE
# Release 1.0's check targets, run again by recursive make on the grade's
# layout with its period and settings. The layout is read as it stands: each
# call that could reach a stage of the flow marks the final database with
# -o, and none passes the outline or the RTL of the grade's flow targets.

G1250_CHECKS         ?= $(G1250_DIR)/checks
G1250_FLOORPLAN_DEF  := $(G1250_FLOW)/floorplan/dpd_adapter.def
G1250_PLACE_DEF      := $(G1250_FLOW)/place/dpd_adapter.def
G1250_STITCH_LOG     ?= $(G1250_FLOW)/place/log.txt
G1250_AREA           := $(G1250_FLOW)/synth/cell_usage.txt

# Release 1.0's floorplan, whose outline, pins, macros and grid the grade
# keeps, the grade's RTL synthesized at 851 ps, and release 1.4's abstract
G1250_RELEASED_DEF   ?= $(BASE_FLOW)/floorplan/dpd_adapter.def
G1250_AREA_REFERENCE ?= $(R21_REFERENCE)/synth/cell_usage.txt
G1250_REFERENCE_LEF  ?= $(R14_FINAL)/dpd_adapter.lef

# Growth of the standard-cell area over the synthesis at 851 ps, in percent
G1250_AREA_BUDGET    ?= 1.5

G1250_POWER_PERIOD    = $(shell awk 'BEGIN { printf "%.3f", $(G1250_PERIOD) / 1000 }')
# Clock-gate cells that scripts/power_ratios.py writes models for
G1250_POWER_GATES    := ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

# ARGUMENTS OF THE 1.0 TARGETS
g1250_check_args  = FLOW_DIR=$(G1250_FLOW) CORE_PERIOD=$(G1250_PERIOD) GRADE_SETTINGS=$(G1250_SETTINGS) CHECKS_DIR=$(G1250_CHECKS)
g1250_layout_args = $(g1250_check_args) -o $(G1250_FINAL)/final.odb

g1250_xcheck_args = XCHECK_DIR=$(G1250_CHECKS)/xcheck $(call line_xcheck_args,$(R21_SRC))

.PHONY: g1250-checks g1250-check-faults g1250-floorplan-check g1250-floorplan-faults g1250-scan-check g1250-xcheck-netlist g1250-xcheck-fault \
	g1250-check-cells g1250-power-ratios g1250-check-flow g1250-pin-map-check g1250-check-views g1250-check-views-faults

# ALL CHECKS
# Each runs even if one before it failed, and the target fails at the end if
# any did.
g1250-checks: r21-src
	@failed=""; \
	$(MAKE) --no-print-directory g1250-floorplan-check g1250-floorplan-faults || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory g1250-scan-check || failed="$$failed scan-check"; \
	$(MAKE) --no-print-directory g1250-xcheck-netlist g1250-xcheck-fault || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory g1250-check-cells || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory g1250-power-ratios || failed="$$failed power-ratios"; \
	$(MAKE) --no-print-directory g1250-check-flow || failed="$$failed check-flow"; \
	$(MAKE) --no-print-directory g1250-pin-map-check || failed="$$failed pin-map"; \
	$(MAKE) --no-print-directory g1250-check-views g1250-check-views-faults || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "make g1250-checks: failed:$$failed"; exit 1; fi; \
	echo "make g1250-checks: every step passed"

# The fault targets alone
g1250-check-faults: g1250-floorplan-faults g1250-xcheck-fault g1250-check-views-faults
	@$(MAKE) --no-print-directory g1250-pin-map-check

# FLOORPLAN CHECK
# The grade's settings follow 1.0's. Its floorplan must equal the released
# one, and its synthesis stay within the area budget of its own RTL's
# synthesis at 851 ps.
# Arguments: floorplan DEF, further settings, cell usage report
g1250_floorplan_run = python3 scripts/check_floorplan.py --def $(G1250_PLACE_DEF) --floorplan $(1) \
	--settings flow/settings.tcl --settings $(G1250_SETTINGS)$(if $(2), --settings $(2)) --released $(G1250_RELEASED_DEF) \
	--area $(3) --area-reference $(G1250_AREA_REFERENCE) --area-budget $(G1250_AREA_BUDGET)

g1250-floorplan-check: | r21-reference
	$(call g1250_floorplan_run,$(G1250_FLOORPLAN_DEF),,$(G1250_AREA))

# Each fault must fail its own item alone, and an area report without the
# top's line must stop the check as one it cannot run (status 2).
# Arguments: fault name, floorplan DEF, further settings, cell usage report,
# expected status, expected line. Sets failed.
define g1250_floorplan_fault_run
out=$(G1250_CHECKS)/floorplan/$(1).txt; \
$(call g1250_floorplan_run,$(2),$(3),$(4)) > $$out; status=$$?; \
if [ $$status -eq $(5) ] && grep -q '$(6)' $$out && [ $$(grep -c '^FAIL ' $$out) -le 1 ]; then \
  echo "g1250-floorplan-faults: $(1) caught, $$(grep -m 1 '$(6)' $$out | cut -c 1-160)"; \
else \
  echo "g1250-floorplan-faults: $(1) not caught as expected (status $$status), see $$out"; failed="$$failed $(1)"; \
fi;
endef

g1250-floorplan-faults: | r21-reference
	@rm -rf $(G1250_CHECKS)/floorplan && mkdir -p $(G1250_CHECKS)/floorplan
	@python3 tests/cases/move_pin.py $(G1250_FLOORPLAN_DEF) $(G1250_CHECKS)/floorplan/pin_track.def cap0_tvalid --tracks 1
	@echo 'set utilization_max 0.60' > $(G1250_CHECKS)/floorplan/utilization_low.tcl
	@awk '/Chip area for top module/ && match($$0, /[0-9.]+$$/) { $$0 = substr($$0, 1, RSTART - 1) sprintf("%.6f", 1.03 * substr($$0, RSTART)) } 1' \
	  $(G1250_AREA) > $(G1250_CHECKS)/floorplan/cell_usage_raised.txt
	@grep -v 'Chip area for top module' $(G1250_AREA) > $(G1250_CHECKS)/floorplan/cell_usage_cut.txt
	@failed=""; \
	$(call g1250_floorplan_fault_run,pin_track,$(G1250_CHECKS)/floorplan/pin_track.def,,$(G1250_AREA),1,^FAIL released: .*pins differ.* cap0_tvalid) \
	$(call g1250_floorplan_fault_run,utilization_low,$(G1250_FLOORPLAN_DEF),$(G1250_CHECKS)/floorplan/utilization_low.tcl,$(G1250_AREA),1,^FAIL utilization: ) \
	$(call g1250_floorplan_fault_run,area_raised,$(G1250_FLOORPLAN_DEF),,$(G1250_CHECKS)/floorplan/cell_usage_raised.txt,1,^FAIL area: ) \
	$(call g1250_floorplan_fault_run,area_cut,$(G1250_FLOORPLAN_DEF),,$(G1250_CHECKS)/floorplan/cell_usage_cut.txt,2,^CANNOT RUN: ) \
	test -z "$$failed" || { echo "g1250-floorplan-faults: FAIL, not caught:$$failed"; exit 1; }; \
	echo "g1250-floorplan-faults: PASS, all four faults caught"

# SCAN SHIFT CHECK
# The trace of the final netlist must repeat the chain lengths that the
# stitch at placement logged. A missing log fails here.
g1250-scan-check:
	@test -f $(G1250_STITCH_LOG) || { echo "g1250-scan-check: no stitch log at $(G1250_STITCH_LOG)"; exit 1; }
	@$(MAKE) --no-print-directory scan-check $(g1250_check_args) SCAN_NETLIST=$(G1250_FINAL)/dpd_adapter.v SCAN_STITCH_LOG=$(G1250_STITCH_LOG) \
	  SCAN_DIR=$(G1250_CHECKS)/scan SCAN_THREADS=$(THREADS) XCHECK_DIR=$(G1250_CHECKS)/xcheck SCAN_CELL_DIR=$(G1250_CHECKS)/xcheck/cells

# FOUR-STATE RESET CHECK
g1250-xcheck-netlist: r21-src
	@$(MAKE) --no-print-directory xcheck-netlist $(g1250_check_args) $(g1250_xcheck_args) NETLIST=$(G1250_FINAL)/dpd_adapter.v

# A copy of the final netlist whose capture unit gate, an SLVT cell in the
# grade, has its enable tied low must fail the reset check at that gate.
G1250_XCHECK_FAULT := $(G1250_CHECKS)/xcheck_fault

g1250-xcheck-fault: r21-src
	@mkdir -p $(G1250_XCHECK_FAULT)
	@sed -E 's/^( ICGx1_ASAP7_75t_SL \\u_capture0\.u_gate\.u_icg  \(\.ENA\()[^)]*\)/\11'"'"'b0)/' $(G1250_FINAL)/dpd_adapter.v \
	  > $(G1250_XCHECK_FAULT)/gate_closed.v
	@if cmp -s $(G1250_FINAL)/dpd_adapter.v $(G1250_XCHECK_FAULT)/gate_closed.v; then \
	  echo "g1250-xcheck-fault: the fault does not apply to $(G1250_FINAL)/dpd_adapter.v"; exit 1; fi
	@$(MAKE) --no-print-directory xcheck-netlist $(g1250_check_args) $(g1250_xcheck_args) XCHECK_DIR=$(G1250_XCHECK_FAULT) \
	  NETLIST=$(G1250_XCHECK_FAULT)/gate_closed.v > $(G1250_XCHECK_FAULT)/xcheck.txt 2>&1; \
	if grep -q 'XCHECK FAIL .*clock gate not held open in reset: .*u_capture0\.u_gate\.u_icg' $(G1250_XCHECK_FAULT)/netlist/*.log; then \
	  echo "g1250-xcheck-fault: PASS, $$(grep -h -m 1 'not held open' $(G1250_XCHECK_FAULT)/netlist/*.log | cut -c 1-150)"; \
	else \
	  echo "g1250-xcheck-fault: FAIL, the reset check did not report the closed gate, see $(G1250_XCHECK_FAULT)/xcheck.txt"; exit 1; \
	fi

# CELLS AND POWER
g1250-check-cells:
	@$(MAKE) --no-print-directory check-cells $(g1250_layout_args)

# The bench runs the grade's netlist at the grade's period, so every
# clock-gate cell in it must be one that the power script models, and the
# power target must pass the period on rather than run at 1.0's.
g1250_power_args = $(g1250_layout_args) POWER_BENCH=$(R21_BENCH) POWER_SIM_THREADS=$(THREADS) POWER_PERIOD=$(G1250_POWER_PERIOD)

g1250-power-ratios: r21-src
	@test -f $(G1250_FINAL)/dpd_adapter.v || { echo "g1250-power-ratios: no netlist at $(G1250_FINAL)/dpd_adapter.v"; exit 1; }
	@gates=$$(awk '$$1 ~ /^ICG/ { print $$1 }' $(G1250_FINAL)/dpd_adapter.v | sort -u | paste -s -d ' ' -); \
	for gate in $$gates; do \
	  case " $(G1250_POWER_GATES) " in *" $$gate "*) ;; *) echo "g1250-power-ratios: no power model for $$gate"; exit 1;; esac; \
	done; \
	echo "g1250-power-ratios: clock gates on $$gates, each with a model"
	@$(MAKE) --no-print-directory -n power-ratios $(g1250_power_args) | grep -- '--period-ns $(G1250_POWER_PERIOD)' > /dev/null \
	  || { echo "g1250-power-ratios: the power target does not pass POWER_PERIOD to the script"; exit 1; }
	@$(MAKE) --no-print-directory power-ratios $(g1250_power_args)

# LAYOUT REPORTS
# The final stage writes the checks after the grade's own ECO, so the check
# must read that stage, and fails if it picked another.
g1250-check-flow:
	@mkdir -p $(G1250_CHECKS)
	@$(MAKE) --no-print-directory check-flow $(g1250_layout_args) > $(G1250_CHECKS)/flow.txt 2>&1; status=$$?; \
	cat $(G1250_CHECKS)/flow.txt; \
	grep -q '^check_flow: reports of the final stage' $(G1250_CHECKS)/flow.txt \
	  || { echo "g1250-check-flow: the check did not read $(G1250_FINAL)"; exit 1; }; \
	exit $$status

# PIN MAP
# The grade keeps the released pins, so the committed map must come out
# again from its DEF, apart from the DEF's name and hash. A copy of the DEF
# with one pin on the wrong edge must give a map that differs.
g1250-pin-map-check:
	@mkdir -p $(G1250_CHECKS)/pin_map
	@$(MAKE) --no-print-directory pin-map pin-map-check PIN_MAP_DEF=$(G1250_FINAL)/dpd_adapter.def \
	  PIN_MAP_DIR=$(G1250_CHECKS)/pin_map PIN_MAP_OUT=$(G1250_CHECKS)/pin_map/pin_map.rst
	@$(call pin_map_text,doc/pin_map.rst) > $(G1250_CHECKS)/pin_map/committed.txt
	@$(call pin_map_text,$(G1250_CHECKS)/pin_map/pin_map.rst) > $(G1250_CHECKS)/pin_map/grade.txt
	@diff $(G1250_CHECKS)/pin_map/committed.txt $(G1250_CHECKS)/pin_map/grade.txt > $(G1250_CHECKS)/pin_map/grade.diff \
	  || { head -n 20 $(G1250_CHECKS)/pin_map/grade.diff; echo "g1250-pin-map-check: FAIL, the grade's pins differ from doc/pin_map.rst"; exit 1; }
	@echo "g1250-pin-map-check: PASS, doc/pin_map.rst matches $(G1250_FINAL)/dpd_adapter.def"
	@python3 tests/cases/move_pin.py $(G1250_FINAL)/dpd_adapter.def $(G1250_CHECKS)/pin_map/pin_east.def cap0_tvalid
	@$(PIN_MAP) --def $(G1250_CHECKS)/pin_map/pin_east.def --out $(G1250_CHECKS)/pin_map/pin_east.rst > /dev/null
	@$(call pin_map_text,$(G1250_CHECKS)/pin_map/pin_east.rst) > $(G1250_CHECKS)/pin_map/pin_east.txt
	@if cmp -s $(G1250_CHECKS)/pin_map/committed.txt $(G1250_CHECKS)/pin_map/pin_east.txt; then \
	  echo "g1250-pin-map-check: FAIL, a moved pin gave the committed map"; exit 1; fi
	@echo "g1250-pin-map-check: PASS, a DEF with cap0_tvalid on the east edge gives another map"

# HAND-OFF VIEWS
# The abstract must equal release 1.4's, and the view copy the final
# stage's.
g1250-check-views:
	@cmp $(G1250_FINAL)/dpd_adapter.lef $(G1250_FLOW)/views/dpd_adapter.lef \
	  || { echo "g1250-check-views: the view LEF is not the final stage's"; exit 1; }
	@$(MAKE) --no-print-directory check-views $(g1250_check_args) CHECK_VIEWS_OUT=$(G1250_CHECKS)/views \
	  CHECK_VIEWS_REFERENCE_LEF=$(G1250_REFERENCE_LEF)

g1250-check-views-faults:
	@$(MAKE) --no-print-directory check-views-faults $(g1250_check_args) CHECK_VIEWS_FAULTS_DIR=$(G1250_CHECKS)/views_faults \
	  CHECK_VIEWS_REFERENCE_LEF=$(G1250_REFERENCE_LEF) CHECK_VIEWS_FAULTS="$(CHECK_VIEWS_FAULTS) obstruction_added"
