# OWN CHECKS OF RELEASE 1.1
# Release 1.0's check targets, run again by recursive make on the patched
# copy and on the ECO's layout. The layout is read as it stands: each call
# marks the layout databases it names with -o, so that no stage of the flow
# is started from here.

ECO1_FLOW          ?= $(ECO1_DIR)/flow
ECO1_FINAL          = $(ECO1_FLOW)/final
ECO1_CHECKS        ?= $(ECO1_DIR)/checks
ECO1_STITCH_LOG    ?= $(ECO1_FLOW)/eco/eco.log

# Release 1.0's layout, whose outline, pins and abstract the ECO keeps
ECO1_BASE_FLOW     ?= build/flow
ECO1_REFERENCE_LEF ?= $(ECO1_BASE_FLOW)/final/dpd_adapter.lef
ECO1_FLOORPLAN_DEF ?= $(ECO1_BASE_FLOW)/floorplan/dpd_adapter.def

# Cells that only the ECO's netlist holds
ECO1_NEW_CELLS     ?= u_sequencer.u_skip0_gate.u_icg u_sequencer.u_skip1_gate.u_icg

ECO1_BENCH_TESTS   ?= $(BENCH_TESTS)

# Patched files, listed when a recipe runs, after the copy is made
eco1_rtl = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_BENCH := $(ECO1_SRC)/tb/dpd_adapter_tb.sv

# ARGUMENTS OF THE 1.0 TARGETS
eco1_gate_args = GATE_FILES="$(ECO1_BENCH) $(ECO1_SRC)/tests/gates/dpd_gate_check.sv $(ECO1_SRC)/tests/gates/dpd_gate_watch.sv" \
	BENCH_INCDIR=$(ECO1_SRC)/tb GATE_TESTS="$(ECO1_BENCH_TESTS)"

eco1_xcheck_args = XCHECK_DIR=$(ECO1_CHECKS)/xcheck XCHECK_RTL="$(eco1_rtl)" XCHECK_BENCH=$(ECO1_SRC)/tests/xcheck/xcheck_tb.sv \
	XCHECK_THREADS=$(THREADS)

eco1_layout_args = FLOW_DIR=$(ECO1_FLOW) CHECKS_DIR=$(ECO1_CHECKS) -o $(ECO1_FINAL)/final.odb

.PHONY: eco1-checks eco1-check-faults eco1-netlist-check eco1-gate-check eco1-gate-faults eco1-xcheck eco1-xcheck-netlist \
	eco1-xcheck-fault eco1-floorplan-check eco1-floorplan-fault eco1-scan-check eco1-check-cells eco1-power-ratios eco1-check-flow \
	eco1-pin-map-check eco1-check-views eco1-check-views-faults

# ALL CHECKS
# Each runs even if one before it failed, and the target fails at the end if
# any did.
eco1-checks: eco1-src
	@failed=""; \
	$(MAKE) --no-print-directory eco1-netlist-check || failed="$$failed netlist"; \
	$(MAKE) --no-print-directory eco1-gate-check eco1-gate-faults || failed="$$failed gate-check"; \
	$(MAKE) --no-print-directory eco1-xcheck eco1-xcheck-fault || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory eco1-xcheck-netlist || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory eco1-floorplan-check eco1-floorplan-fault || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco1-scan-check || failed="$$failed scan-check"; \
	$(MAKE) --no-print-directory eco1-check-cells || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory eco1-power-ratios || failed="$$failed power-ratios"; \
	$(MAKE) --no-print-directory eco1-check-flow || failed="$$failed check-flow"; \
	$(MAKE) --no-print-directory eco1-pin-map-check || failed="$$failed pin-map"; \
	$(MAKE) --no-print-directory eco1-check-views eco1-check-views-faults || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "make eco1-checks: failed:$$failed"; exit 1; fi; \
	echo "make eco1-checks: every step passed"

# The fault targets alone
eco1-check-faults: eco1-gate-faults eco1-xcheck-fault eco1-floorplan-fault eco1-check-views-faults
	@$(MAKE) --no-print-directory eco1-pin-map-check

