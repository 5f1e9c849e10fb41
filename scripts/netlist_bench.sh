#!/bin/bash
# ============================================================================
# netlist_bench.sh    The project's bench on the final netlist
# ============================================================================
# Usage: netlist_bench.sh NETLIST WORK [BROKEN_FLOP]
# Builds tb/pimc_tb.sv around NETLIST (the final netlist as scripts/scan_shift.py
# writes it for simulation, every cell as its RVT twin) with the kit's cell
# models, and runs every test of the bench at 889 ps. BROKEN_FLOP names one
# flip-flop whose D pin is tied low in a copy, to show that the check fails.
# BENCH_TB, BENCH_TESTS and BENCH_CASES take another bench, its tests and
# the folder of its cases (release 1.1's patched copy). Prints NETLIST BENCH
# PASS only when every test ends with BENCH PASS.

set -uo pipefail

netlist=$1
work=$2
broken=${3:-}
bench=${BENCH_TB:-tb/pimc_tb.sv}
tests=${BENCH_TESTS:-reset config paths workload errors modes load burst loop,drift,quiet depth random saturate}
cases_arg=""
[ -z "${BENCH_CASES:-}" ] || cases_arg="+cases=$BENCH_CASES"

fail() {
    echo "NETLIST BENCH FAIL $*"
    exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "netlist $netlist not found (make scan-shift writes it)"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v 2>/dev/null | grep -v _SEQ_)
[ "$(echo "$models" | wc -w)" -eq 4 ] || fail "expected four combinational model files under $cells"
mkdir -p "$work"

simulated=$netlist
if [ -n "$broken" ]; then
    simulated=$work/pimc_broken.v
    BROKEN="$broken" python3 - "$netlist" "$simulated" <<'PY' || fail "cannot break $broken"
import os, re, sys
text = open(sys.argv[1]).read()
name = "\\" + os.environ["BROKEN"] + " "
start = text.find(name)
if start < 0:
    sys.exit(f"{os.environ['BROKEN']} not in the netlist")
end = text.index(";", start)
span, count = re.subn(r"\.D\([^)]*\)", ".D(1'b0)", text[start:end], count=1)
if count != 1:
    sys.exit("no D pin")
open(sys.argv[2], "w").write(text[:start] + span + text[end:])
PY
fi

verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module pimc_tb --Mdir "$work/obj" -o bench "$bench" "$simulated" tb/macros/*.sv \
    $models "$cells/empty.v" "$cells/dff.v" tb/scan/scan_cells.v > "$work/build.log" 2>&1 \
    || fail "Verilator build failed, see $work/build.log"

failed=""
for test in $tests; do
    timeout 900 "$work/obj/bench" +test=$test $cases_arg +period_ns=0.889 > "$work/$test.log" 2>&1
    if grep -q '^BENCH PASS' "$work/$test.log"; then
        echo "netlist bench: $test passed, $(grep -m1 'mismatches' "$work/$test.log")"
    else
        echo "netlist bench: $test failed, see $work/$test.log"
        failed="$failed $test"
    fi
done
[ -z "$failed" ] || fail "in:$failed"
count=$(echo $tests | wc -w)
echo "NETLIST BENCH PASS $count of $count tests on $netlist"
