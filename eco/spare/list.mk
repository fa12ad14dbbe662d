# SPARE CELL LIST AND PICTURE
# Both read release 1.2's final DEF as it stands and do not depend on it,
# which would start the layout flow: run `make spare-layout` first.
SPARE_DIR          ?= build/spare
SPARE_LIST         ?= doc/spare_cells.rst
SPARE_LIST_DEF     ?= $(SPARE_DIR)/flow/final/dpd_adapter.def
SPARE_LIST_DIR     ?= $(SPARE_DIR)/list
SPARE_PICTURE      ?= runs/spare_groups.png
SPARE_LIST_LEFS     = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_LIST_RUN      = python3 eco/spare/spare_list.py --def $(SPARE_LIST_DEF) --lef $(SPARE_LIST_LEFS)

.PHONY: spare-list spare-list-check spare-list-fault spare-picture

spare-list:
	$(SPARE_LIST_RUN) --out $(SPARE_LIST)

spare-list-check:
	$(SPARE_LIST_RUN) --check $(SPARE_LIST)

# STALE LIST FAULTS
# Copies of the committed list with the first group moved by 1 um, the
# first group dropped and a group added must each fail the check, and for
# its own reason.
spare-list-fault:
	@test -f $(SPARE_LIST) || { echo "spare-list-fault: no list at $(SPARE_LIST)"; exit 1; }
	@rm -rf $(SPARE_LIST_DIR)/faults && mkdir -p $(SPARE_LIST_DIR)/faults
	@awk '!done && $$1 ~ /^spare_g[0-9][0-9]$$/ { match($$0, /[0-9]+\.[0-9]+/); x = substr($$0, RSTART, RLENGTH); \
	  $$0 = substr($$0, 1, RSTART - 1) sprintf("%.3f", x + 1) substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	  $(SPARE_LIST) > $(SPARE_LIST_DIR)/faults/moved.rst
	@awk '!done && $$1 ~ /^spare_g[0-9][0-9]$$/ { done = 1; next } 1' $(SPARE_LIST) > $(SPARE_LIST_DIR)/faults/dropped.rst
	@awk '{ print } !done && $$1 ~ /^spare_g[0-9][0-9]$$/ { sub(/^spare_g[0-9][0-9]/, "spare_g99"); print; done = 1 }' \
	  $(SPARE_LIST) > $(SPARE_LIST_DIR)/faults/added.rst
	@for fault in moved:differs dropped:lacks added:"not in the DEF"; do \
	  name=$${fault%%:*}; reason=$${fault#*:}; \
	  if cmp -s $(SPARE_LIST) $(SPARE_LIST_DIR)/faults/$$name.rst; then \
	    echo "spare-list-fault: the $$name copy equals the list"; exit 1; fi; \
	  if $(SPARE_LIST_RUN) --check $(SPARE_LIST_DIR)/faults/$$name.rst > $(SPARE_LIST_DIR)/faults/$$name.log 2>&1; then \
	    cat $(SPARE_LIST_DIR)/faults/$$name.log; echo "spare-list-fault: FAIL, the check passed the $$name list"; exit 1; fi; \
	  if ! grep -q "FAIL, .*$$reason" $(SPARE_LIST_DIR)/faults/$$name.log; then \
	    cat $(SPARE_LIST_DIR)/faults/$$name.log; echo "spare-list-fault: FAIL, the $$name list failed for another reason"; exit 1; fi; \
	  echo "spare-list-fault: $$name list refused: $$(grep -m1 "FAIL, .*$$reason" $(SPARE_LIST_DIR)/faults/$$name.log)"; \
	done
	@echo "spare-list-fault: PASS, every stale list failed the check"

# PICTURE OF THE GROUPS
spare-picture:
	@mkdir -p $(SPARE_LIST_DIR) $(dir $(SPARE_PICTURE))
	python3 eco/spare/group_picture.py --def $(SPARE_LIST_DEF) --lef $(SPARE_LIST_LEFS) --svg $(SPARE_LIST_DIR)/spare_groups.svg
	convert $(SPARE_LIST_DIR)/spare_groups.svg -colors 32 $(SPARE_PICTURE)
	@size=$$(stat -c %s $(SPARE_PICTURE)); echo "spare-picture: $(SPARE_PICTURE), $$size bytes"; \
	  test $$size -lt 307200 || { echo "spare-picture: FAIL, $(SPARE_PICTURE) is over 300 KB"; exit 1; }