# ECO NETLIST
# The checks below would pass on release 1.0's own layout, so the netlist
# must first be shown to hold the cells that only the ECO adds.
eco1-netlist-check:
	@test -f $(ECO1_FINAL)/dpd_adapter.v || { echo "eco1-netlist-check: no netlist at $(ECO1_FINAL)/dpd_adapter.v"; exit 1; }
	@missing=""; for cell in $(ECO1_NEW_CELLS); do \
	  grep -q -F "\\$$cell " $(ECO1_FINAL)/dpd_adapter.v || missing="$$missing $$cell"; \
	done; \
	if [ -n "$$missing" ]; then echo "eco1-netlist-check: FAIL, $(ECO1_FINAL)/dpd_adapter.v has no$$missing"; exit 1; fi; \
	echo "eco1-netlist-check: PASS, $(ECO1_FINAL)/dpd_adapter.v holds $(ECO1_NEW_CELLS)"

# CLOCK-GATE CHECK
eco1-gate-check: eco1-src
	@$(MAKE) --no-print-directory gate-check $(eco1_gate_args) GATE_DIR=$(ECO1_CHECKS)/gates \
	  BENCH_RTL="$(eco1_rtl) $(sort $(wildcard macros/*.sv))"

# Each fault is an edit of the patched sequencer, run with the RTL
# assertions left out as in the 1.0 mutant runs. It must fail the bench with
# the skip-gate rule's own message.
ECO1_GATE_FAULTS := skip0_reset skip1_band
eco1_gate_fault_skip0_reset := s/(rst | skip\[0\])/(skip[0])/
eco1_gate_match_skip0_reset := 0 edges of u_sequencer.u_skip0_gate.u_icg at an edge that takes the core reset
eco1_gate_fault_skip1_band  := s/(rst | skip\[1\])/(rst | skip[0])/
eco1_gate_match_skip1_band  := edges of u_sequencer.u_skip1_gate.u_icg at an edge

# Arguments: fault name. Sets failed.
define eco1_gate_fault_run
copy=$(ECO1_CHECKS)/gate_faults/$(1); \
rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO1_SRC)/rtl $$copy/ || exit 1; \
sed -i -e '$(eco1_gate_fault_$(1))' $$copy/rtl/dpd_sequencer.sv; \
if cmp -s $(ECO1_SRC)/rtl/dpd_sequencer.sv $$copy/rtl/dpd_sequencer.sv; then \
  echo "eco1-gate-faults: $(1) does not apply"; failed="$$failed $(1)"; \
