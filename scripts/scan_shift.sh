#!/bin/bash
set -euo pipefail

netlist=$1
output=$2
models=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$output"
rm -f "$output"/chains.txt "$output"/netlist.v "$output"/scan_shift.vvp

# CHAINS
# Lengths and inversions are traced in the netlist, apart from the simulation. A chain that
# cannot be traced gets no line, so the testbench fails it.
trace_status=0
SCAN_NETLIST=$netlist CHAIN_FILE=$output/chains.txt \
    openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift_chains.tcl > "$output"/chains.log 2>&1 || trace_status=$?
grep '^scan_shift_chains' "$output"/chains.log || tail -5 "$output"/chains.log

# CELL NAMES
# The kit has Verilog models for its R cells only. L, SL and R cells of one name have the
# same function, so every cell but the scan flip-flops is read under its R name.
sed -E '/^ +SDF/! s/^( +[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$output"/netlist.v

# COMPILE
# Icarus reports path delays in the kit's sequential models as unsupported. They belong to
# cells that the netlist does not use, so those lines are left out of the listing.
if ! iverilog -g2012 -s scan_shift_tb -o "$output"/scan_shift.vvp \
        tb/scan_shift_tb.sv sim/scan_flops.sv sim/fakeram7_128x64.sv sim/fakeregfile_32x46.sv \
        "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v "$models"/empty.v \
        "$output"/netlist.v > "$output"/compile.log 2>&1; then
    grep -v sorry "$output"/compile.log | head -20
    echo "scan shift: FAIL (the netlist does not compile)"
    exit 1
fi

# SHIFT
simulation_status=0
timeout 1200 vvp -n "$output"/scan_shift.vvp +chains="$output"/chains.txt \
    > "$output"/simulation.log 2>&1 || simulation_status=$?
grep -E '^(chain|scan shift)' "$output"/simulation.log || tail -5 "$output"/simulation.log

if [ "$trace_status" -ne 0 ] || [ "$simulation_status" -ne 0 ] || ! grep -q '^scan shift: PASS' "$output"/simulation.log; then
    exit 1
fi
