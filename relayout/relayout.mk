# RELEASES 1.4 AND 2.1: NEW LAYOUTS WITH THE SEQUENCER MENDED
# Each line is laid out again from its patched RTL with the sequencer patch
# on top: 1.4 from release 1.3's RTL at 851 ps with 1.0's flow and settings,
# 2.1 from release 1.1's RTL with the 1.25 GHz grade's (grade/1250). Both
# keep 1.0's outline and pins. The patches of releases 1.1 and 1.3 are
# applied as before, to copies under build/r14/src and build/r21/src.

RELAYOUT        := relayout
R14_DIR         := build/r14
R14_SRC         := $(R14_DIR)/src
R21_DIR         := build/r21
R21_SRC         := $(R21_DIR)/src

LINE_TESTS      := tests/unit tests/gates tests/xcheck
LINE_COPIED      = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh $(addsuffix /*,$(LINE_TESTS))))
R11_PATCHES     := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco1/checks.patch
R13_PATCHES     := eco/eco2/rtl.patch eco/eco2/bench.patch
R14_PATCHES     := $(R11_PATCHES) $(R13_PATCHES) $(RELAYOUT)/rtl.patch $(wildcard $(RELAYOUT)/bench.patch)
R21_PATCHES     := $(R11_PATCHES) $(RELAYOUT)/rtl.patch $(wildcard $(RELAYOUT)/bench_grade.patch)

# Release 1.0's flow, whose floorplan gives both lines their outline and pins
BASE_FLOW       := build/flow

R14_RTL          = $(addprefix $(R14_SRC)/,$(FLOW_RTL))
R21_RTL          = $(addprefix $(R21_SRC)/,$(FLOW_RTL))
R14_BENCH       := $(R14_SRC)/tb/dpd_adapter_tb.sv
R21_BENCH       := $(R21_SRC)/tb/dpd_adapter_tb.sv
LINE_MACROS      = $(sort $(wildcard macros/*.sv))

.PHONY: r14-src r21-src

# PATCHED COPIES
# Arguments: copy folder, patches, release
define line_copy
$(1)/inputs.sha256: FORCE
	@$$(STAMP) $$@ $(2) $$(LINE_COPIED)

$(1)/.done: $(1)/inputs.sha256
	@rm -rf $(1)/rtl $(1)/tb $(1)/tests $$@
	@mkdir -p $(1)/tests
	@cp -r rtl tb $(1)/
	@cp -r $$(LINE_TESTS) $(1)/tests/
	@for patch in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch -s < $$$$patch || { echo "$(3): $$$$patch does not apply"; exit 1; }; \
	done
	@touch $$@
	@echo "$(1): RTL and bench of release $(3), patched from $(2)"
endef

$(eval $(call line_copy,$(R14_SRC),$(R14_PATCHES),1.4))
$(eval $(call line_copy,$(R21_SRC),$(R21_PATCHES),2.1))

r14-src: $(R14_SRC)/.done
r21-src: $(R21_SRC)/.done

# LAYOUT OF RELEASE 1.4
# 1.0's targets, called again with 1.4's copy and build folder. The
# floorplan reads 1.0's floorplan DEF for the outline and the pins.
R14_FLOW   := $(R14_DIR)/flow
R14_FINAL  := $(R14_FLOW)/final
R14_CONFIG := signoff/dpd_adapter_1175.toml
r14_args = FLOW_DIR=$(R14_FLOW) CORE_PERIOD=851 OUTLINE_DEF=$(FLOW_FLOORPLAN_DEF) FLOW_RTL="$(R14_RTL)" CHECKS_DIR=$(R14_DIR)/checks

.PHONY: r14-synth r14-place r14-cts r14-route r14-eco r14-final r14-views r14-early r14-check-route r14-equivalence

r14-synth: r14-src
	@$(MAKE) --no-print-directory $(r14_args) synth

r14-place: r14-src $(FLOW_FLOORPLAN_DB)
	@$(MAKE) --no-print-directory $(r14_args) place

r14-cts: r14-place
	@$(MAKE) --no-print-directory $(r14_args) cts

r14-route: r14-place
	@$(MAKE) --no-print-directory $(r14_args) route

r14-eco: r14-place
	@$(MAKE) --no-print-directory $(r14_args) eco

r14-final: r14-place
	@$(MAKE) --no-print-directory $(r14_args) final

r14-views: r14-place
	@$(MAKE) --no-print-directory $(r14_args) views

# EARLY CONSTRAINT CHECK ON THE PLACED DESIGN
r14-early: r14-place
	$(SIGNOFF) run $(R14_CONFIG) --early $(R14_FLOW)/place/dpd_adapter.def -j $(THREADS) --out $(SIGNOFF_OUT)/r14_early

# ROUTED LAYOUT CHECK
r14-check-route: r14-route
	python3 scripts/check_flow.py --reports $(R14_FLOW) --pending signoff/pending

# EQUIVALENCE
# The last layout stage against the patched RTL.
r14-equivalence:
	@$(MAKE) --no-print-directory equivalence FLOW_DIR=$(R14_FLOW) CORE_PERIOD=851 EQUIV_DIR=$(R14_DIR)/equivalence \
	  EQUIV_RTL="$(R14_RTL)" EQUIV_SYNTH_NETLIST=$(R14_FLOW)/synth/dpd_adapter.v EQUIV_SYNTH_HINTS=$(R14_FLOW)/synth/hints

# AREA REFERENCE OF THE GRADE
# Release 2.1's RTL synthesized at 851 ps, which the grade's floorplan
# check holds its own synthesis to.
R21_REFERENCE := $(R21_DIR)/reference

.PHONY: r21-reference
r21-reference: r21-src
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(R21_REFERENCE) CORE_PERIOD=851 FLOW_RTL="$(R21_RTL)"

# TESTBENCH
# The patched top bench on each line's RTL at the line's period, and the
# runs that hold the sequencer's checks for CI.
LINE_SHORT_TESTS ?= control silent reset_core

.PHONY: r14-bench r21-bench r14-bench-short r21-bench-short

r14-bench: r14-src
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(R14_RTL) $(LINE_MACROS)" BENCH_FILES=$(R14_BENCH) \
	  BENCH_INCDIR=$(R14_SRC)/tb BENCH_OUT=$(R14_DIR)/tb BENCH_PERIOD=0.851$(if $(LINE_TESTS_RUN), BENCH_TESTS="$(LINE_TESTS_RUN)")

r21-bench: r21-src
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(R21_RTL) $(LINE_MACROS)" BENCH_FILES=$(R21_BENCH) \
	  BENCH_INCDIR=$(R21_SRC)/tb BENCH_OUT=$(R21_DIR)/tb BENCH_PERIOD=0.800$(if $(LINE_TESTS_RUN), BENCH_TESTS="$(LINE_TESTS_RUN)")

r14-bench-short:
	@$(MAKE) --no-print-directory r14-bench LINE_TESTS_RUN="$(LINE_SHORT_TESTS)"

r21-bench-short:
	@$(MAKE) --no-print-directory r21-bench LINE_TESTS_RUN="$(LINE_SHORT_TESTS)"

# UNMENDED SEQUENCER
# Each line's bench on a copy of its RTL with the sequencer patch taken out
# must fail each sequencer case with the case's own message.
LINE_FAULT_TESTS := silent reset_core control
line_fault_match_silent     := over the bound of 644 cycles
line_fault_match_reset_core := was not skipped at FLOOR
line_fault_match_control    := an init walk before set

# Arguments: copy folder, fault folder, bench period, release
define line_bench_faults
@rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(1)/tb $(2)/
@patch -R -d $(2) -p1 --no-backup-if-mismatch -s < $(RELAYOUT)/rtl.patch || { echo "$(4): the sequencer patch does not come out"; exit 1; }
@$(MAKE) --no-print-directory bench BENCH_RTL="$(addprefix $(2)/,$(FLOW_RTL)) $(LINE_MACROS)" BENCH_FILES=$(2)/tb/dpd_adapter_tb.sv \
  BENCH_INCDIR=$(2)/tb BENCH_OUT=$(2)/out BENCH_PERIOD=$(3) BENCH_TESTS="$(LINE_FAULT_TESTS)" > $(2)/bench.txt 2>&1; \
failed=""; \
for test in $(LINE_FAULT_TESTS); do \
  case $$test in silent) match='$(line_fault_match_silent)';; reset_core) match='$(line_fault_match_reset_core)';; *) match='$(line_fault_match_control)';; esac; \
  first=$$(grep -m 1 '^BENCH FAIL' $(2)/out/logs/$$test.log 2>/dev/null); \
  if echo "$$first" | grep -q -F "$$match"; then echo "$(4) unmended: $$test caught, $$first" | cut -c 1-200; \
  else echo "$(4) unmended: $$test not caught as expected, see $(2)/out/logs/$$test.log"; failed="$$failed $$test"; fi; \
done; \
test -z "$$failed" || { echo "$(4) unmended: FAIL, not caught:$$failed"; exit 1; }; \
echo "$(4) unmended: PASS, every sequencer case failed on the unmended sequencer"
endef

.PHONY: r14-bench-faults r21-bench-faults

r14-bench-faults: r14-src
	$(call line_bench_faults,$(R14_SRC),$(R14_DIR)/unmended,0.851,1.4)

r21-bench-faults: r21-src
	$(call line_bench_faults,$(R21_SRC),$(R21_DIR)/unmended,0.800,2.1)

# UNIT BENCHES
# The update engine at every lane count on the mended sequencer, and the
# unit benches of the skipped counts (release 1.1) and of the ceiling
# history (release 1.3) on each line's copy. The engine's modules are the
# same files in both lines, so it runs on 1.4's copy alone.
line_engine_sources = $(1)/rtl/dpd_clock_gate.sv macros/fakeregfile_128x64.sv $(1)/rtl/dpd_matrix_bank.sv $(1)/rtl/dpd_lane.sv \
	$(1)/rtl/dpd_gain.sv $(1)/rtl/dpd_hub.sv $(1)/rtl/dpd_coef.sv $(1)/rtl/dpd_sequencer.sv tests/unit/engine_tb.sv

.PHONY: r14-unit r21-unit

r14-unit: r14-src
	@$(MAKE) --no-print-directory unit-engine-cases unit-engine-sweep ENGINE_DIR=$(R14_DIR)/engine \
	  ENGINE_SOURCES="$(call line_engine_sources,$(R14_SRC))"
	@$(MAKE) --no-print-directory eco1-unit ECO1_UNIT_RTL=$(R14_SRC)/rtl ECO1_UNIT_OUT=$(R14_DIR)/unit_skip
	@$(MAKE) --no-print-directory eco2-unit ECO2_UNIT_RTL=$(R14_SRC)/rtl ECO2_UNIT_OUT=$(R14_DIR)/unit_ceiling

r21-unit: r21-src
	@$(MAKE) --no-print-directory eco1-unit ECO1_UNIT_RTL=$(R21_SRC)/rtl ECO1_UNIT_OUT=$(R21_DIR)/unit_skip

# CLOCK-GATE AND RESET CHECKS ON THE RTL
# Arguments: copy folder, bench period
line_gate_args = GATE_FILES="$(1)/tb/dpd_adapter_tb.sv $(1)/tests/gates/dpd_gate_check.sv $(1)/tests/gates/dpd_gate_watch.sv" \
	BENCH_INCDIR=$(1)/tb BENCH_PERIOD=$(2) BENCH_RTL="$(addprefix $(1)/,$(FLOW_RTL)) $(LINE_MACROS)"
line_xcheck_args = XCHECK_RTL="$(addprefix $(1)/,$(FLOW_RTL))" XCHECK_BENCH=$(1)/tests/xcheck/xcheck_tb.sv XCHECK_THREADS=$(THREADS)

.PHONY: r14-gate-check r21-gate-check r14-xcheck r21-xcheck

r14-gate-check: r14-src
	@$(MAKE) --no-print-directory gate-check $(call line_gate_args,$(R14_SRC),0.851) GATE_DIR=$(R14_DIR)/gates

r21-gate-check: r21-src
	@$(MAKE) --no-print-directory gate-check $(call line_gate_args,$(R21_SRC),0.800) GATE_DIR=$(R21_DIR)/gates

r14-xcheck: r14-src
	@$(MAKE) --no-print-directory xcheck $(call line_xcheck_args,$(R14_SRC)) XCHECK_DIR=$(R14_DIR)/xcheck

r21-xcheck: r21-src
	@$(MAKE) --no-print-directory xcheck $(call line_xcheck_args,$(R21_SRC)) XCHECK_DIR=$(R21_DIR)/xcheck

# FULL SIGN-OFF OF RELEASE 1.4
# The views, the sign-off command with its configuration, the proof, the
# benches and the own checks; each runs even if one before it failed.
.PHONY: r14-signoff
r14-signoff: r14-src
	@failed=""; \
	$(MAKE) --no-print-directory r14-views views || failed="$$failed layout"; \
	$(call measure,sign-off-1.4) $(SIGNOFF) run $(R14_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory r14-early || failed="$$failed early"; \
	$(MAKE) --no-print-directory r14-check-route || failed="$$failed check-route"; \
	$(MAKE) --no-print-directory r14-equivalence || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory r14-bench r14-bench-faults r14-unit || failed="$$failed bench"; \
	$(MAKE) --no-print-directory r14-gate-check r14-xcheck || failed="$$failed rtl-checks"; \
	$(MAKE) --no-print-directory r14-checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make r14-signoff: failed:$$failed"; exit 1; fi; \
	echo "make r14-signoff: every step passed"

# PIN MAP TEXT
# A pin map without the DEF's name and hash, for comparing two maps
pin_map_text = sed -e '1s/ from [^ ]* / from DEF /' -e 's/ The DEF read has SHA-256 ``[0-9a-f]*``\.//' $(1)

-include relayout/checks.mk
