# LAYOUT CHECK SCRIPTS
# Each script passes its clean case and fails its faulty one.

BACKEND_CASES := tests/cases
# The route case's output is kept, so that the script's own exit status counts
# and its stage line is read from the file.
BACKEND_UNIT_DIR := build/checks/unit_backend

.PHONY: unit unit-backend

unit: unit-backend

unit-backend:
	python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/clean --pending /dev/null > /dev/null
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/faults --pending /dev/null > /dev/null
	python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/faults --pending $(BACKEND_CASES)/flow_reports/faults_pending > /dev/null
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/clean --pending $(BACKEND_CASES)/flow_reports/faults_pending > /dev/null
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/none --pending /dev/null > /dev/null
	@mkdir -p $(BACKEND_UNIT_DIR)
	python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/route_clean --pending /dev/null > $(BACKEND_UNIT_DIR)/route_clean.txt
	grep -q '^check_flow: reports of the route stage' $(BACKEND_UNIT_DIR)/route_clean.txt
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/route_faults --pending /dev/null > /dev/null
	python3 scripts/check_cells.py $(BACKEND_CASES)/cells/gated.v > /dev/null
	! python3 scripts/check_cells.py $(BACKEND_CASES)/cells/ungated.v > /dev/null
	python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/clean.txt > /dev/null
	! python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/idle_over.txt > /dev/null
	! python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/quarter_over.txt > /dev/null
	! python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/idle_missing.txt > /dev/null 2>&1
	@echo "unit-backend: PASS"
