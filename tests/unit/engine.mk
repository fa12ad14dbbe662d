ENGINE_DIR   := build/engine
ENGINE_LANES ?= 4
ENGINE_SWEEP := 1 2 3 4 5 6

# The kit's clock-gating cell, as instantiated by dpd_clock_gate
ENGINE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ENGINE_SOURCES := rtl/dpd_clock_gate.sv macros/fakeregfile_128x64.sv rtl/dpd_matrix_bank.sv \
                  rtl/dpd_lane.sv rtl/dpd_gain.sv rtl/dpd_hub.sv rtl/dpd_coef.sv \
                  rtl/dpd_sequencer.sv tests/unit/engine_tb.sv
ENGINE_MODEL   := $(wildcard model/*.py)

# CASES
# name | trace | plusargs
ENGINE_CASES := workload silent lambda_change throttle stop init

engine_trace_workload      := workload
engine_trace_silent        := silent
engine_trace_lambda_change := lambda_change
engine_trace_throttle      := workload
engine_trace_stop          := workload
engine_trace_init          := init

engine_args_workload      := +case=workload +ready=90 +applied=0
engine_args_silent        := +case=silent +ready=60
engine_args_lambda_change := +case=lambda_change +ready=75 +applied=8
engine_args_throttle      := +case=workload +throttle=1352 +updates=40
engine_args_stop          := +case=workload +stop=300 +ready=80
engine_args_init          := +case=workload +init_at=100 +applied=196

.PHONY: unit-engine unit-engine-cases unit-engine-sweep unit-engine-narrowing unit-engine-faults

unit-engine: unit-engine-cases unit-engine-sweep unit-engine-narrowing unit-engine-faults

# TRACES
$(ENGINE_DIR)/%.trace: $(ENGINE_MODEL)
	@mkdir -p $(ENGINE_DIR)
	python3 model/dpd_model.py --case $* --trace $@ > $@.log

# The model has no named case with INIT, so this one writes CTRL = RUN | INIT
# at sample 100 of block 0 of the workload through the model's own API.
$(ENGINE_DIR)/init.trace: $(ENGINE_MODEL)
	@mkdir -p $(ENGINE_DIR)
	cd model && python3 -c 'import sys, dpd_cases, dpd_model; \
	case = dpd_cases.CASES["workload"](); case.schedule = [(0, 100, 0x01, 3)]; \
	stream = open(sys.argv[1], "w"); \
	dpd_model.run_case(case, observers=[dpd_model.TraceWriter(stream)]); stream.close()' \
	$(abspath $@)

# BUILD
$(ENGINE_DIR)/engine.f: tests/unit/engine.mk
	@mkdir -p $(ENGINE_DIR)
	@test -f $(ENGINE_CELLS) || { echo "missing $(ENGINE_CELLS) (FLOW_HOME)"; exit 1; }
	printf '%s\n' $(ENGINE_CELLS) $(ENGINE_SOURCES) > $@

$(ENGINE_DIR)/lanes%/Vengine_tb: $(ENGINE_SOURCES) $(ENGINE_DIR)/engine.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module engine_tb -GLANES=$* -Mdir $(ENGINE_DIR)/lanes$* \
	  -f $(ENGINE_DIR)/engine.f > $(ENGINE_DIR)/lanes$*.build.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/lanes$*.build.log; exit 1; }

# RUNS
# The simulator of the tool settings (SIM_RUN: file list, top, seed) runs the
# cases at the bench's own LANES = 4, and Verilator everything else, the lane
# sweep always. A run passes only if it exits 0 and its log holds the pass
# line.
ENGINE_SEED ?= 1

ifneq ($(SIM_RUN),)
engine_sim_lanes := 4
endif

# engine_run: runner (sim or vl), LANES, trace, plusargs, log
engine_run = timeout 900 $(if $(filter sim,$(1)),$(call SIM_RUN,$(ENGINE_DIR)/engine.f,engine_tb,$(ENGINE_SEED)),$(ENGINE_DIR)/lanes$(2)/Vengine_tb) \
             +trace=$(3) $(4) > $(5) 2>&1
engine_needs = $(if $(filter sim,$(1)),$(ENGINE_DIR)/engine.f,$(ENGINE_DIR)/lanes$(2)/Vengine_tb)

# engine_case: log name, case, runner, LANES
define engine_case
$(ENGINE_DIR)/$(1).log: $$(call engine_needs,$(3),$(4)) $(ENGINE_DIR)/$$(engine_trace_$(2)).trace
	@rm -f $$@
	$$(call engine_run,$(3),$(4),$(ENGINE_DIR)/$$(engine_trace_$(2)).trace,$$(engine_args_$(2)),$$@.run) \
	  || { tail -20 $$@.run; exit 1; }
	@grep -q '^ENGINE UNIT PASS' $$@.run || { tail -20 $$@.run; exit 1; }
	@grep '^engine bench' $$@.run
	@mv $$@.run $$@
endef

engine_runner := $(if $(filter $(ENGINE_LANES),$(engine_sim_lanes)),sim,vl)

$(foreach c,$(ENGINE_CASES),$(eval $(call engine_case,$(c)_lanes$(ENGINE_LANES),$(c),$(engine_runner),$(ENGINE_LANES))))
$(foreach l,$(ENGINE_SWEEP),$(eval $(call engine_case,sweep_lanes$(l),workload,vl,$(l))))

unit-engine-cases: $(foreach c,$(ENGINE_CASES),$(ENGINE_DIR)/$(c)_lanes$(ENGINE_LANES).log)

unit-engine-sweep: $(foreach l,$(ENGINE_SWEEP),$(ENGINE_DIR)/sweep_lanes$(l).log)

# NARROWING CASE
# The rounding and saturation of every narrowing in the lane and the hub,
# called on vectors that the model writes at build time. The case runs on the
# simulator of the tool settings and on Verilator at the design's two lanes.
NARROWING_VECTORS := $(ENGINE_DIR)/narrowing.vec
NARROWING_LANES   := 2

$(NARROWING_VECTORS): tests/unit/narrowing_vectors.py model/dpd_fixed.py
	@mkdir -p $(ENGINE_DIR)
	python3 tests/unit/narrowing_vectors.py --out $@

# narrowing_run: runner (sim or vl), file list, Verilator binary, log
narrowing_run = timeout 120 $(if $(filter sim,$(1)),$(call SIM_RUN,$(2),engine_tb,$(ENGINE_SEED)),$(3)) \
                +vectors=$(NARROWING_VECTORS) > $(4) 2>&1

# narrowing_case: log name, runner, LANES
define narrowing_case
$(ENGINE_DIR)/$(1).log: $$(call engine_needs,$(2),$(3)) $(NARROWING_VECTORS)
	@rm -f $$@
	$$(call narrowing_run,$(2),$(ENGINE_DIR)/engine.f,$(ENGINE_DIR)/lanes$(3)/Vengine_tb,$$@.run) \
	  || { tail -20 $$@.run; exit 1; }
	@grep -q '^ENGINE UNIT PASS' $$@.run || { tail -20 $$@.run; exit 1; }
	@grep '^narrowing ' $$@.run
	@mv $$@.run $$@
endef

NARROWING_LOGS := $(ENGINE_DIR)/narrowing_lanes$(ENGINE_LANES).log
$(eval $(call narrowing_case,narrowing_lanes$(ENGINE_LANES),$(engine_runner),$(ENGINE_LANES)))
ifneq ($(ENGINE_LANES)-$(engine_runner),$(NARROWING_LANES)-vl)
NARROWING_LOGS += $(ENGINE_DIR)/narrowing_vl_lanes$(NARROWING_LANES).log
$(eval $(call narrowing_case,narrowing_vl_lanes$(NARROWING_LANES),vl,$(NARROWING_LANES)))
endif

unit-engine-narrowing: $(NARROWING_LOGS)

# NARROWING FAULTS
# Each run takes one saturation out of a copy of the lane or hub (SITE-pos,
# SITE-neg), or makes its rounding round half up (SITE-even), and passes only
# if the narrowing case fails on vectors of that kind at that site. u and the
# coefficient sum have no rounding, so the even fault of w is in the lane's
# delta.
NARROWING_FAULTS := t-pos t-neg t-even u-pos u-neg P-pos P-neg P-even g-pos g-neg g-even \
                    w-pos w-neg w-even w_hi-pos w_hi-neg w_hi-even pi-pos pi-neg pi-even \
                    p-pos p-neg p-even
FAULT_DIR := $(ENGINE_DIR)/faults

# Without the simulator of the tool settings every fault builds its own
# Verilator model at one lane.
fault_build = $(if $(SIM_RUN),true,verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
              -Wno-SPECIFYIGN --top-module engine_tb -GLANES=1 -Mdir $(1)/obj -f $(1)/engine.f > $(1)/build.log 2>&1)
fault_runner = $(if $(SIM_RUN),sim,vl)

$(FAULT_DIR)/%.log: $(NARROWING_VECTORS) $(ENGINE_DIR)/engine.f tests/unit/narrowing_faults.py \
                    rtl/dpd_lane.sv rtl/dpd_hub.sv
	@rm -rf $(FAULT_DIR)/$* && mkdir -p $(FAULT_DIR)/$*
	@python3 tests/unit/narrowing_faults.py patch --fault $* --list $(ENGINE_DIR)/engine.f \
	  --out $(FAULT_DIR)/$* > $(FAULT_DIR)/$*/patch.log
	@status=0; $(call fault_build,$(FAULT_DIR)/$*) && \
	  $(call narrowing_run,$(fault_runner),$(FAULT_DIR)/$*/engine.f,$(FAULT_DIR)/$*/obj/Vengine_tb,$(FAULT_DIR)/$*/run.log) \
	  || status=$$?; \
	  python3 tests/unit/narrowing_faults.py verdict --fault $* --log $(FAULT_DIR)/$*/run.log \
	  --status $$status > $@.part; result=$$?; cat $@.part; [ $$result -eq 0 ] && mv $@.part $@

unit-engine-faults: $(foreach f,$(NARROWING_FAULTS),$(FAULT_DIR)/$(f).log)
