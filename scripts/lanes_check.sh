#!/usr/bin/env bash
# ===========================================================================
# lanes_check.sh : testbench at every accepted LANES value
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

out_dir=build/lanes_check
lanes_list="3 4 5 6"
threads=4
while (($#)); do
    case "$1" in
        --out)   out_dir=$2; shift 2 ;;
        --lanes) lanes_list=$2; shift 2 ;;
        *)       echo "usage: $0 [--out DIR] [--lanes \"3 4 5 6\"]" >&2; exit 2 ;;
    esac
done

for tool in python3 verilator make timeout; do
    command -v "$tool" >/dev/null || { echo "lanes_check: $tool not found" >&2; exit 1; }
done
for file in design.json tb/bps_tb.sv rtl/bps_pkg.sv model/make_cases.py sim/fakeram_256x64.sv \
            sim/fakeram7_64x256.sv tests/icg_model.v; do
    [[ -f $file ]] || { echo "lanes_check: $file missing" >&2; exit 1; }
done

# Port-visible latency from the specification's breakdown, section 7.1:
# 572 cycles outside the correlation addresses with the pair aligner, 572
# without it at four lanes (one more prologue cycle, one less in the last
# stage), plus ceil(496 / LANES) - 1 address cycles.
latency_figure() {
    echo $((572 + (496 + $1 - 1) / $1 - 1))
}

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
((${#runs[@]})) || { echo "lanes_check: no bench runs in design.json" >&2; exit 1; }
rtl_names=$(python3 -c 'import json, os; print(" ".join(os.path.basename(f) for f in json.load(open("design.json"))["files"]))')

mkdir -p "$out_dir"
summary="$out_dir/summary.txt"
printf "%-6s %-6s %-6s %-8s %-8s %s\n" LANES runs failed latency expected verdict > "$summary"
overall=0

for lanes in $lanes_list; do
    work="$out_dir/$lanes"
    rm -rf "$work"
    mkdir -p "$work/rtl" "$work/tests"

    # RTL copy with the package value changed
    cp rtl/*.sv "$work/rtl/"
    sed -i -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$work/rtl/bps_pkg.sv"
    grep -qE "localparam int LANES = $lanes;" "$work/rtl/bps_pkg.sv" \
        || { echo "lanes_check: LANES not set in the copy" >&2; exit 1; }

    # Cases for this value
    python3 model/make_cases.py --lanes "$lanes" --out "$work/tests/cases" > "$work/cases.log"

    # Bench build
    files=()
    for name in $rtl_names; do
        files+=("$work/rtl/$name")
    done
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j "$threads" --Mdir "$work/obj" \
            --top-module bps_tb -o bench \
            sim/fakeram_256x64.sv sim/fakeram7_64x256.sv tests/icg_model.v \
            "${files[@]}" tb/bps_tb.sv > "$work/build.log" 2>&1; then
        echo "lanes_check: LANES=$lanes build failed, see $work/build.log" >&2
        printf "%-6s %-6s %-6s %-8s %-8s %s\n" "$lanes" - - - - "FAIL build" >> "$summary"
        overall=1
        continue
    fi

    # Runs, from the copy so that tests/cases is its own
    failed=0
    measured=-
    expected=$(latency_figure "$lanes")
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
        log="$work/$name.log"
        status=0
        (cd "$work" && timeout 120 ./obj/bench $plusargs +period_ns=0.888) > "$log" 2>&1 || status=$?

        if [[ $plusargs == *test=latency* ]]; then
            # The bench holds the LANES = 3 figure, so other values are held
            # to the breakdown here, and only the latency mismatch is allowed.
            measured=$(sed -nE 's/^latency ([0-9]+) cycles.*/\1/p' "$log" | head -n 1)
            measured=${measured:--}
            others=$(grep -E "ERROR|BENCH FAIL" "$log" \
                     | grep -vE "search latency $expected cycles, specification gives [0-9]+" \
                     | grep -v "BENCH FAIL" || true)
            if ((status != 0)) || [[ $measured != "$expected" ]] || [[ -n $others ]] \
                    || ! grep -qE "BENCH (PASS|FAIL)" "$log"; then
                failed=$((failed + 1))
                echo "lanes_check: LANES=$lanes $name: latency $measured, expected $expected" >&2
            fi
            continue
        fi

        if ((status != 0)) || [[ $(grep -c "BENCH FAIL" "$log") -ne 0 ]] \
                || [[ $(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1) != "BENCH PASS" ]]; then
            failed=$((failed + 1))
            echo "lanes_check: LANES=$lanes $name failed, see $log" >&2
            grep -m 5 ERROR "$log" >&2 || true
        fi
    done

    verdict=PASS
    if ((failed)); then
        verdict=FAIL
        overall=1
    fi
    printf "%-6s %-6s %-6s %-8s %-8s %s\n" "$lanes" "${#runs[@]}" "$failed" "$measured" "$expected" "$verdict" >> "$summary"
done

cat "$summary"
if ((overall)); then
    echo "lanes_check: FAIL" >&2
    exit 1
fi
echo "lanes_check: PASS"
