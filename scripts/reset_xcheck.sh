#!/usr/bin/env bash
# ===========================================================================
# reset_xcheck.sh : four-state reset check of the RTL in Icarus
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Options
rtl_dir=rtl
out_dir=build/reset_xcheck
case_dir=tests/cases/egress
while (($#)); do
    case "$1" in
        --rtl)  rtl_dir=$2; shift 2 ;;
        --out)  out_dir=$2; shift 2 ;;
        --case) case_dir=$2; shift 2 ;;
        *)      echo "usage: $0 [--rtl DIR] [--out DIR] [--case DIR]" >&2; exit 2 ;;
    esac
done

# Tools and inputs
for tool in python3 yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "reset_xcheck: $tool not found" >&2; exit 1; }
done

rtl_files=$(python3 - "$rtl_dir" <<'PY'
import json, os, sys
files = json.load(open("design.json"))["files"]
print(" ".join(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")) for name in files))
PY
)
models="sim/fakeram_256x64.sv sim/fakeram7_64x256.sv tests/icg_model.v"
for file in $rtl_files $models tests/reset_xcheck_tb.sv "$case_dir/seg0_beats.hex" "$case_dir/seg0_expect.hex"; do
    [[ -f $file ]] || { echo "reset_xcheck: $file missing" >&2; exit 1; }
done

rm -rf "$out_dir"
mkdir -p "$out_dir"

# Flatten to plain Verilog
# Icarus parses neither the RTL's assignment patterns nor its concurrent
# assertion, so yosys elaborates the RTL and writes it back out. The SRAMs
# and the clock-gate cell stay boxes and get their models in Icarus. A write
# to one bit of a register array leaves a bit-wise mux, which Icarus does
# not know, so it is mapped to gates.
yosys -q -l "$out_dir/yosys.log" -p "
    read_verilog -sv -lib $models
    read_slang --top bps --ignore-assertions $rtl_files
    hierarchy -top bps
    proc
    bwmuxmap
    chformal -remove
    opt_clean
    write_verilog -noattr $out_dir/bps_flat.v
"

# Simulate
iverilog -g2012 -o "$out_dir/reset_xcheck.vvp" -s reset_xcheck_tb \
    "$out_dir/bps_flat.v" $models tests/reset_xcheck_tb.sv 2>&1 | tee "$out_dir/iverilog.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || exit 1

status=0
timeout 900 vvp -n "$out_dir/reset_xcheck.vvp" +case="$case_dir" > "$out_dir/sim.log" 2>&1 || status=$?
tail -n 25 "$out_dir/sim.log"
if ((status != 0)) || ! grep -qx "RESET XCHECK PASS" "$out_dir/sim.log" || grep -q "RESET XCHECK FAIL" "$out_dir/sim.log"; then
    echo "reset_xcheck: FAIL (exit $status)" >&2
    exit 1
fi
echo "reset_xcheck: PASS"
