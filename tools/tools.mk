# TEAM TOOLS
# Each command line is called with $(call NAME,arguments). Other make files
# name only these variables, so a change of tool stays inside this file.

# SYNTHESIS: output folder, thread count, RTL files
SYNTH_RUN = gatesyn tools/synth.tcl $(1) $(2) $(3)

# PLACE AND ROUTE: script, thread count
PNR_RUN = laypnr -threads $(2) -exit $(1)

# SIMULATION: file list, top module, seed, thread count (optional)
SIM_RUN = poppy sim -f $(1) --top $(2) --seed $(3)$(if $(4), --threads $(4) --build-threads $(4))

# FAILURE LINES: grep patterns of the simulator's reports of $error, a failed
# assertion, $fatal and a compile error
SIM_FAILED = -e '^ERROR: ' -e '^FATAL: ' -e ': error: '

# GATE-LEVEL SIMULATION: file list, top module, seed, thread count (optional;
# no timing checks)
SIM_NETLIST_RUN = poppy sim -nospecify -f $(1) --top $(2) --seed $(3)$(if $(4), --threads $(4) --build-threads $(4))

# EQUIVALENCE: job file
EQUIV_RUN = eqcheck --config $(1)
