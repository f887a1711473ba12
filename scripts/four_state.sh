#!/bin/bash
# Four-state simulation of the top with Icarus
#
# Compiles the RTL, the macro models and the kit's clock gate cell, runs
# tests/four_state_tb.sv, and fails unless the bench prints PASS. Extra
# arguments go to the simulation (+skip_reset shows the check failing).
set -eu
cd "$(dirname "$0")/.."
out=${BUILD:-build}/four_state
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
echo "four_state: compiling"
iverilog -g2012 -o "$out/sim" -s four_state_tb "$cells" rtl/models/*.sv $rtl tests/four_state_tb.sv
echo "four_state: running"
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "^four_state: PASS" "$out/sim.log"
