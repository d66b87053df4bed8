# Tool commands for the Makefile

# Synthesis: tools/synth.tcl LEVEL OUTDIR RTL_FILES..
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route: one stage script per call, LEVEL and CORNER from the environment
LAYOUT = laypnr -exit

# Equivalence of the lane's placed netlist with its RTL
EQUIVALENCE = python3 tools/equivalence.py
BENCH = bash tools/run_bench.sh
