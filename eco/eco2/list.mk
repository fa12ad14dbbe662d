# SPARE CELL LIST OF RELEASE 1.3
# Release 1.2's list made from release 1.3's final DEF, with the cells that
# the fix uses marked. Both inputs are read as they stand: run the layout
# stage first. The LEF files are those of release 1.2's list.
ECO2_LIST       ?= doc/spare_cells_1.3.rst
ECO2_LIST_DEF   ?= build/eco2/flow/final/dpd_adapter.def
ECO2_USED       ?= build/eco2/flow/eco/spares_used.txt
ECO2_LIST_DIR   ?= build/eco2/list
ECO2_LIST_WIRED ?= --wired
ECO2_LIST_RUN    = python3 eco/spare/spare_list.py --def $(ECO2_LIST_DEF) --lef $(SPARE_LIST_LEFS) \
	--release 1.3 --target eco2-list
ECO2_LIST_USED   = $(ECO2_LIST_RUN) --used $(ECO2_USED)

.PHONY: eco2-list eco2-list-check eco2-list-fault

eco2-list:
	$(ECO2_LIST_USED) $(ECO2_LIST_WIRED) --out $(ECO2_LIST)

eco2-list-check:
	$(ECO2_LIST_USED) $(ECO2_LIST_WIRED) --check $(ECO2_LIST)

# STALE LIST FAULTS
# Copies of the committed list with the first used cell's mark dropped and
# with an unused cell marked must each fail the check, and for its own
# reason. A used file that also names an unused cell must fail the wiring
# check, because that cell drives nothing outside its group.
eco2-list-fault:
	@test -f $(ECO2_LIST) || { echo "eco2-list-fault: no list at $(ECO2_LIST)"; exit 1; }
	@rm -rf $(ECO2_LIST_DIR)/faults && mkdir -p $(ECO2_LIST_DIR)/faults
	@awk '!done && $$1 ~ /^spare_g[0-9][0-9]_[a-z0-9]+$$/ { done = 1; next } 1' $(ECO2_LIST) > $(ECO2_LIST_DIR)/faults/unmarked.rst
	@grep -v '^#' $(ECO2_USED) | awk NF > $(ECO2_LIST_DIR)/faults/used_names.txt
	@awk '$$1 ~ /^spare_g[0-9][0-9]$$/ { print $$1 "_inv0" }' $(ECO2_LIST) | grep -vxF -f $(ECO2_LIST_DIR)/faults/used_names.txt \
	  | head -1 > $(ECO2_LIST_DIR)/faults/extra_cell.txt
	@test -s $(ECO2_LIST_DIR)/faults/extra_cell.txt || { echo "eco2-list-fault: no unused spare cell to mark"; exit 1; }
	@spare=$$(cat $(ECO2_LIST_DIR)/faults/extra_cell.txt); \
	  awk -v spare="$$spare" '{ print } !done && $$1 ~ /^spare_g[0-9][0-9]_[a-z0-9]+$$/ { line = $$0; sub(/^spare_g[0-9][0-9]_[a-z0-9]+/, spare, line); print line; done = 1 }' \
	  $(ECO2_LIST) > $(ECO2_LIST_DIR)/faults/marked.rst; \
	  { cat $(ECO2_USED); echo "$$spare"; } > $(ECO2_LIST_DIR)/faults/used_extra.txt
	@for fault in unmarked:"does not mark as used" marked:"as used that the used list does not name"; do \
	  name=$${fault%%:*}; reason=$${fault#*:}; \
	  if cmp -s $(ECO2_LIST) $(ECO2_LIST_DIR)/faults/$$name.rst; then \
	    echo "eco2-list-fault: the $$name copy equals the list"; exit 1; fi; \
	  if $(ECO2_LIST_USED) --check $(ECO2_LIST_DIR)/faults/$$name.rst > $(ECO2_LIST_DIR)/faults/$$name.log 2>&1; then \
	    cat $(ECO2_LIST_DIR)/faults/$$name.log; echo "eco2-list-fault: FAIL, the check passed the $$name list"; exit 1; fi; \
	  if ! grep -q "FAIL, .*$$reason" $(ECO2_LIST_DIR)/faults/$$name.log; then \
	    cat $(ECO2_LIST_DIR)/faults/$$name.log; echo "eco2-list-fault: FAIL, the $$name list failed for another reason"; exit 1; fi; \
	  echo "eco2-list-fault: $$name list refused: $$(grep -m1 "FAIL, .*$$reason" $(ECO2_LIST_DIR)/faults/$$name.log)"; \
	done
	@spare=$$(cat $(ECO2_LIST_DIR)/faults/extra_cell.txt); \
	if $(ECO2_LIST_RUN) --used $(ECO2_LIST_DIR)/faults/used_extra.txt --wired --check $(ECO2_LIST) > $(ECO2_LIST_DIR)/faults/wired.log 2>&1; then \
	  cat $(ECO2_LIST_DIR)/faults/wired.log; echo "eco2-list-fault: FAIL, the wiring check passed $$spare"; exit 1; fi; \
	if ! grep -q "FAIL, used cell $$spare drives no net outside its group" $(ECO2_LIST_DIR)/faults/wired.log; then \
	  cat $(ECO2_LIST_DIR)/faults/wired.log; echo "eco2-list-fault: FAIL, the extra used cell failed for another reason"; exit 1; fi; \
	echo "eco2-list-fault: extra used cell refused: $$(grep -m1 "FAIL, used cell $$spare" $(ECO2_LIST_DIR)/faults/wired.log)"
	@echo "eco2-list-fault: PASS, every stale list and the wrong used file failed the check"
