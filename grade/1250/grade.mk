# 1.25 GHZ GRADE (RELEASE 2.0)
# Release 1.1's RTL, as the patched copy of eco/eco1 holds it, laid out
# again at 800 ps with 1.0's flow scripts and this grade's own settings, in
# a build folder of its own. The outline and pins come from 1.0's floorplan,
# which 1.1 keeps, so the grade's abstract is the release's.

G1250          := grade/1250
G1250_DIR      := build/g1250
G1250_FLOW     := $(G1250_DIR)/flow
G1250_PERIOD   := 800
G1250_CONFIG   := signoff/dpd_adapter_1250.toml
G1250_SETTINGS := $(G1250)/settings.tcl
G1250_FINAL    := $(G1250_FLOW)/final

# Every layout target of the grade is 1.0's, called again with these.
g1250_args = FLOW_DIR=$(G1250_FLOW) CORE_PERIOD=$(G1250_PERIOD) GRADE_SETTINGS=$(G1250_SETTINGS) \
	OUTLINE_DEF=$(FLOW_FLOORPLAN_DEF) FLOW_RTL="$(ECO1_RTL)" CHECKS_DIR=$(G1250_DIR)/checks

.PHONY: g1250-synth g1250-place g1250-cts g1250-route g1250-eco g1250-final g1250-views g1250-early \
	g1250-check-route g1250-equivalence g1250-ci

# LAYOUT
# The synthesis of the patched copy, then 1.0's stages; the floorplan reads
# 1.0's floorplan DEF for the outline and the pins.
g1250-synth: eco1-src
	@$(MAKE) --no-print-directory $(g1250_args) synth

g1250-place: eco1-src $(FLOW_FLOORPLAN_DB)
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
	  EQUIV_RTL="$(ECO1_RTL)" EQUIV_SYNTH_NETLIST=$(G1250_FLOW)/synth/dpd_adapter.v EQUIV_SYNTH_HINTS=$(G1250_FLOW)/synth/hints

# CONTINUOUS INTEGRATION
# The grade's flow through detailed routing with its router and slack
# check, its early check and the proof of its last netlist.
g1250-ci:
	$(MAKE) g1250-early
	$(MAKE) g1250-route
	$(MAKE) g1250-check-route
	$(MAKE) g1250-equivalence
