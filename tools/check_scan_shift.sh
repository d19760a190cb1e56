#!/usr/bin/env bash
# Scan shift simulation in Poppy
set -uo pipefail

work=""
definition=""
seed=1
threads=4
trace=()
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        --netlist) trace+=(--netlist "$2"); shift 2 ;;
        --definition) definition=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *) echo "scan: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ -z "$work" ] || [ -z "$definition" ] || [ ${#trace[@]} -eq 0 ]; then
    echo "usage: check_scan_shift.sh --work DIR --netlist FILE... --definition FILE [--seed N] [--threads N]" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")/.." && pwd)

# Find the kit's cell models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*.v)
if [ ! -e "${models[0]}" ]; then
    echo "scan: no cell models in $cells" >&2
    exit 1
fi

# Trace the chains, check them against the definition and write the testbench setup
# Exit 3 means the netlist and the definition disagree. The chains are still shifted, to show what they do.
rm -rf "$work" && mkdir -p "$work"
echo "scan: chains defined in $definition"
${PYTHON:-python3} "$here/tests/scan/scan_chains.py" "${trace[@]}" $(printf -- '--cells %s ' "${models[@]}") \
    --definition "$definition" --setup "$work/scan_setup.svh" --copy-dir "$work/netlists"
traced=$?
if [ "$traced" -ne 0 ] && [ "$traced" -ne 3 ]; then
    echo "scan: FAIL, the chains could not be traced"
    exit 1
fi

# Shift from an unknown state with the cells' timing checks off
log=$work/simulation.log
timeout 300 poppy sim -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
    $(printf -- '-v %s ' "${models[@]}") -f "$work/netlists/netlists.f" +incdir+"$work" \
    "$here/tests/scan/scan_shift_tb.sv" --top scan_shift_tb +seed="$seed" 2>&1 | tee "$log" \
    | awk '/^(scan|SCAN)/ {print; fflush(); next} /[Ee][Rr][Rr][Oo][Rr]/ && errors++ < 10 {print; fflush()}'
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
    echo "scan: FAIL, the shift simulation failed (simulator exit $status, log $log)"
    exit 1
fi
if [ "$traced" -ne 0 ]; then
    echo "scan: FAIL, the netlist differs from the chain definition"
    exit 1
fi
echo "scan: PASS, every chain shifts as defined"
