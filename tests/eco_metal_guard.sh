#!/bin/bash
# Guard of the metal-only ECO on the change lists of tests/cases
# Usage: tests/eco_metal_guard.sh DATABASE PLATFORM_TCL WORK_FOLDER
# A list named refuse_*.eco must be refused with the text of its
# "# refused:" line, and one named accept_*.eco must pass the guard.
set -u
cd "$(dirname "$0")/.."
if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE PLATFORM_TCL WORK_FOLDER"
    exit 1
fi
database=$1
platform=$2
work=$3
threads=${THREADS:-2}
for file in "$database" "$platform"; do
    if [ ! -f "$file" ]; then
        echo "eco_metal_guard: $file missing"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# One ECO session; the remaining arguments are its environment
session() {
    local log=$1
    shift
    env PLATFORM_TCL="$platform" THREADS="$threads" SDC_FILE=constraints/func.sdc "$@" \
        timeout 1200 openroad -no_splash -no_init -exit flow/eco_metal.tcl > "$log" 2>&1
}

verdict() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$1: $2"
}

# Change lists
refusals=0
acceptances=0
for list in tests/cases/refuse_*.eco tests/cases/accept_*.eco; do
    name=$(basename "$list" .eco)
    out=$work/$name
    mkdir -p "$out"
    session "$work/$name.log" OUT_DIR="$out" ECO_STEP=apply ECO_STOP=guard \
        ECO_IN="$database" ECO_CHANGES="$list"
    status=$?
    written=$(ls -A "$out")
    if [[ $name == refuse_* ]]; then
        refusals=$((refusals + 1))
        expected=$(sed -n 's/^# refused: //p' "$list")
        message=$(grep -m1 "eco_metal: refused: " "$work/$name.log")
        if [ -z "$expected" ]; then
            verdict FAIL "$name has no '# refused:' line"
        elif [ $status -eq 0 ] || [ -z "$message" ]; then
            verdict FAIL "$name was not refused (exit $status): $(tail -1 "$work/$name.log")"
        elif [[ $message != *"$expected"* ]]; then
            verdict FAIL "$name refused for another reason: $message"
        elif [ -n "$written" ]; then
            verdict FAIL "$name was refused but wrote $written"
        else
            verdict pass "$name refused: ${message#*eco_metal: refused: }"
        fi
    else
        acceptances=$((acceptances + 1))
        accepted=$(grep -m1 "eco_metal: guard passed" "$work/$name.log")
        if [ $status -ne 0 ] || [ -z "$accepted" ]; then
            verdict FAIL "$name was not accepted (exit $status): $(grep -m1 "eco_metal: refused" "$work/$name.log" || tail -1 "$work/$name.log")"
        elif [ -n "$written" ]; then
            verdict FAIL "$name stopped at the guard but wrote $written"
        else
            verdict pass "$name accepted: ${accepted#eco_metal: }"
        fi
    fi
done
if [ $refusals -lt 2 ] || [ $acceptances -lt 1 ]; then
    verdict FAIL "tests/cases holds $refusals lists to refuse and $acceptances to accept"
fi

# Cell comparison, on a copy with one spare a site to the right
cat > "$work/move.tcl" <<'TCL'
read_db $::env(ECO_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
write_db $::env(ECO_MOVED)
TCL
env ECO_IN="$database" ECO_MOVED="$work/moved.odb" timeout 600 \
    openroad -no_splash -no_init -exit "$work/move.tcl" > "$work/move.log" 2>&1
session "$work/compare_moved.log" OUT_DIR="$work" ECO_STEP=compare ECO_IN="$database" ECO_FINAL="$work/moved.odb"
status=$?
message=$(grep -m1 "cells of .* differ from the base" "$work/compare_moved.log")
if [ ! -f "$work/moved.odb" ]; then
    verdict FAIL "no moved copy: $(tail -1 "$work/move.log" | cut -c1-300)"
elif [ $status -eq 0 ] || [ -z "$message" ]; then
    verdict FAIL "the moved spare was not found (exit $status): $(tail -1 "$work/compare_moved.log")"
else
    verdict pass "moved copy: ${message#*eco_metal: }"
fi
session "$work/compare_same.log" OUT_DIR="$work" ECO_STEP=compare ECO_IN="$database" ECO_FINAL="$database"
status=$?
if [ $status -ne 0 ] || ! grep -q "cells of .* as in the base" "$work/compare_same.log"; then
    verdict FAIL "the database against itself (exit $status): $(tail -1 "$work/compare_same.log")"
else
    verdict pass "the database against itself: $(grep -m1 "as in the base" "$work/compare_same.log")"
fi

echo "eco_metal_guard: $passed passed, $failed failed"
[ $failed -eq 0 ]