else \
  python3 tests/gates/strip_assertions.py $$copy/rtl/*.sv > $$copy/strip.txt || exit 1; \
  $(MAKE) --no-print-directory gate-check $(eco1_gate_args) GATE_DIR=$$copy/bench \
    BENCH_RTL="$$(ls $$copy/rtl/*.sv | sort | tr '\n' ' ') $(sort $(wildcard macros/*.sv))" > $$copy/gate-check.txt 2>&1; \
  status=$$?; \
  first=$$(grep -h -F '$(eco1_gate_match_$(1))' $$copy/bench/rtl/logs/*.log 2>/dev/null | grep -m 1 '^BENCH FAIL'); \
  if [ $$status -ne 0 ] && [ -n "$$first" ]; then \
    echo "eco1-gate-faults: $(1) caught, $$first"; \
  else \
    echo "eco1-gate-faults: $(1) not caught, see $$copy/gate-check.txt"; failed="$$failed $(1)"; \
  fi; \
fi;
endef

eco1-gate-faults: eco1-src
	@failed=""; \
	$(foreach fault,$(ECO1_GATE_FAULTS),$(call eco1_gate_fault_run,$(fault))) \
	test -z "$$failed" || { echo "eco1-gate-faults: FAIL, not caught:$$failed"; exit 1; }; \
	echo "eco1-gate-faults: PASS, all of $(ECO1_GATE_FAULTS) caught"

# FOUR-STATE RESET CHECK
# The skip gates are dpd_clock_gate instances on the kit's cell, so the
# reset check's gate probe holds them open in reset like the unit gates.
eco1-xcheck: eco1-src
	@$(MAKE) --no-print-directory xcheck $(eco1_xcheck_args)

eco1-xcheck-fault: eco1-src
	@$(MAKE) --no-print-directory xcheck-mutant $(eco1_xcheck_args) XCHECK_MUTANT_FILE=$(ECO1_SRC)/rtl/dpd_sequencer.sv \
	  XCHECK_MUTATION='$(eco1_gate_fault_skip0_reset)'

eco1-xcheck-netlist: eco1-src
	@$(MAKE) --no-print-directory xcheck-netlist $(eco1_xcheck_args) NETLIST=$(ECO1_FINAL)/dpd_adapter.v

# FLOORPLAN CHECK
# The ECO keeps 1.0's outline and pins, so 1.0's floorplan DEF is the
# reference of the start utilization.
eco1-floorplan-check:
	@$(MAKE) --no-print-directory checks FLOW_DIR=$(ECO1_FLOW) -o $(ECO1_FLOW)/place/place.odb \
	  FLOW_PLACE_DEF=$(ECO1_FINAL)/dpd_adapter.def CHECKS_FLOORPLAN=$(ECO1_FLOORPLAN_DEF)

# A copy of the routed DEF with the first scan input of a flop cut from its
# net must fail the scan item.
eco1-floorplan-fault:
	@mkdir -p $(ECO1_CHECKS)/floorplan
	@sed -E '0,/\( [^ ()]+ SI \)/s/\( [^ ()]+ SI \) //' $(ECO1_FINAL)/dpd_adapter.def > $(ECO1_CHECKS)/floorplan/si_cut.def
	@if python3 scripts/check_floorplan.py --def $(ECO1_CHECKS)/floorplan/si_cut.def --floorplan $(ECO1_FLOORPLAN_DEF) \
	  > $(ECO1_CHECKS)/floorplan/si_cut.txt; then \
	  echo "eco1-floorplan-fault: FAIL, the check passed a chain cut at a scan input"; exit 1; \
	elif grep -q '^FAIL scan: ' $(ECO1_CHECKS)/floorplan/si_cut.txt; then \
	  echo "eco1-floorplan-fault: PASS, $$(grep '^FAIL scan: ' $(ECO1_CHECKS)/floorplan/si_cut.txt | cut -c 1-160)"; \
	else \
	  cat $(ECO1_CHECKS)/floorplan/si_cut.txt; echo "eco1-floorplan-fault: FAIL, the check failed for another reason"; exit 1; \
	fi

# SCAN SHIFT CHECK
# The trace of the ECO's netlist must repeat the chain lengths of the ECO's
# log. Unlike 1.0's target, a missing log fails here.
eco1-scan-check:
	@test -f $(ECO1_STITCH_LOG) || { echo "eco1-scan-check: no ECO log at $(ECO1_STITCH_LOG)"; exit 1; }
	@$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO1_FINAL)/dpd_adapter.v SCAN_STITCH_LOG=$(ECO1_STITCH_LOG) \
	  SCAN_DIR=$(ECO1_CHECKS)/scan SCAN_THREADS=$(THREADS)

# CELLS AND POWER
eco1-check-cells:
	@$(MAKE) --no-print-directory check-cells $(eco1_layout_args)

eco1-power-ratios: eco1-src
	@$(MAKE) --no-print-directory power-ratios $(eco1_layout_args) POWER_BENCH=$(ECO1_BENCH) POWER_SIM_THREADS=$(THREADS)

# LAYOUT REPORTS
# The ECO does not redo 1.0's route and repair stages, and its final stage
# writes the checks anew after the ECO's own routing. So the check reads
# the final stage of the ECO's folder alone, and fails if it picked another.
eco1-check-flow:
	@mkdir -p $(ECO1_CHECKS)
	@$(MAKE) --no-print-directory check-flow $(eco1_layout_args) > $(ECO1_CHECKS)/flow.txt 2>&1; status=$$?; \
	cat $(ECO1_CHECKS)/flow.txt; \
	grep -q '^check_flow: reports of the final stage' $(ECO1_CHECKS)/flow.txt \
	  || { echo "eco1-check-flow: the check did not read $(ECO1_FINAL)"; exit 1; }; \
	exit $$status

# PIN MAP
# The ECO keeps the pins, so the committed map must come out again from the
# ECO's DEF, apart from the DEF's name and hash. A copy of the DEF with one
# pin on the wrong edge must give a map that differs.
eco1_pin_map_text = sed -e '1s/ from [^ ]* / from DEF /' -e 's/ The DEF read has SHA-256 ``[0-9a-f]*``\.//' $(1)

eco1-pin-map-check:
	@mkdir -p $(ECO1_CHECKS)/pin_map
	@$(MAKE) --no-print-directory pin-map pin-map-check PIN_MAP_DEF=$(ECO1_FINAL)/dpd_adapter.def \
	  PIN_MAP_DIR=$(ECO1_CHECKS)/pin_map PIN_MAP_OUT=$(ECO1_CHECKS)/pin_map/pin_map.rst
	@$(call eco1_pin_map_text,doc/pin_map.rst) > $(ECO1_CHECKS)/pin_map/committed.txt
	@$(call eco1_pin_map_text,$(ECO1_CHECKS)/pin_map/pin_map.rst) > $(ECO1_CHECKS)/pin_map/eco.txt
	@diff $(ECO1_CHECKS)/pin_map/committed.txt $(ECO1_CHECKS)/pin_map/eco.txt > $(ECO1_CHECKS)/pin_map/eco.diff \
	  || { head -n 20 $(ECO1_CHECKS)/pin_map/eco.diff; echo "eco1-pin-map-check: FAIL, the ECO's pins differ from doc/pin_map.rst"; exit 1; }
	@echo "eco1-pin-map-check: PASS, doc/pin_map.rst matches $(ECO1_FINAL)/dpd_adapter.def"
	@python3 tests/cases/move_pin.py $(ECO1_FINAL)/dpd_adapter.def $(ECO1_CHECKS)/pin_map/pin_east.def cap0_tvalid
	@$(PIN_MAP) --def $(ECO1_CHECKS)/pin_map/pin_east.def --out $(ECO1_CHECKS)/pin_map/pin_east.rst > /dev/null
	@$(call eco1_pin_map_text,$(ECO1_CHECKS)/pin_map/pin_east.rst) > $(ECO1_CHECKS)/pin_map/pin_east.txt
	@if cmp -s $(ECO1_CHECKS)/pin_map/committed.txt $(ECO1_CHECKS)/pin_map/pin_east.txt; then \
	  echo "eco1-pin-map-check: FAIL, a moved pin gave the committed map"; exit 1; fi
	@echo "eco1-pin-map-check: PASS, a DEF with cap0_tvalid on the east edge gives another map"

# HAND-OFF VIEWS
# The abstract must equal 1.0's, and the view copy the final stage's.
eco1-check-views:
	@cmp $(ECO1_FINAL)/dpd_adapter.lef $(ECO1_FLOW)/views/dpd_adapter.lef \
	  || { echo "eco1-check-views: the view LEF is not the final stage's"; exit 1; }
	@$(MAKE) --no-print-directory check-views FLOW_DIR=$(ECO1_FLOW) CHECK_VIEWS_OUT=$(ECO1_CHECKS)/views \
	  CHECK_VIEWS_REFERENCE_LEF=$(ECO1_REFERENCE_LEF)

eco1-check-views-faults:
	@$(MAKE) --no-print-directory check-views-faults FLOW_DIR=$(ECO1_FLOW) CHECK_VIEWS_FAULTS_DIR=$(ECO1_CHECKS)/views_faults \
	  CHECK_VIEWS_REFERENCE_LEF=$(ECO1_REFERENCE_LEF) CHECK_VIEWS_FAULTS="$(CHECK_VIEWS_FAULTS) obstruction_added"
