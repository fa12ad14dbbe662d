# LAYOUT CHECK SCRIPTS
# Each script passes its clean case and fails its faulty one.

BACKEND_CASES := tests/cases

.PHONY: unit unit-backend

unit: unit-backend

unit-backend:
	python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/clean --pending /dev/null > /dev/null
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/faults --pending /dev/null > /dev/null
	python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/faults --pending $(BACKEND_CASES)/flow_reports/faults_pending > /dev/null
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/clean --pending $(BACKEND_CASES)/flow_reports/faults_pending > /dev/null
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/none --pending /dev/null > /dev/null
	python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/route_clean --pending /dev/null | grep -q '^check_flow: reports of the route stage'
	! python3 scripts/check_flow.py --reports $(BACKEND_CASES)/flow_reports/route_faults --pending /dev/null > /dev/null
	python3 scripts/check_cells.py $(BACKEND_CASES)/cells/gated.v > /dev/null
	! python3 scripts/check_cells.py $(BACKEND_CASES)/cells/ungated.v > /dev/null
	python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/clean.txt > /dev/null
	! python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/idle_over.txt > /dev/null
	! python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/quarter_over.txt > /dev/null
	! python3 scripts/power_ratios.py --figures $(BACKEND_CASES)/power/idle_missing.txt > /dev/null 2>&1
	@echo "unit-backend: PASS"
