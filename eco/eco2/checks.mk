# OWN CHECKS OF RELEASE 1.3: FLOORPLAN, SCAN AND RESET
# Release 1.2's floorplan, scan and reset checks on 1.3's layout. The spare
# cells that the delta stage took as logic, as its list names them, are held
# to the rules of the design's own cells, and the other spare cells to the
# spare rules. The layout is read as it stands.

ECO2_FINAL    ?= build/eco2/flow/final
ECO2_USED     ?= build/eco2/flow/eco/spares_used.txt
ECO2_CHECKS   ?= build/eco2/checks

# The ring chain (chain 16) takes the two used flops. The other chains keep
# 1.2's lengths, which are those of 1.1's ECO log.
ECO2_RING_CHAIN_LENGTH ?= 648
ECO2_BASE_LENGTHS      ?= $(ECO1_DIR)/flow/eco/eco.log

# Planted faults of the used-cell rule
ECO2_FAULT_FLOP    ?= spare_g66_ff1
ECO2_FAULT_TIE     ?= spare_g66_lo
ECO2_FAULT_GATE    ?= spare_g66_icg
ECO2_FAULT_CLOCKED ?= spare_g66_ff0 spare_g66_ff1

ECO2_PLANT := python3 eco/eco2/used_fault.py
ECO2_FAULT_COPIES = $(ECO2_CHECKS)/faults

.PHONY: eco2-floorplan-check eco2-floorplan-fault eco2-scan-check eco2-scan-fault eco2-xcheck-netlist eco2-xcheck-fault

# FLOORPLAN CHECK
# 1.0's floorplan DEF is the reference of the start utilization, as for 1.2.
eco2_floorplan_run = python3 scripts/check_floorplan.py --def $(1) --floorplan $(ECO1_FLOORPLAN_DEF) --spare '$(SPARE_CELLS)' \
	--spare-used $(ECO2_USED)

eco2-floorplan-check:
	@test -f $(ECO2_FINAL)/dpd_adapter.def || { echo "eco2-floorplan-check: no DEF at $(ECO2_FINAL)/dpd_adapter.def"; exit 1; }
	@mkdir -p $(ECO2_CHECKS)/floorplan
	@$(call eco2_floorplan_run,$(ECO2_FINAL)/dpd_adapter.def) > $(ECO2_CHECKS)/floorplan/check.txt; status=$$?; \
	cat $(ECO2_CHECKS)/floorplan/check.txt; exit $$status

# Each copy of the DEF must fail the scan item alone, on a line that names
# the flop and no problem of the other kind: 1.2's fault (the D pin of a
# spare flop on a functional net) and a used flop off its chain (its SI on
# the tie net, the next flop's SI on the net before it).
eco2_floorplan_expect_d_moved  := spare problems: .*$(SPARE_FAULT_FLOP) D is on $(SPARE_FAULT_NET),
eco2_floorplan_other_d_moved   := used problems\| problems, such as
eco2_floorplan_expect_unlinked := used problems: $(ECO2_FAULT_FLOP) is on no chain
eco2_floorplan_other_unlinked  := spare problems\| problems, such as

# Arguments: fault name. Sets failed.
define eco2_floorplan_judge
$(call eco2_floorplan_run,$(ECO2_FAULT_COPIES)/$(1)/dpd_adapter.def) > $(ECO2_CHECKS)/floorplan/$(1).txt; status=$$?; \
if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL ' $(ECO2_CHECKS)/floorplan/$(1).txt) -eq 1 ] \
  && grep -q '^FAIL scan: .*$(eco2_floorplan_expect_$(1))' $(ECO2_CHECKS)/floorplan/$(1).txt \
  && ! grep -q '^FAIL scan: .*\($(eco2_floorplan_other_$(1))\)' $(ECO2_CHECKS)/floorplan/$(1).txt; then \
  echo "eco2-floorplan-fault: $(1): PASS, $$(grep '^FAIL scan: ' $(ECO2_CHECKS)/floorplan/$(1).txt | sed 's/lengths [0-9 ]*;/lengths ...;/')"; \
else \
  cat $(ECO2_CHECKS)/floorplan/$(1).txt; echo "eco2-floorplan-fault: $(1): FAIL, the check did not fail the scan item on this fault alone (status $$status)"; \
  failed="$$failed $(1)"; \
fi;
endef

