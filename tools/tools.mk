# Tool commands of each step

# Synthesis: gatesyn runs tools/synth.tcl, which pins itself to 4 threads
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Floorplan, grid, scan swap and placement: laypnr runs the OpenROAD stages
# of flow/, one process a stage. Placement runs take 8 threads.
PNR := laypnr
PNR_RUN = $(PNR) -exit
PNR_THREADS := 8

# Estimate hook of the top's layout stages, which flow/prx_top/wires.tcl
# sources: laypnr's estimates then foretell extraction from the rules.
PNR_HOOKS := tools/hooks/estimate.tcl
PNR_HOOK_ENV := PRX_ESTIMATE_HOOK=tools/hooks/estimate.tcl

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Versions, which take part in every stamp so that a new tool redoes its steps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1) / $(shell $(PNR) --version 2>&1 | head -1)
