# HAND-OFF VIEWS AS INTEGRATION LOADS THEM
# The views are read from CHECK_VIEWS_DIR and never rebuilt here: run
# `make views` first.

ifndef PNR_RUN
include tools/tools.mk
endif

THREADS ?= 4
FLOW_DIR ?= build/flow
CHECK_VIEWS_DIR ?= $(FLOW_DIR)/views
CHECK_VIEWS_OUT ?= build/checks/views
CHECK_VIEWS_CORNERS := slow typical fast
CHECK_VIEWS_COPIES := 4
CHECK_VIEWS_DEF ?= $(FLOW_DIR)/final/dpd_adapter.def
CHECK_VIEWS_DB ?= $(FLOW_DIR)/final/final.odb
# An earlier abstract that the LEF must equal, for a layout change that keeps
# the outline and pins
CHECK_VIEWS_REFERENCE_LEF ?=

# Representative ports with the clock they are timed against
CHECK_VIEWS_INPUTS := cap0_tvalid:clk cap0_tdata[0]:clk cap1_tdata[127]:clk coef_ready:clk ring_in_valid:ring_clk
CHECK_VIEWS_OUTPUTS := cap0_tready:clk coef_valid:clk coef_data[0]:clk coef_data[71]:clk ring_out_valid:ring_clk

check_views_session = VIEWS_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_FIGURES=$(CHECK_VIEWS_OUT)/$(1)_$(2).txt \
	VIEWS_INPUTS='$(CHECK_VIEWS_INPUTS)' VIEWS_OUTPUTS='$(CHECK_VIEWS_OUTPUTS)' THREADS=$(THREADS) $(3) \
	$(call PNR_RUN,scripts/check_views.tcl,$(THREADS)) > $(CHECK_VIEWS_OUT)/$(1)_$(2).log 2>&1 \
	|| { tail -n 5 $(CHECK_VIEWS_OUT)/$(1)_$(2).log; echo "check-views: $(1) session at $(2) failed"; exit 1; }

.PHONY: check-views check-views-faults

# One session a corner for the views in a small top, and one a corner for
# the routed block with the same corner's parasitics.
check-views:
	@rm -rf $(CHECK_VIEWS_OUT) && mkdir -p $(CHECK_VIEWS_OUT)
	@for file in $(CHECK_VIEWS_DIR)/dpd_adapter.lef $(CHECK_VIEWS_DIR)/dpd_adapter.sdc $(CHECK_VIEWS_DEF) $(CHECK_VIEWS_DB) $(CHECK_VIEWS_REFERENCE_LEF) \
		$(foreach corner,$(CHECK_VIEWS_CORNERS),$(CHECK_VIEWS_DIR)/dpd_adapter_$(corner).lib $(CHECK_VIEWS_DIR)/dpd_adapter_$(corner).spef $(FLOW_DIR)/final/timing_$(corner).rpt); do \
		[ -f $$file ] || { echo "check-views: $$file is missing"; exit 1; }; \
	done
	python3 scripts/check_views.py top --lef $(CHECK_VIEWS_DIR)/dpd_adapter.lef --copies $(CHECK_VIEWS_COPIES) --out $(CHECK_VIEWS_OUT)/top.v
	@grep -v '^set_driving_cell' $(CHECK_VIEWS_DIR)/dpd_adapter.sdc > $(CHECK_VIEWS_OUT)/block.sdc
	@set -e; for corner in $(CHECK_VIEWS_CORNERS); do \
		$(call check_views_session,view,$$corner,VIEWS_LEF=$(CHECK_VIEWS_DIR)/dpd_adapter.lef VIEWS_LIB=$(CHECK_VIEWS_DIR)/dpd_adapter_$$corner.lib VIEWS_TOP=$(CHECK_VIEWS_OUT)/top.v VIEWS_SDC=$(CHECK_VIEWS_DIR)/dpd_adapter.sdc); \
		$(call check_views_session,block,$$corner,VIEWS_DB=$(CHECK_VIEWS_DB) VIEWS_SPEF=$(CHECK_VIEWS_DIR)/dpd_adapter_$$corner.spef VIEWS_SDC=$(CHECK_VIEWS_OUT)/block.sdc); \
		echo "check-views: sessions at $$corner done"; \
	done
	python3 scripts/check_views.py check --lef $(CHECK_VIEWS_DIR)/dpd_adapter.lef --def $(CHECK_VIEWS_DEF) \
		--corners $(CHECK_VIEWS_CORNERS) --figures $(CHECK_VIEWS_OUT) --flow-timing $(FLOW_DIR)/final \
		--copies $(CHECK_VIEWS_COPIES) --report $(CHECK_VIEWS_OUT)/report.txt$(if $(CHECK_VIEWS_REFERENCE_LEF), --reference-lef $(CHECK_VIEWS_REFERENCE_LEF))

# CHECK OF THE CHECK
# Each bad copy of the views must fail the check with its own message.
CHECK_VIEWS_FAULTS := pin_moved strap_dropped obstruction_hole setup_edited output_edited missing_lib unparsed_line
CHECK_VIEWS_FAULTS_DIR := build/checks/views_faults

check-views-faults:
	@rm -rf $(CHECK_VIEWS_FAULTS_DIR) && mkdir -p $(CHECK_VIEWS_FAULTS_DIR)
	@failed=""; for fault in $(CHECK_VIEWS_FAULTS); do \
		dir=$(CHECK_VIEWS_FAULTS_DIR)/$$fault; \
		python3 tests/views/make_faults.py --views $(CHECK_VIEWS_DIR) --out $$dir/views $$fault || exit 1; \
		if $(MAKE) --no-print-directory -f tests/views/views.mk check-views FLOW_DIR=$(FLOW_DIR) CHECK_VIEWS_DEF=$(CHECK_VIEWS_DEF) \
			CHECK_VIEWS_DB=$(CHECK_VIEWS_DB) CHECK_VIEWS_DIR=$$dir/views CHECK_VIEWS_OUT=$$dir/check > $$dir/output.txt 2>&1; then \
			echo "check-views-faults: $$fault passed the check"; failed="$$failed $$fault"; \
		elif grep -E -f $$dir/views/expected.txt $$dir/output.txt > $$dir/found.txt; then \
			echo "check-views-faults: $$fault failed as it must: $$(head -n 1 $$dir/found.txt)"; \
		else \
			tail -n 5 $$dir/output.txt; echo "check-views-faults: $$fault failed for another reason"; failed="$$failed $$fault"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views-faults: not caught as expected:$$failed"; exit 1; fi