eco2-floorplan-fault:
	@test -f $(ECO2_FINAL)/dpd_adapter.def || { echo "eco2-floorplan-fault: no DEF at $(ECO2_FINAL)/dpd_adapter.def"; exit 1; }
	@mkdir -p $(ECO2_CHECKS)/floorplan $(ECO2_FAULT_COPIES)/d_moved $(ECO2_FAULT_COPIES)/unlinked
	@failed=""; copy=$(ECO2_FAULT_COPIES)/d_moved/dpd_adapter.def; \
	sed -e 's/ ( $(SPARE_FAULT_FLOP) D )//' \
	  -e 's/^\( *- $(SPARE_FAULT_NET) ( PIN $(SPARE_FAULT_NET) )\)/\1 ( $(SPARE_FAULT_FLOP) D )/' \
	  $(ECO2_FINAL)/dpd_adapter.def > $$copy || exit 1; \
	if [ "$$(grep -c '( $(SPARE_FAULT_FLOP) D )' $$copy)" != 1 ] \
	  || ! grep -q '^ *- $(SPARE_FAULT_NET) ( PIN $(SPARE_FAULT_NET) ) ( $(SPARE_FAULT_FLOP) D )' $$copy; then \
	  echo "eco2-floorplan-fault: d_moved: FAIL, the move of $(SPARE_FAULT_FLOP)/D onto $(SPARE_FAULT_NET) does not apply"; failed="$$failed d_moved"; \
	else $(call eco2_floorplan_judge,d_moved) fi; \
	if $(ECO2_PLANT) unlink $(ECO2_FINAL)/dpd_adapter.def $(ECO2_FAULT_COPIES)/unlinked/dpd_adapter.def \
	  --flop $(ECO2_FAULT_FLOP) --tie $(ECO2_FAULT_TIE); then $(call eco2_floorplan_judge,unlinked) \
	else failed="$$failed unlinked"; fi; \
	test -z "$$failed" || { echo "eco2-floorplan-fault: FAIL, not caught:$$failed"; exit 1; }; \
	echo "eco2-floorplan-fault: PASS, both faults failed the scan item"

# SCAN SHIFT CHECK
# The trace must repeat 1.1's lengths with the ring chain's own; the unused
# spare flops are counted apart and must be on no chain, the used ones on
# one. The stated lengths are written anew at each call.
ECO2_SCAN_LENGTHS = $(ECO2_CHECKS)/scan/lengths.txt
ECO2_SCAN_TRACE = python3 tests/scan/scan_chains.py --spare '$(SPARE_CELLS)' --spare-used $(ECO2_USED)

define eco2_scan_lengths
test -f $(ECO2_BASE_LENGTHS) || { echo "$@: no ECO log at $(ECO2_BASE_LENGTHS)"; exit 1; }; \
mkdir -p $(ECO2_CHECKS)/scan; \
lengths=$$(sed -n 's/.*SCAN chain lengths: *//p' $(ECO2_BASE_LENGTHS) | tail -n 1); set -- $$lengths; \
[ $$# -eq 17 ] || { echo "$@: $(ECO2_BASE_LENGTHS) states $$# chain lengths, not 17"; exit 1; }; \
echo "SCAN chain lengths: $$(echo $$lengths | sed 's/ [0-9]*$$//') $(ECO2_RING_CHAIN_LENGTH)" > $(ECO2_SCAN_LENGTHS)
endef

eco2-scan-check:
	@test -f $(ECO2_FINAL)/dpd_adapter.v || { echo "eco2-scan-check: no netlist at $(ECO2_FINAL)/dpd_adapter.v"; exit 1; }
	@$(eco2_scan_lengths)
	@$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO2_FINAL)/dpd_adapter.v SCAN_STITCH_LOG=$(ECO2_SCAN_LENGTHS) \
	  SCAN_DIR=$(ECO2_CHECKS)/scan SCAN_THREADS=$(THREADS) SCAN_TRACE="$(ECO2_SCAN_TRACE)" \
	  XCHECK_DIR=$(ECO2_CHECKS)/xcheck SCAN_CELL_DIR=$(ECO2_CHECKS)/xcheck/cells

