# Tool commands of the flow. The Makefile and the flow scripts name only the
# variables below, so that another synthesis or layout tool can take a step
# by changing this file.

FLOW_THREADS ?= 8

# Synthesis: script, then its words (top, output folder, SDC, RTL files).
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Floorplan, grid and placement: OpenROAD's Tcl commands, one script a stage.
PNR := laypnr -threads $(FLOW_THREADS) -exit

# Options of the layout tool's own, which the flow scripts take from here.
export PNR_HOOKS := tools/pnr_hooks.tcl

# Messages that stop the flow although the tools only warn: a constraint that
# matches nothing, the gaps that check_setup finds (unconstrained endpoints,
# ports without delays, unclocked registers), and global routes over capacity
# (GRT-9010), which the router reports and goes on from while free tracks
# remain.
SYNTH_LOG_FAILURES := 'SDC-002'
PNR_LOG_FAILURES := 'STA-036[0-9]\]|STA-0471\]|^Warning: There (is|are) |GRT-9010'

# Pictures and DEF reading for the checks.
LAYOUT_VIEWER := openroad -threads $(FLOW_THREADS) -exit

# The GDS merge runs in KLayout's Python module.
LAYOUT_PYTHON := $(PYTHON_EXE)

SIGNOFF := signoff
