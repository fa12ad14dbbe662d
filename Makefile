# Macquarie-DPD adapter: model, testbench, layout, checks and hand-off views.

THREADS ?= 4
export THREADS

# Core period in ps, which the constraints read. Release 1.0 and 1.1 run at
# 851 ps; the 1.25 GHz grade sets its own.
CORE_PERIOD ?= 851
export CORE_PERIOD

SIGNOFF ?= signoff
CONFIG := signoff/dpd_adapter.toml
ECO1_CONFIG := signoff/dpd_adapter_eco1.toml
SPARE_CONFIG := signoff/dpd_adapter_spare.toml
ECO2_CONFIG := signoff/dpd_adapter_eco2.toml
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := all

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include $(wildcard tests/unit/*.mk)
include flow/flow.mk
include flow/backend.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tools/equivalence.mk
include doc/doc.mk
include tests/views/views.mk
include tests/gates/gates.mk
include eco/eco1/eco.mk
include eco/spare/spare.mk
include eco/eco2/eco2.mk
include grade/1250/grade.mk
include relayout/relayout.mk

.PHONY: all unit function function-grade early checks check-route ci r14-ci signoff signoff-1.3.1 signoff-1.0 signoff-1.1 signoff-1175 spare-signoff eco2-signoff release-layouts release-layouts-fault picture congestion-map route-probe

all: views

# UNIT BENCHES
unit: unit-engine

# FUNCTION
# The sign-off command's own groups on the current release of each line,
# each run with its own output folder: release 1.4 with coverage and
# mutants, release 2.1's bench on its own RTL.
function: r14-src
	$(SIGNOFF) run $(R14_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

function-grade: r21-src
	$(SIGNOFF) run $(G1250_CONFIG) --only design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/function_grade

# EARLY CONSTRAINT CHECK ON THE PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACE_DEF) -j $(THREADS) --out $(SIGNOFF_OUT)/early

# PROJECT CHECKS ON THE PLACED DESIGN
# The floorplan DEF is found beside the placed one unless CHECKS_FLOORPLAN
# names it.
CHECKS_FLOORPLAN ?=
checks: place
	python3 scripts/check_floorplan.py --def $(FLOW_PLACE_DEF)$(if $(CHECKS_FLOORPLAN), --floorplan $(CHECKS_FLOORPLAN))

# ROUTED LAYOUT CHECK
# The route stage writes its own timing, wiring and supply reports, which the
# check holds to the pending list.
check-route: route
	python3 scripts/check_flow.py --reports $(FLOW_DIR) --pending signoff/pending

# CONTINUOUS INTEGRATION
# The current release of each line: release 1.4 of the 1.175 GHz line and
# release 2.1 of the 1.25 GHz grade. Each flow runs at full size through
# detailed routing, the routed netlist is then proved equal to the RTL, and
# the early constraint check reads the placed design. The stages of
# releases 1.0 to 1.3.1 and 2.0 are not run here (release notes).
ci:
	$(MAKE) model
	$(MAKE) function function-grade
	$(MAKE) unit r14-unit r21-unit
	$(MAKE) r14-gate-check gate-check-mutants
	$(MAKE) r14-xcheck r21-xcheck
	$(MAKE) r14-bench-short r21-bench-short r14-bench-faults r21-bench-faults
	$(MAKE) r14-ci
	$(MAKE) g1250-ci

# Release 1.4: the early check and the floorplan check on the placed
# design, the flow through routing and its own timing ECO with the router
# and slack check on the final stage, and the proof of the final netlist.
r14-ci:
	$(MAKE) r14-early
	$(MAKE) r14-floorplan-check
	$(MAKE) r14-final
	$(MAKE) r14-check-route
	$(MAKE) r14-equivalence

# FULL SIGN-OFF
# Every layout that the current releases need is rebuilt from the checkout:
# release 1.0's, whose floorplan and abstract they keep, then release 1.4
# of the 1.175 GHz line and release 2.1 of the 1.25 GHz grade, each signed
# off with all of its own checks. Each part runs even if one before it
# failed, and the target fails at the end if any did. The wall time and the
# peak memory of each part and of each sign-off run go to
# build/signoff/usage.txt. The grade runs after the line, or with
# SIGNOFF_BESIDE=1 beside it, which needs the sum of the measured peaks; its
# log then goes to build/signoff/release-2.1.log.
SIGNOFF_THREADS ?= 4
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_BESIDE ?=
SIGNOFF_USAGE := $(SIGNOFF_OUT)/usage.txt
RELEASE_LAYOUTS := runs/release_layouts.txt
measure = python3 scripts/peak_memory.py --out $(SIGNOFF_USAGE) --label $(1) --

signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_USAGE)
	@$(MAKE) --no-print-directory r14-src r21-src
	@$(call measure,layout-1.0) $(MAKE) --no-print-directory views
ifeq ($(SIGNOFF_BESIDE),1)
	@$(MAKE) --no-print-directory r14-views
	@failed=""; \
	$(call measure,release-2.1) $(MAKE) --no-print-directory g1250-signoff > $(SIGNOFF_OUT)/release-2.1.log 2>&1 & grade=$$!; \
	$(call measure,release-1.4) $(MAKE) --no-print-directory r14-signoff || failed="$$failed 1.4"; \
	wait $$grade || failed="$$failed 2.1"; \
	tail -n 40 $(SIGNOFF_OUT)/release-2.1.log; \
	cat $(SIGNOFF_USAGE); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
else
	@failed=""; \
	$(call measure,release-1.4) $(MAKE) --no-print-directory r14-signoff || failed="$$failed 1.4"; \
	$(call measure,release-2.1) $(MAKE) --no-print-directory g1250-signoff || failed="$$failed 2.1"; \
	cat $(SIGNOFF_USAGE); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
endif

# EARLIER RELEASES
# The targets below rebuild and sign off releases 1.0 to 1.3.1 from the
# scripts and patches under eco/. Neither make signoff nor CI runs them.

# The 1.175 GHz line from an empty build: the layouts of 1.0 to 1.2 to
# their views, held to the released ones, the early constraint check on
# 1.0's placed design, then release 1.3.1's part.
signoff-1.3.1:
	@failed=""; \
	$(call measure,layouts-1.0-1.2) $(MAKE) --no-print-directory views eco1-views spare-views || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory release-layouts || failed="$$failed release-layouts"; \
	$(MAKE) --no-print-directory release-layouts-fault || failed="$$failed release-layouts-fault"; \
	$(MAKE) --no-print-directory early || failed="$$failed early"; \
	$(call measure,release-1.3.1) $(MAKE) --no-print-directory eco2-signoff || failed="$$failed 1.3.1"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.3.1: failed:$$failed"; exit 1; fi; \
	echo "make signoff-1.3.1: every step passed"

# RELEASED LAYOUTS
release-layouts:
	@python3 scripts/layout_hashes.py --check $(RELEASE_LAYOUTS)

# The check must fail, and name 1.1's target, on a list in which 1.1's DEF
# has another hash.
release-layouts-fault:
	@mkdir -p build/release_layouts
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "1.1" && $$2 == "def" { $$4 = "0" substr($$4, 2) } { print }' \
	  $(RELEASE_LAYOUTS) > build/release_layouts/changed.txt
	@if python3 scripts/layout_hashes.py --check build/release_layouts/changed.txt > build/release_layouts/changed.out; then \
	  echo "release-layouts-fault: FAIL, a changed hash of 1.1's DEF passed"; exit 1; fi
	@grep -q 'run make signoff-1.1' build/release_layouts/changed.out || { echo "release-layouts-fault: FAIL, 1.1's target not named"; exit 1; }
	@grep -v 'equals the released' build/release_layouts/changed.out
	@echo "release-layouts-fault: the changed hash of 1.1's DEF was caught"

# RELEASES 1.0 AND 1.1
# Every stage of 1.0 to the hand-off views, the sign-off command and the
# project's own checks on the final layout.
signoff-1.0: views
	@failed=""; \
	$(call measure,sign-off-1.0) $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) gate-check gate-check-mutants || failed="$$failed gate-check"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) xcheck-netlist NETLIST=$(FLOW_DIR)/final/dpd_adapter.v || failed="$$failed xcheck-netlist"; \
	$(MAKE) checks || failed="$$failed checks"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) scan-check || failed="$$failed scan-check"; \
	$(MAKE) check-cells || failed="$$failed check-cells"; \
	$(MAKE) power-ratios || failed="$$failed power-ratios"; \
	$(MAKE) check-flow || failed="$$failed check-flow"; \
	$(MAKE) pin-map pin-map-check || failed="$$failed pin-map"; \
	$(MAKE) check-views check-views-faults || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.0: failed:$$failed"; exit 1; fi; \
	echo "make signoff-1.0: every step passed"

# Release 1.1 on a build that holds 1.0's final layout.
signoff-1.1: eco1-src
	@failed=""; \
	$(MAKE) eco1-synth eco1-views || failed="$$failed eco1-layout"; \
	$(call measure,sign-off-1.1) $(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed eco1-sign-off"; \
	$(MAKE) eco1-check-route eco1-check-route-faults || failed="$$failed eco1-check-route"; \
	$(MAKE) eco1-equivalence || failed="$$failed eco1-equivalence"; \
	$(MAKE) eco1-bench eco1-unit eco1-bench-faults || failed="$$failed eco1-bench"; \
	$(MAKE) eco1-checks || failed="$$failed eco1-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.1: failed:$$failed"; exit 1; fi; \
	echo "make signoff-1.1: every step passed"

# Every release of the 1.175 GHz line in turn, each signed off: 1.0, 1.1,
# 1.2 and 1.3.1.
signoff-1175:
	@failed=""; \
	$(call measure,release-1.0) $(MAKE) --no-print-directory signoff-1.0 || failed="$$failed 1.0"; \
	$(call measure,release-1.1) $(MAKE) --no-print-directory signoff-1.1 || failed="$$failed 1.1"; \
	$(call measure,release-1.2) $(MAKE) --no-print-directory spare-signoff || failed="$$failed 1.2"; \
	$(call measure,release-1.3.1) $(MAKE) --no-print-directory eco2-signoff || failed="$$failed 1.3.1"; \
	if [ -n "$$failed" ]; then echo "make signoff-1175: failed:$$failed"; exit 1; fi; \
	echo "make signoff-1175: every step passed"

# Release 1.2 alone, on a build that holds 1.1's final layout: the spare
# stages to the hand-off views, the sign-off command, the proof and the own
# checks.
spare-signoff: eco1-src
	@failed=""; \
	$(MAKE) spare-views || failed="$$failed spare-layout"; \
	$(call measure,sign-off-1.2) $(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed spare-sign-off"; \
	$(MAKE) spare-equivalence || failed="$$failed spare-equivalence"; \
	$(MAKE) spare-checks || failed="$$failed spare-checks"; \
	if [ -n "$$failed" ]; then echo "make spare-signoff: failed:$$failed"; exit 1; fi; \
	echo "make spare-signoff: every step passed"

# Release 1.3.1 alone, on a build that holds 1.2's final layout: the
# patched RTL's synthesis, the reference assembled from it and 1.0's
# synthesis (the sign-off's files.synth) with its proof and its planted
# fault, the stage to the hand-off views, the sign-off command, the proof of
# the final netlist, the benches with their planted faults and the own
# checks.
eco2-signoff: eco2-src
	@failed=""; \
	$(MAKE) eco2-synth eco2-reference eco2-views || failed="$$failed eco2-layout"; \
	$(call measure,sign-off-1.3.1) $(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed eco2-sign-off"; \
	$(MAKE) eco2-reference-equivalence eco2-reference-fault || failed="$$failed eco2-reference"; \
	$(MAKE) eco2-equivalence || failed="$$failed eco2-equivalence"; \
	$(MAKE) eco2-bench eco2-unit eco2-bench-faults || failed="$$failed eco2-bench"; \
	$(MAKE) eco2-checks || failed="$$failed eco2-checks"; \
	if [ -n "$$failed" ]; then echo "make eco2-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco2-signoff: every step passed"

# LAYOUT PICTURE
# The README's picture, drawn from the latest layout and reduced in size.
# The grade's picture is PICTURE_DEF=build/g1250/flow/final/dpd_adapter.def
# PICTURE_OUT=runs/layout_1250.png.
PICTURE_DEF ?= $(FLOW_PLACE_DEF)
PICTURE_OUT ?= runs/layout.png
picture:
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=build/layout_full.png openroad -no_init -exit scripts/layout_image.tcl > build/layout_picture.log 2>&1
	convert build/layout_full.png -resize 60% -colors 64 $(PICTURE_OUT)

# CONGESTION MAP
flow_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' $(FLOW_SETTINGS))
# The global router's last overflowing gcell edges before detailed routing,
# counted by where they lie and drawn on the macro outlines.
congestion-map: route
	python3 scripts/congestion_map.py --def $(FLOW_DIR)/route/dpd_adapter.def --report $(FLOW_DIR)/route/congestion.rpt \
	  --lef-dir $(PLATFORM_DIR)/lef --bank-channel $(call flow_setting,bank_channel) --capture-channel $(call flow_setting,capture_channel) --svg build/congestion.svg \
	  > $(FLOW_DIR)/route/congestion_map.txt
	@cat $(FLOW_DIR)/route/congestion_map.txt
	convert build/congestion.svg -colors 16 runs/congestion.png

# The same global route at three layer adjustments, to see how much of the
# overflow against the adjusted capacity follows from the reserve.
route-probe: cts
	@mkdir -p build/route_probe
	STAGE_DIR=build/route_probe INPUT_DB=$(CTS_DB) THREADS=$(THREADS) $(call PNR_RUN,scripts/global_route_probe.tcl,$(THREADS)) > build/route_probe/probe.log 2>&1
	@grep -E 'PROBE|GRT-9010|GRT-9011' build/route_probe/probe.log
