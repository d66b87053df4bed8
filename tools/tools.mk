# Tool commands for the Makefile

# Synthesis: tools/synth.tcl LEVEL OUTDIR RTL_FILES..
SYNTHESIS = gatesyn tools/synth.tcl

# Synthesis of an ECO's own gate module: tools/gates.tcl TOP OUTDIR SOURCES..
GATE_SYNTHESIS = gatesyn tools/gates.tcl
GATE_SYNTHESIS_SCRIPT = tools/gates.tcl

# Place and route: one stage script per call, LEVEL and CORNER from the environment
LAYOUT = laypnr -exit

# Equivalence of a level's netlist with its RTL
EQUIVALENCE = python3 tools/equivalence.py

# Register-by-register proof of two netlists of the top:
# --golden NETLIST --candidate NETLIST --liberty LIB.. --threads N --work DIR
REGISTER_PROOF = python3 tools/equivalence.py registers
REGISTER_PROOF_SCRIPT = tools/equivalence.py

# Bench in both simulators
BENCH = bash tools/run_bench.sh

# Power bench (idle and half rate) in both simulators; with "fails", its bad inputs
POWER_BENCH = bash tools/run_power_bench.sh
