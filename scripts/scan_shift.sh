#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh : scan shift simulation of a flow database
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Options
results=build/bps/results/asap7/bps/base
db=""
netlist=""
out_dir=build/scan_shift
seed=1
while (($#)); do
    case "$1" in
        --db)      db=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --out)     out_dir=$2; shift 2 ;;
        --seed)    seed=$2; shift 2 ;;
        *)         echo "usage: $0 [--db FILE.odb | --netlist FILE.v] [--out DIR] [--seed N]" >&2; exit 2 ;;
    esac
done
if [[ -z $db && -z $netlist ]]; then
    for stage in 6_final 3_place; do
        [[ -f $results/$stage.odb ]] && { db=$results/$stage.odb; break; }
    done
    [[ -n $db ]] || { echo "scan_shift: no 6_final.odb or 3_place.odb in $results: give --db" >&2; exit 1; }
fi

# Tools and inputs
tools="python3 verilator make c++ timeout"
[[ -n $db ]] && tools="$tools openroad"
for tool in $tools; do
    command -v "$tool" >/dev/null || { echo "scan_shift: $tool not found" >&2; exit 1; }
done
macros="sim/fakeram_256x64.sv sim/fakeram7_64x256.sv"
for file in ${db:-$netlist} $macros scripts/cell_models.py tests/scan_chains.py tests/scan_shift_tb.sv; do
    [[ -f $file ]] || { echo "scan_shift: $file missing" >&2; exit 1; }
done

# The flow's own results are never written here.
case "$(realpath -m "$out_dir")/" in
    "$(realpath -m "$results")"/*) echo "scan_shift: --out must lie outside $results" >&2; exit 2 ;;
esac

rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$SECONDS

# Netlist
# Taps, fillers and decaps have no function and stay out of the netlist.
if [[ -n $db ]]; then
    cat > "$out_dir/write_netlist.tcl" <<EOF
read_db $(realpath "$db")
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(realpath "$out_dir")/bps.v
EOF
    timeout 600 openroad -exit -no_init -threads 4 "$out_dir/write_netlist.tcl" > "$out_dir/openroad.log" 2>&1 || {
        tail -n 20 "$out_dir/openroad.log"; echo "scan_shift: FAIL netlist not written from $db" >&2; exit 1; }
    netlist=$out_dir/bps.v
    echo "scan_shift: netlist of $db"
else
    cp "$netlist" "$out_dir/bps.v"
    netlist=$out_dir/bps.v
    echo "scan_shift: netlist $netlist"
fi
[[ -s $netlist ]] || { echo "scan_shift: FAIL empty netlist" >&2; exit 1; }

# Cell models
macro_options=""
for file in $macros; do
    macro_options="$macro_options --macro $file"
done
python3 scripts/cell_models.py --netlist "$netlist" --models "$out_dir/cells.v" \
    --cells "$out_dir/cells.json" $macro_options

# Chain trace
# A broken chain still goes to simulation, so that its failure shows there
# too, but a netlist that cannot be read stops here.
structure=0
python3 tests/scan_chains.py --netlist "$netlist" --cells "$out_dir/cells.json" \
    --header "$out_dir/scan_chains.svh" || structure=$?
if ((structure > 1)) || [[ ! -s $out_dir/scan_chains.svh ]]; then
    echo "scan_shift: FAIL chains could not be traced" >&2
    exit 1
fi

# Build
# The flat netlist takes a few minutes to compile, and about 1 GB.
timeout 1800 verilator --binary --timing -j 4 --build-jobs 4 --threads 1 \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module scan_shift_tb -Mdir "$out_dir/obj" +incdir+"$out_dir" \
    "$netlist" "$out_dir/cells.v" $macros tests/scan_shift_tb.sv > "$out_dir/verilator.log" 2>&1 || {
    grep -E '^%Error' "$out_dir/verilator.log" | head -n 20
    echo "scan_shift: FAIL testbench did not build (see $out_dir/verilator.log)" >&2
    exit 1
}

# Simulate
# Every flop starts from a random state, so that only shifted data can match.
status=0
timeout 600 "$out_dir/obj/Vscan_shift_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$out_dir/sim.log" 2>&1 || status=$?
grep -v '^- ' "$out_dir/sim.log"
elapsed=$((SECONDS - start))
failures=""
if ((status != 0)) || ! grep -qx "SCAN SHIFT PASS" "$out_dir/sim.log" || grep -q "SCAN SHIFT FAIL" "$out_dir/sim.log"; then
    failures="$failures simulation (exit $status)"
fi
((structure == 0)) || failures="$failures chain structure"
if [[ -n $failures ]]; then
    echo "scan_shift: FAIL$failures (${elapsed} s)" >&2
    exit 1
fi
echo "scan_shift: PASS (${elapsed} s)"
