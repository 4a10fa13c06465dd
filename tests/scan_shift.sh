#!/bin/bash
# Scan shift simulation through every chain of a laid-out netlist
# Usage: tests/scan_shift.sh ODB_OR_NETLIST
#        tests/scan_shift.sh --self-test [ODB_OR_NETLIST]
# SCAN_SHIFT_OUT moves the build folder from build/scan-shift.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
input=${1:-}
if [ -z "$input" ] && [ $self_test -eq 1 ]; then
    input=$(ls -t "$root"/build/mailbox_engine/{3_place,4_cts,5_route,6_final}.odb 2>/dev/null | head -1)
fi
if [ -z "$input" ] || [ ! -s "$input" ]; then
    echo "scan_shift: no database or netlist '$input'"
    echo "FAIL"
    exit 1
fi
input=$(realpath "$input")
cd "$root"

out=$(realpath -m "${SCAN_SHIFT_OUT:-build/scan-shift}")
export SCAN_PLATFORM_TCL=${SCAN_PLATFORM_TCL:-$root/build/mailbox_engine/platform/platform.tcl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
openroad="openroad -no_splash -no_init -exit -threads 1"
mkdir -p "$out"

trace() {
    local design=$1
    local folder=$2
    mkdir -p "$folder"
    SCAN_INPUT=$design SCAN_OUT=$folder $openroad tests/scan/trace.tcl > "$folder/trace.log" 2>&1
    local status=$?
    grep -E '^scan_trace: (FAIL|PASS)' "$folder/trace.log"
    if [ $status -ne 0 ] && ! grep -q '^scan_trace: FAIL' "$folder/trace.log"; then
        tail -5 "$folder/trace.log"
    fi
    return $status
}

# Cell models
# The kit's own Verilog views are used, with changes made in a run-time copy
# of the sequential ones. Their clock gates are dropped in favour of
# sim/ICGx1_ASAP7_75t_R.v. Their timing sections are dropped too, and the
# delayed copies of each pin that the timing checks drove become the pins
# themselves, which halves the run time and leaves the function as it was.
# Every flop output gets 10 ps of delay (the views' 1ns/10ps time unit), so
# that a zero-delay clock tree cannot race the data it clocks. The views
# exist in RVT only, and LVT and SLVT cells share their function, so the
# netlist's L and SL cells are renamed to R in the simulation copy.
models() {
    local cells=$out/cells
    mkdir -p "$cells"
    awk '/^module ICG/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
        "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" |
        awk '/\/\/ Timing/ { skip = 1 } !skip { print } skip && /endspecify/ { skip = 0 }' |
        sed -E 's/\bdelayed_([A-Za-z0-9]+)/\1/g; s/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
        > "$cells/seq.v"
    local flop
    flop=$(awk '/^module SDFHx1_ASAP7_75t_R/,/^endmodule/' "$cells/seq.v")
    if ! grep -q 'buf #(0.01) (QN, int_fwire_IQN)' <<< "$flop" || grep -qE 'specify|delayed_' <<< "$flop"; then
        echo "scan_shift: the SDFH model could not be prepared"
        return 1
    fi
}

simulation_netlist() {
    sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g; s/\bICGx[0-9A-Za-z]+_ASAP7_75t_R\b/ICGx1_ASAP7_75t_R/g' "$1" > "$2"
}

compile() {
    local netlist=$1
    local folder=$2
    simulation_netlist "$netlist" "$folder/netlist_sim.v"
    iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb \
        tests/scan/scan_shift_tb.sv "$folder/netlist_sim.v" \
        "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        "$out/cells/seq.v" "$kit/empty.v" \
        sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
        > "$folder/compile.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        grep -v 'sorry: ifnone' "$folder/compile.log" | head -20
        echo "scan_shift: compilation failed"
    fi
    return $status
}

# Simulation, judged by the testbench's own last line
simulate() {
    local folder=$1
    local table=$2
    local log=$3
    shift 3
    vvp -n "$folder/scan_shift.vvp" +chain_table="$table" "$@" > "$log" 2>&1
    [ "$(grep -E '^(PASS|FAIL)$' "$log" | tail -1)" = "PASS" ]
}

netlist_of() {
    case "$1" in
        *.odb) echo "$2/netlist.v" ;;
        *) echo "$1" ;;
    esac
}

# Main check
if [ $self_test -eq 0 ]; then
    start=$SECONDS
    run=$out/run
    rm -rf "$run"
    echo "scan_shift: $input"
    if ! trace "$input" "$run"; then
        echo "FAIL"
        exit 1
    fi
    if ! models || ! compile "$(netlist_of "$input" "$run")" "$run"; then
        echo "FAIL"
        exit 1
    fi
    simulate "$run" "$run/chain_table.hex" "$run/simulation.log"
    status=$?
    grep -E '^(chain|scan_shift:|[0-9]+ passed)' "$run/simulation.log"
    echo "scan_shift: $((SECONDS - start)) s"
    if [ $status -ne 0 ]; then
        echo "FAIL"
        exit 1
    fi
    echo "PASS"
    exit 0
fi

# Self-test
# Every corrupted copy must make the check fail, for the stated reason.
start=$SECONDS
folder=$out/self-test
rm -rf "$folder"
mkdir -p "$folder"
passed=0
failed=0
verdict() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "self-test $2: failed as required"
    else
        failed=$((failed + 1))
        echo "self-test $2: NOT DETECTED"
    fi
}

