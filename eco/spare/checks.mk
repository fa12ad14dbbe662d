# OWN CHECKS OF RELEASE 1.2
# The floorplan and reset checks, which must tell the spare cells from the
# design's own. The layout is read as it stands: no target here names a
# layout database, so no stage of the flow is started from here.

SPARE_DIR          ?= build/spare
SPARE_FLOW         ?= $(SPARE_DIR)/flow
SPARE_FINAL        ?= $(SPARE_FLOW)/final
SPARE_CHECKS       ?= $(SPARE_DIR)/checks
SPARE_CELLS        ?= spare_g*
SPARE_GATES        ?= spare_g*_icg

# Planted faults
SPARE_FAULT_FLOP   ?= spare_g42_ff0
SPARE_FAULT_NET    ?= cap0_tvalid
SPARE_FAULT_GATE   ?= spare_g42_icg

.PHONY: spare-floorplan-check spare-floorplan-fault spare-xcheck-netlist spare-xcheck-fault

# FLOORPLAN CHECK
# The spare cells go into release 1.1's layout, which keeps 1.0's outline,
# so 1.0's floorplan DEF is the reference of the start utilization. Spare
# flops are counted apart from the chains.
spare_floorplan_run = python3 scripts/check_floorplan.py --def $(1) --floorplan $(ECO1_FLOORPLAN_DEF) --spare '$(SPARE_CELLS)'

spare-floorplan-check:
	@test -f $(SPARE_FINAL)/dpd_adapter.def || { echo "spare-floorplan-check: no DEF at $(SPARE_FINAL)/dpd_adapter.def"; exit 1; }
	@mkdir -p $(SPARE_CHECKS)/floorplan
	@$(call spare_floorplan_run,$(SPARE_FINAL)/dpd_adapter.def) > $(SPARE_CHECKS)/floorplan/check.txt; status=$$?; \
	cat $(SPARE_CHECKS)/floorplan/check.txt; exit $$status

# A copy of the DEF with the D pin of a spare flop moved onto a functional
# net must fail the scan item alone, on a line that names the flop.
spare-floorplan-fault:
	@mkdir -p $(SPARE_CHECKS)/floorplan
	@out=$(SPARE_CHECKS)/floorplan/d_moved; \
	sed -e 's/ ( $(SPARE_FAULT_FLOP) D )//' \
	  -e 's/^\( *- $(SPARE_FAULT_NET) ( PIN $(SPARE_FAULT_NET) )\)/\1 ( $(SPARE_FAULT_FLOP) D )/' \
	  $(SPARE_FINAL)/dpd_adapter.def > $$out.def || exit 1; \
	if [ "$$(grep -c '( $(SPARE_FAULT_FLOP) D )' $$out.def)" != 1 ] \
	  || ! grep -q '^ *- $(SPARE_FAULT_NET) ( PIN $(SPARE_FAULT_NET) ) ( $(SPARE_FAULT_FLOP) D )' $$out.def; then \
	  echo "spare-floorplan-fault: FAIL, the move of $(SPARE_FAULT_FLOP)/D onto $(SPARE_FAULT_NET) does not apply"; exit 1; fi; \
	$(call spare_floorplan_run,$$out.def) > $$out.txt; status=$$?; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL ' $$out.txt) -eq 1 ] \
	  && grep -q '^FAIL scan: .*$(SPARE_FAULT_FLOP) D is on $(SPARE_FAULT_NET),' $$out.txt; then \
	  echo "spare-floorplan-fault: PASS, $$(grep '^FAIL scan: ' $$out.txt | sed 's/lengths [0-9 ]*;/lengths ...;/')"; \
	else \
	  cat $$out.txt; echo "spare-floorplan-fault: FAIL, the check did not fail the scan item on $(SPARE_FAULT_FLOP) (status $$status)"; exit 1; \
	fi

# FOUR-STATE RESET CHECK
# Release 1.1's bench, patched so that the gate probe reads the spare gates
# that a scan of the netlist lists, run by 1.0's netlist target.
# Arguments: netlist, output folder
define spare_xcheck_run
rm -rf $(2)/bench && mkdir -p $(2)/bench || exit 1; \
cp $(ECO1_SRC)/tests/xcheck/xcheck_tb.sv $(ECO1_SRC)/tests/xcheck/xcheck_gate_vt.sv $(2)/bench/ || exit 1; \
patch -s --no-backup-if-mismatch $(2)/bench/xcheck_tb.sv < eco/spare/xcheck.patch \
  || { echo "spare-xcheck: eco/spare/xcheck.patch does not apply"; exit 1; }; \
python3 eco/spare/xcheck_gates.py $(1) --out $(2)/bench/xcheck_spare_gates.svh --gates '$(SPARE_GATES)' --spare '$(SPARE_CELLS)' || exit 1; \
$(MAKE) --no-print-directory xcheck-netlist XCHECK_DIR=$(2) XCHECK_BENCH=$(2)/bench/xcheck_tb.sv XCHECK_THREADS=$(THREADS) NETLIST=$(1)
endef

spare-xcheck-netlist: eco1-src
	@$(call spare_xcheck_run,$(SPARE_FINAL)/dpd_adapter.v,$(SPARE_CHECKS)/xcheck)
	@grep -m 1 '^XCHECK .* spare clock gates probed' $(SPARE_CHECKS)/xcheck/netlist/$(notdir $(SPARE_FINAL)).log

# A copy of the netlist with a functional flop clocked by a spare gate must
# fail with the probe's own line on that gate, in a run that reached the
# bench's end.
spare-xcheck-fault: eco1-src
	@rm -rf $(SPARE_CHECKS)/xcheck_fault && mkdir -p $(SPARE_CHECKS)/xcheck_fault/clock_moved
	@python3 eco/spare/move_clock.py $(SPARE_FINAL)/dpd_adapter.v $(SPARE_CHECKS)/xcheck_fault/clock_moved/dpd_adapter.v \
	  $(SPARE_FAULT_GATE) --spare '$(SPARE_CELLS)'
	@out=$(SPARE_CHECKS)/xcheck_fault; \
	( $(call spare_xcheck_run,$$out/clock_moved/dpd_adapter.v,$$out) ) > $$out/xcheck.txt 2>&1; status=$$?; \
	log=$$out/netlist/clock_moved.log; \
	grep -h '^xcheck_gates: ' $$out/xcheck.txt; \
	first=$$(grep -m 1 -F 'clock gate not held open in reset: xcheck_tb.dut.$(SPARE_FAULT_GATE).u_xcheck_probe' $$log 2>/dev/null); \
	if [ $$status -ne 0 ] && [ -n "$$first" ] && grep -q '^XCHECK FAIL [0-9]* failures' $$log && ! grep -q '^XCHECK PASS' $$log; then \
	  echo "spare-xcheck-fault: PASS, $$first"; \
	else \
	  tail -n 5 $$out/xcheck.txt; echo "spare-xcheck-fault: FAIL, the bench did not fail on $(SPARE_FAULT_GATE) (status $$status), see $$out/xcheck.txt"; exit 1; \
	fi
