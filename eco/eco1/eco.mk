# ECO 1: SKIPPED-UPDATE COUNTS (RELEASE 1.1)
# Release 1.0's files stay as they are. The RTL and bench changes of this
# ECO are patches that are applied to a copy under build/eco1/src; the copy
# is synthesized with 1.0's script and settings, and the layout change is a
# scripted stage on 1.0's final database.

ECO1          := eco/eco1
ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(ECO1)/rtl.patch $(wildcard $(ECO1)/bench.patch $(ECO1)/checks.patch)
ECO1_RTL       = $(addprefix $(ECO1_SRC)/,$(FLOW_RTL))
ECO1_SYNTH    := $(ECO1_DIR)/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/dpd_adapter.v

.PHONY: eco1-src eco1-synth

# PATCHED COPY
# The RTL, the bench, the unit benches and the gate and reset checks are
# copied and patched. The copy is made again when a patch or a copied file
# changes.
ECO1_TESTS  := tests/unit tests/gates tests/xcheck
ECO1_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh $(addsuffix /*,$(ECO1_TESTS))))

$(ECO1_SRC)/inputs.sha256: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_COPIED)

$(ECO1_SRC)/.done: $(ECO1_SRC)/inputs.sha256
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests $@
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb $(ECO1_SRC)/
	@cp -r $(ECO1_TESTS) $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "$(ECO1_SRC): RTL and bench of release 1.1, patched from $(ECO1_PATCHES)"

eco1-src: $(ECO1_SRC)/.done

# SYNTHESIS OF THE PATCHED RTL
# 1.0's synthesis script and constraints; the netlist is the reference of the
# ECO's equivalence proof.
$(ECO1_SYNTH)/inputs.sha256: FORCE | $(ECO1_SRC)/.done
	@$(STAMP) $@ $(ECO1_RTL) tools/synth.tcl $(FLOW_SDC)

$(ECO1_NETLIST): $(ECO1_SYNTH)/inputs.sha256
	@rm -f $@
	$(call flow_stage,$(ECO1_SYNTH),$(call SYNTH_RUN,$(ECO1_SYNTH),$(THREADS),$(ECO1_RTL)))
	python3 scripts/cell_table.py $(ECO1_SYNTH)/dpd_adapter_hier.v $(ECO1_SYNTH)/cell_usage.txt -o $(ECO1_SYNTH)/cells.txt

eco1-synth: $(ECO1_NETLIST)
-include eco/eco1/bench.mk