# 1.2's fault: the rule must fail when its pattern names flops on a chain.
# The used-cell fault: a copy of the netlist with a used flop off its chain
# must fail the trace on a line that names the flop, and on no spare rule.
eco2-scan-fault:
	@test -f $(ECO2_FINAL)/dpd_adapter.v || { echo "eco2-scan-fault: no netlist at $(ECO2_FINAL)/dpd_adapter.v"; exit 1; }
	@$(eco2_scan_lengths)
	@rm -rf $(ECO2_CHECKS)/scan_fault && mkdir -p $(ECO2_CHECKS)/scan_fault/pattern $(ECO2_CHECKS)/scan_fault/unlinked $(ECO2_FAULT_COPIES)/unlinked
	@out=$(ECO2_CHECKS)/scan_fault; failed=""; \
	if python3 tests/scan/scan_chains.py $(ECO2_FINAL)/dpd_adapter.v --spare 'u_ring.u_node.*' \
	  --hex $$out/pattern/chains.hex --report $$out/pattern/chains.txt > $$out/pattern/trace.txt; then \
	  echo "eco2-scan-fault: pattern: FAIL, the trace passed spare flops on a chain"; failed="$$failed pattern"; \
	elif grep -q 'spare flop .* is on chain' $$out/pattern/trace.txt; then \
	  echo "eco2-scan-fault: pattern: PASS, $$(grep -m 1 'spare flop' $$out/pattern/trace.txt)"; \
	else cat $$out/pattern/trace.txt; echo "eco2-scan-fault: pattern: FAIL, the trace failed for another reason"; failed="$$failed pattern"; fi; \
	if ! $(ECO2_PLANT) unlink $(ECO2_FINAL)/dpd_adapter.v $(ECO2_FAULT_COPIES)/unlinked/dpd_adapter.v --flop $(ECO2_FAULT_FLOP) --tie $(ECO2_FAULT_TIE); then \
	  failed="$$failed unlinked"; \
	elif $(ECO2_SCAN_TRACE) $(ECO2_FAULT_COPIES)/unlinked/dpd_adapter.v --stitch-log $(ECO2_SCAN_LENGTHS) \
	  --hex $$out/unlinked/chains.hex --report $$out/unlinked/chains.txt > $$out/unlinked/trace.txt; then \
	  echo "eco2-scan-fault: unlinked: FAIL, the trace passed a used flop on no chain"; failed="$$failed unlinked"; \
	elif grep -q '^scan-check: used spare flop $(ECO2_FAULT_FLOP) is on no chain' $$out/unlinked/trace.txt \
	  && ! grep -q 'scan flops on no chain\|spare flop [^ ]* is on chain' $$out/unlinked/trace.txt; then \
	  echo "eco2-scan-fault: unlinked: PASS, $$(grep -m 1 'used spare flop $(ECO2_FAULT_FLOP)' $$out/unlinked/trace.txt)"; \
	else cat $$out/unlinked/trace.txt; echo "eco2-scan-fault: unlinked: FAIL, the trace failed for another reason"; failed="$$failed unlinked"; fi; \
	test -z "$$failed" || { echo "eco2-scan-fault: FAIL, not caught:$$failed"; exit 1; }; \
	echo "eco2-scan-fault: PASS, both faults failed the trace"

# FOUR-STATE RESET CHECK
# 1.3's bench with 1.2's patch, so that the gate probe holds every spare
# gate but those whose gated clock reaches unused spare flops alone or no
# cell at all. A used gate is held like the design's own.
# Arguments: netlist, output folder
define eco2_xcheck_run
rm -rf $(2)/bench && mkdir -p $(2)/bench || exit 1; \
cp $(ECO2_SRC)/tests/xcheck/xcheck_tb.sv $(ECO2_SRC)/tests/xcheck/xcheck_gate_vt.sv $(2)/bench/ || exit 1; \
patch -s --no-backup-if-mismatch $(2)/bench/xcheck_tb.sv < eco/spare/xcheck.patch \
  || { echo "eco2-xcheck: eco/spare/xcheck.patch does not apply"; exit 1; }; \
