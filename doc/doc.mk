# PIN MAP
# The map is read from the final DEF as it stands, so run `make final` first.
# The target does not depend on the DEF, which would start the layout flow.
FLOW_DIR ?= build/flow
PIN_MAP_DEF ?= $(FLOW_DIR)/final/dpd_adapter.def
PIN_MAP_DIR := build/pin_map
PIN_MAP ?= python3 scripts/pin_map.py
PIN_MAP_OUT ?= doc/pin_map.rst

.PHONY: pin-map pin-map-check

pin-map:
	$(PIN_MAP) --def $(PIN_MAP_DEF) --out $(PIN_MAP_OUT)

# FAILURE TEST
# A copy of the DEF cut in half must be refused, and the map left alone.
pin-map-check:
	@test -f $(PIN_MAP_DEF) || { echo "pin-map-check: no DEF at $(PIN_MAP_DEF)"; exit 1; }
	@mkdir -p $(PIN_MAP_DIR)
	@head -c $$(( $$(stat -c %s $(PIN_MAP_DEF)) / 2 )) $(PIN_MAP_DEF) > $(PIN_MAP_DIR)/truncated.def
	@rm -f $(PIN_MAP_DIR)/truncated.rst
	@if $(PIN_MAP) --def $(PIN_MAP_DIR)/truncated.def --out $(PIN_MAP_DIR)/truncated.rst; then \
		echo "pin-map-check: FAIL, the truncated DEF was read"; exit 1; fi
	@test ! -f $(PIN_MAP_DIR)/truncated.rst || { echo "pin-map-check: FAIL, a map was written"; exit 1; }
	@echo "pin-map-check: PASS, the truncated DEF was refused"
