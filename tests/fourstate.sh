#!/bin/sh
# Four-state run of the RTL in Icarus Verilog: no control output unknown after reset
# Usage: tests/fourstate.sh [RTL_DIR]   (from the project's root; RTL_DIR defaults to rtl)
# FOURSTATE_OUT moves the build folder from build/tb/fourstate
set -u
rtl=${1:-rtl}
out=${FOURSTATE_OUT:-build/tb/fourstate}
mkdir -p "$out"

iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    "$rtl"/mailbox_pkg.sv $(ls "$rtl"/*.sv | grep -v '/mailbox_pkg.sv$') \
    sim/fakeram_256x64.v sim/fakeram7_256x32.v $(ls sim/ICGx1_ASAP7_75t_R.v 2>/dev/null) \
    tb/fourstate_tb.sv > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    cat "$out/compile.log"
    echo "0 passed, 1 failed"
    exit 1
fi

vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
cat "$out/run.log"
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$closing" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
case "$closing" in
    *" 0 failed") exit 0 ;;
    *) exit 1 ;;
esac