python3 eco/spare/xcheck_gates.py $(1) --out $(2)/bench/xcheck_spare_gates.svh --gates '$(SPARE_GATES)' --spare '$(SPARE_CELLS)' \
  --spare-used $(ECO2_USED) || exit 1; \
$(MAKE) --no-print-directory xcheck-netlist XCHECK_DIR=$(2) XCHECK_BENCH=$(2)/bench/xcheck_tb.sv XCHECK_THREADS=$(THREADS) NETLIST=$(1)
endef

eco2-xcheck-netlist: eco2-src
	@$(call eco2_xcheck_run,$(ECO2_FINAL)/dpd_adapter.v,$(ECO2_CHECKS)/xcheck)
	@grep -m 1 '^XCHECK .* spare clock gates probed' $(ECO2_CHECKS)/xcheck/netlist/$(notdir $(ECO2_FINAL)).log

# Two copies of the netlist, each of which must fail with the probe's own
# line on the gate, in a run that reached the bench's end:
# - clock_moved (1.2's fault): a functional flop clocked by a spare gate;
# - used_gated: the used flops clocked by their group's spare gate, whose
#   enable is tied low. Without the used list the gate would pass as one on
#   spare flops alone, so only the used-cell rule holds it to the probe.
# Arguments: fault name, gate. Sets failed.
define eco2_xcheck_judge
out=$(ECO2_CHECKS)/xcheck_fault/$(1); \
( $(call eco2_xcheck_run,$(ECO2_FAULT_COPIES)/$(1)/dpd_adapter.v,$$out) ) > $$out.txt 2>&1; status=$$?; \
log=$$out/netlist/$(1).log; \
grep -h '^xcheck_gates: ' $$out.txt; \
first=$$(grep -m 1 -F 'clock gate not held open in reset: xcheck_tb.dut.$(2).u_xcheck_probe' $$log 2>/dev/null); \
if [ $$status -ne 0 ] && [ -n "$$first" ] && grep -q '^XCHECK FAIL [0-9]* failures' $$log && ! grep -q '^XCHECK PASS' $$log \
  && grep -q '^xcheck_gates: $(2) is held open in reset' $$out.txt; then \
  echo "eco2-xcheck-fault: $(1): PASS, $$first"; \
else \
  tail -n 5 $$out.txt; echo "eco2-xcheck-fault: $(1): FAIL, the bench did not fail on $(2) (status $$status), see $$out.txt"; failed="$$failed $(1)"; \
fi;
endef

eco2-xcheck-fault: eco2-src
	@test -f $(ECO2_FINAL)/dpd_adapter.v || { echo "eco2-xcheck-fault: no netlist at $(ECO2_FINAL)/dpd_adapter.v"; exit 1; }
	@rm -rf $(ECO2_CHECKS)/xcheck_fault $(ECO2_FAULT_COPIES)/clock_moved $(ECO2_FAULT_COPIES)/used_gated
	@mkdir -p $(ECO2_CHECKS)/xcheck_fault $(ECO2_FAULT_COPIES)/clock_moved $(ECO2_FAULT_COPIES)/used_gated
	@failed=""; \
	if python3 eco/spare/move_clock.py $(ECO2_FINAL)/dpd_adapter.v $(ECO2_FAULT_COPIES)/clock_moved/dpd_adapter.v \
	  $(SPARE_FAULT_GATE) --spare '$(SPARE_CELLS)'; then $(call eco2_xcheck_judge,clock_moved,$(SPARE_FAULT_GATE)) \
	else failed="$$failed clock_moved"; fi; \
	if $(ECO2_PLANT) clock $(ECO2_FINAL)/dpd_adapter.v $(ECO2_FAULT_COPIES)/used_gated/dpd_adapter.v \
	  --gate $(ECO2_FAULT_GATE) $(addprefix --flop ,$(ECO2_FAULT_CLOCKED)); then $(call eco2_xcheck_judge,used_gated,$(ECO2_FAULT_GATE)) \
	else failed="$$failed used_gated"; fi; \
	test -z "$$failed" || { echo "eco2-xcheck-fault: FAIL, not caught:$$failed"; exit 1; }; \
	echo "eco2-xcheck-fault: PASS, both faults failed the bench on their gate"
