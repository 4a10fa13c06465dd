#!/bin/bash
# Figures of the rebank note from the bench logs and the final database
# Usage: tests/rebank_figures.sh BENCH_OUT FLOW_OUT
# BENCH_OUT is the --out folder of 'signoff run ... --only lock,design,bench',
# FLOW_OUT a build folder with 6_final.odb, 6_final.spef and platform/.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: tests/rebank_figures.sh BENCH_OUT FLOW_OUT"
    echo "FAIL"
    exit 1
fi
bench=$(realpath -m "$1/bench")
flow=$(realpath -m "$2")
cd "$root"

for file in "$flow/6_final.odb" "$flow/6_final.spef" "$flow/platform/platform.tcl"; do
    [ -s "$file" ] || { echo "rebank: no $file"; echo "FAIL"; exit 1; }
done

# Bench
tclsh tests/rebank/bench_figures.tcl "$bench" design.json || { echo "FAIL"; exit 1; }

# Bank read paths at SS
log=$(mktemp /tmp/rebank_paths.XXXXXX)
PLATFORM_TCL=$flow/platform/platform.tcl REBANK_DB=$flow/6_final.odb REBANK_SPEF=$flow/6_final.spef \
    openroad -no_splash -no_init -exit -threads 1 tests/rebank/bank_paths.tcl > "$log" 2>&1
status=$?
banks=$(grep '^rebank: bank ' "$log")
if [ $status -ne 0 ] || [ "$(echo "$banks" | grep -c .)" -ne 8 ]; then
    grep '^rebank: FAIL\|ERROR' "$log" | head -5
    echo "rebank: the bank paths did not run (log $log)"
    echo "FAIL"
    exit 1
fi
rm -f "$log"
echo "$banks"

# The clock-to-output rests on the SRAM's typical-only view with the
# constraints' 10% derate, so every bank figure is an estimate.
echo "$banks" | sort -k13,13 -g | awk '
    NR == 1 { worst = $0 }
    { best = $0 }
    END {
        print "rebank: worst bank (estimate) " substr(worst, 9)
        print "rebank: best bank (estimate)  " substr(best, 9)
    }'
echo "PASS"
