# 1.25 GHZ GRADE (RELEASE 2.1)
# Release 1.1's RTL with the sequencer patch, as the copy under build/r21
# holds it (relayout/relayout.mk), laid out at 800 ps with 1.0's flow
# scripts and this grade's own settings, in a build folder of its own. The
# outline and pins come from 1.0's floorplan, so the grade's abstract is
# the 1.175 GHz line's.

G1250          := grade/1250
G1250_DIR      := build/g1250
G1250_FLOW     := $(G1250_DIR)/flow
G1250_PERIOD   := 800
G1250_CONFIG   := signoff/dpd_adapter_1250.toml
G1250_SETTINGS := $(G1250)/settings.tcl
G1250_FINAL    := $(G1250_FLOW)/final

# Every layout target of the grade is 1.0's, called again with these.
g1250_args = FLOW_DIR=$(G1250_FLOW) CORE_PERIOD=$(G1250_PERIOD) GRADE_SETTINGS=$(G1250_SETTINGS) \
	OUTLINE_DEF=$(FLOW_FLOORPLAN_DEF) FLOW_RTL="$(R21_RTL)" CHECKS_DIR=$(G1250_DIR)/checks

.PHONY: g1250-signoff g1250-synth g1250-place g1250-cts g1250-route g1250-eco g1250-final g1250-views g1250-early \
	g1250-check-route g1250-equivalence g1250-ci

# LAYOUT
# The synthesis of the patched copy, then 1.0's stages; the floorplan reads
# 1.0's floorplan DEF for the outline and the pins.
g1250-synth: r21-src
	@$(MAKE) --no-print-directory $(g1250_args) synth

g1250-place: r21-src $(FLOW_FLOORPLAN_DB)
	@$(MAKE) --no-print-directory $(g1250_args) place

g1250-cts: g1250-place
	@$(MAKE) --no-print-directory $(g1250_args) cts

g1250-route: g1250-place
	@$(MAKE) --no-print-directory $(g1250_args) route

g1250-eco: g1250-place
	@$(MAKE) --no-print-directory $(g1250_args) eco

g1250-final: g1250-place
	@$(MAKE) --no-print-directory $(g1250_args) final

g1250-views: g1250-place
	@$(MAKE) --no-print-directory $(g1250_args) views

# EARLY CONSTRAINT CHECK ON THE PLACED DESIGN
g1250-early: g1250-place
	$(SIGNOFF) run $(G1250_CONFIG) --early $(G1250_FLOW)/place/dpd_adapter.def -j $(THREADS) --out $(SIGNOFF_OUT)/g1250_early

# ROUTED LAYOUT CHECK
g1250-check-route: g1250-route
	python3 scripts/check_flow.py --reports $(G1250_FLOW) --pending signoff/pending

# EQUIVALENCE
# The last layout stage of the grade against the patched RTL.
g1250-equivalence:
	@$(MAKE) --no-print-directory equivalence FLOW_DIR=$(G1250_FLOW) CORE_PERIOD=$(G1250_PERIOD) EQUIV_DIR=$(G1250_DIR)/equivalence \
	  EQUIV_RTL="$(R21_RTL)" EQUIV_SYNTH_NETLIST=$(G1250_FLOW)/synth/dpd_adapter.v EQUIV_SYNTH_HINTS=$(G1250_FLOW)/synth/hints

# CONTINUOUS INTEGRATION
# The grade's early check and floorplan check on the placed design, its
# flow through detailed routing and its own timing ECO with the router and
# slack check on the final stage, and the proof of its final netlist. The
# routed stage alone leaves hold misses of about 1 ps at the fast corner
# that the ECO stage repairs.
g1250-ci:
	$(MAKE) g1250-early
	$(MAKE) g1250-floorplan-check
	$(MAKE) g1250-final
	$(MAKE) g1250-check-route
	$(MAKE) g1250-equivalence

# PATH CLASSES
# Setup endpoints below a slack limit, grouped by the register groups at
# their ends: release 1.4's final layout at 851 ps with less than 51 ps, the
# same layout at 800 ps, and the grade's final layout at 800 ps. Each reads
# its layout's own extraction.
G1250_CLASSES := $(G1250_DIR)/path_classes
path_classes = DB=$(1)/final.odb SPEF=$(1)/dpd_adapter_slow.spef CORE_PERIOD=$(2) SLACK_LIMIT=$(3) \
	OUT=$(G1250_CLASSES)/$(4).txt PATHS_OUT=$(G1250_CLASSES)/$(4)_paths.rpt \
	$(call PNR_RUN,scripts/path_classes.tcl,$(THREADS)) > $(G1250_CLASSES)/$(4).log 2>&1 \
	|| { tail -n 5 $(G1250_CLASSES)/$(4).log; exit 1; }

.PHONY: g1250-path-classes
g1250-path-classes:
	@mkdir -p $(G1250_CLASSES)
	@$(call path_classes,$(R14_FINAL),851,51,release_1.4_851)
	@$(call path_classes,$(R14_FINAL),800,0,release_1.4_800)
	@$(call path_classes,$(G1250_FINAL),800,25,release_2.1_800)
	@head -n 1 -q $(G1250_CLASSES)/*.txt

# FULL SIGN-OFF OF THE GRADE
# The grade's views, the sign-off command with its configuration, the
# proof, the benches and the grade's own checks; each runs even if one
# before it failed. The abstract is held to 1.4's, so 1.4's views come
# first.
g1250-signoff: r21-src
	@failed=""; \
	$(MAKE) --no-print-directory g1250-views r14-views || failed="$$failed layout"; \
	$(call measure,sign-off-2.1) $(SIGNOFF) run $(G1250_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory g1250-early || failed="$$failed early"; \
	$(MAKE) --no-print-directory g1250-check-route || failed="$$failed check-route"; \
	$(MAKE) --no-print-directory g1250-equivalence || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory r21-bench r21-bench-faults r21-unit || failed="$$failed bench"; \
	$(MAKE) --no-print-directory r21-gate-check r21-xcheck || failed="$$failed rtl-checks"; \
	$(MAKE) --no-print-directory g1250-checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make g1250-signoff: failed:$$failed"; exit 1; fi; \
	echo "make g1250-signoff: every step passed"

-include grade/1250/checks.mk