echo "self-test: corrupting copies of $input"

# The flow may rewrite its databases meanwhile, and every case must see the
# same design, so a copy is taken first.
snapshot=$folder/design.${input##*.}
cp "$input" "$snapshot"
input=$snapshot
if ! trace "$input" "$folder/good" > "$folder/good.out"; then
    cat "$folder/good.out"
    echo "self-test: the uncorrupted design fails its own trace, so nothing can be shown"
    echo "0 passed, 1 failed"
    echo "FAIL"
    exit 1
fi
good_netlist=$(netlist_of "$input" "$folder/good")

# Structural cases
# Each copy is built and traced in the background, three at a time. The
# clock-cut copy is built here as well, and its trace must pass.
declare -A expected=(
    [si_swap]="chain lengths run from"
    [si_tied]="is broken after"
    [si_fork]="forks after"
    [loop]="which is already on chain"
    [sync_end]="ends on synchronizer first stage"
    [sync_renamed]="which is not a named synchronizer first stage"
    [se_tied]="SE pins are not driven by scan_en"
    [plain_flop]="registers are not scan flops"
    [spare_used]="registers are not scan flops"
    [port_missing]="scan_in ports, expected 16"
    [latch_high]="registers are not scan flops"
    [clock_cut]=""
)
cases="si_swap si_tied si_fork loop sync_end sync_renamed se_tied plain_flop spare_used port_missing latch_high clock_cut"

structural_case() {
    local case=$1
    local copy=$folder/$case.v
    if [ "$case" = port_missing ]; then
        copy=$folder/$case.odb
    fi
    if ! SCAN_INPUT=$input SCAN_CHAINS=$folder/good/chains.txt SCAN_CASE=$case SCAN_COPY=$copy \
        $openroad tests/scan/corrupt.tcl > "$folder/$case.corrupt.log" 2>&1; then
        echo build > "$folder/$case.status"
        return
    fi
    trace "$copy" "$folder/$case" > "$folder/$case.out"
    echo $? > "$folder/$case.status"
}
for case in $cases; do
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n
    done
    structural_case $case &
done
wait

clock_trace=1
for case in $cases; do
    status=$(cat "$folder/$case.status")
    if [ "$status" = build ]; then
        tail -3 "$folder/$case.corrupt.log"
        verdict 1 "$case (the copy could not be built)"
        continue
    fi
    grep '^corrupt:' "$folder/$case.corrupt.log"
    if [ "$case" = clock_cut ]; then
        clock_trace=$status
        continue
    fi
    message=${expected[$case]}
    grep 'FAIL' "$folder/$case.out" | head -3
    [ "$status" -ne 0 ] && grep -q "$message" "$folder/$case.out"
    verdict $? "$case (trace must report '$message')"
done

# Simulation cases
# The clock-cut copy keeps its structure, so the trace must pass it and the
# simulation must fail it. Wrong parity and wrong length come from an edited
# chain table of the good netlist. In each run the edited chain must fail and
# every other chain must stay free of mismatches.
if ! models; then
    echo "FAIL"
    exit 1
fi
compile "$good_netlist" "$folder/good" &
good_job=$!
compile "$folder/clock_cut.v" "$folder/clock_cut" &
clock_job=$!
if ! wait $good_job || ! wait $clock_job; then
    echo "FAIL"
    exit 1
fi

edit_table() {
    local chain=0
    local word
    while read -r word; do
        if [ $chain -eq "$1" ]; then
            word=$(printf '%08x' $(( 0x$word $2 )))
        fi
        echo "$word"
        chain=$((chain + 1))
    done < "$folder/good/chain_table.hex"
}
edit_table 5 '^ 1' > "$folder/parity_table.hex"
edit_table 9 '+ 2' > "$folder/length_table.hex"

simulate "$folder/good" "$folder/parity_table.hex" "$folder/parity.log" +max_errors=64 &
parity_job=$!
simulate "$folder/good" "$folder/length_table.hex" "$folder/length.log" +max_errors=64 &
length_job=$!
simulate "$folder/clock_cut" "$folder/clock_cut/chain_table.hex" "$folder/clock_cut.log" +max_errors=64 &
clock_job=$!
wait $parity_job
parity_status=$?
wait $length_job
length_status=$?
wait $clock_job
clock_status=$?

only_chain_fails() {
    local log=$1
    local chain=$2
    grep -qE "^chain +$chain .* [1-9][0-9]* mismatches +FAIL$" "$log" &&
        [ "$(grep -E '^chain ' "$log" | grep -vE "^chain +$chain " | grep -cE ' [1-9][0-9]* mismatches')" -eq 0 ]
}
for expectation in "parity:5" "length:9" "clock_cut:3"; do
    case=${expectation%%:*}
    chain=${expectation#*:}
    grep -E "^chain +$chain |^scan_shift: stopped" "$folder/$case.log"
    status_name=${case%_cut}_status
    [ "${!status_name}" -ne 0 ] && only_chain_fails "$folder/$case.log" "$chain"
    result=$?
    if [ "$case" = clock_cut ] && [ $clock_trace -ne 0 ]; then
        echo "self-test clock_cut: the trace should have passed the copy"
        result=1
    fi
    verdict $result "$case (simulation must fail chain $chain alone)"
done

echo "self-test: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
