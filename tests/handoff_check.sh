#!/bin/bash
# Read-back of the hand-off views, each with the tool that uses it
# Usage: tests/handoff_check.sh HANDOFF_DIR PLATFORM_TCL WORK_DIR
#        tests/handoff_check.sh --self-test HANDOFF_DIR PLATFORM_TCL WORK_DIR
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -ne 3 ]; then
    echo "usage: tests/handoff_check.sh [--self-test] HANDOFF_DIR PLATFORM_TCL WORK_DIR"
    echo "FAIL"
    exit 1
fi
views=$(realpath -m "$1")
export PLATFORM_TCL=$(realpath -m "$2")
work=$(realpath -m "$3")
cd "$root"
mkdir -p "$work"

corners="SS TT FF"
modes="func shift"
failures=0

fail() {
    echo "handoff: FAIL $*"
    failures=$((failures + 1))
}

for tool in sta openroad klayout python3 tclsh; do
    command -v $tool > /dev/null || { echo "handoff: $tool is not installed"; echo "FAIL"; exit 1; }
done
[ -s "$PLATFORM_TCL" ] || { echo "handoff: no platform $PLATFORM_TCL"; echo "FAIL"; exit 1; }

# Tool messages after the marker line
# The kit's own views warn while they are read, so only what follows the
# marker, where the hand-off views are read, counts. check_setup's own
# findings are judged on their own.
messages_after_marker() {
    awk '/^handoff: views from here/ { seen = 1; next }
         /^handoff: check_setup begin/ { seen = 0 }
         /^handoff: check_setup end/ { seen = 1; next }
         seen' "$1" |
        grep -E '^(Warning|Error)|\[(WARNING|ERROR) ' | grep -vE "$2"
}

# Views present
expected_views() {
    echo mailbox_engine.gds mailbox_engine.lef mailbox_engine.v mailbox_engine_pg.v mailbox_engine.spef
    for corner in $corners; do
        echo mailbox_engine_$corner.lib
        for mode in $modes; do
            echo mailbox_engine_${mode}_$corner.sdc
        done
    done
}

check_files() {
    local dir=$1
    local missing=0
    for view in $(expected_views); do
        if [ ! -s "$dir/$view" ]; then
            fail "view $view is missing or empty"
            missing=1
        fi
    done
    [ $missing -eq 0 ] && echo "handoff: all $(expected_views | wc -w) views present"
    return $missing
}

# Budgets of the functional mode
# [[timing.port]] entries of the sign-off configuration and its include, in
# their order, as {pattern input_max_ns output_max_ns}; the first match binds.
write_budgets() {
    python3 - "$root/signoff/mailbox_engine.toml" > "$work/budgets.txt" <<'PYTHON' || return 1
import os
import sys
import tomllib

main = sys.argv[1]
with open(main, "rb") as handle:
    config = tomllib.load(handle)
entries = list(config.get("timing", {}).get("port", []))
if "include" in config:
    with open(os.path.join(os.path.dirname(main), "..", config["include"]), "rb") as handle:
        entries += tomllib.load(handle).get("timing", {}).get("port", [])
load = None
for entry in entries:
    if "modes" in entry and "func" not in entry["modes"]:
        continue
    if "load_ff" in entry and load is None:
        load = entry["load_ff"]
    if "input_ns" not in entry and "output_ns" not in entry:
        continue
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    for name in names:
        input_max = entry["input_ns"][1] if "input_ns" in entry else "{}"
        output_max = entry["output_ns"][1] if "output_ns" in entry else "{}"
        print(f"{name} {input_max} {output_max}")
if load is None:
    sys.exit("no load_ff in the [[timing.port]] entries")
print(load, file=sys.stderr)
PYTHON
}

# Sequential libraries as sign-off reads them
# Every OpenSTA session reads the kit's sequential libraries from copies in
# the work folder, whose clock gates have lost the condition on one CLK to
# GCLK arc (tests/handoff/clock_gate_liberty.tcl). Each copy may differ from
# the kit's file by those lines alone.
libs=$work/liberty/libs.tcl

write_liberty() {
    local log=$work/liberty.log
    rm -rf "$work/liberty"
    tclsh tests/handoff/clock_gate_liberty.tcl "$work/liberty" $corners > "$log" 2>&1
    local status=$?
    grep -v '^handoff: liberty edit' "$log"
    if [ $status -ne 0 ] || [ ! -s "$libs" ]; then
        fail "the sequential libraries were not copied (see $log)"
        return 1
    fi
    local kit copy edits changes
    while read -r kit copy edits; do
        changes=$(diff "$kit" "$copy" | awk '
            /^>/ { added++ }
            /^</ { removed++; if ($0 !~ /^< +when : "\(ENA\) \+ \(!ENA \* SE\)";$/) other++ }
            END { print removed + 0, added + 0, other + 0 }')
        if [ "$changes" != "$edits 0 0" ]; then
            fail "$(basename "$copy"): lines removed, added and other than the condition $changes, expected $edits 0 0"
            return 1
        fi
    done < <(awk '/^handoff: liberty copy / { print $4, $5, $6 }' "$log")
    echo "handoff: liberty copies differ from the kit's files by the $(grep -c '^handoff: liberty edit' "$log") edits alone"
}

# Layout (KLayout)
check_gds() {
    local dir=$1
    local log=$work/gds.log
    klayout -b -r tests/handoff/gds.py -rd gds="$dir/mailbox_engine.gds" > "$log" 2>&1
    local status=$?
    grep '^handoff:' "$log"
    if [ $status -ne 0 ]; then
        fail "the GDS did not read back (see $log)"
        return 1
    fi
    local size
    size=$(awk '/^  SIZE / { print $2, $4; exit }' "$dir/mailbox_engine.lef")
    local extent
    extent=$(awk '/^handoff: gds extent/ { print $4, $5, $6, $7 }' "$log")
    if ! awk -v size="$size" -v extent="$extent" 'BEGIN {
            split(size, s, " "); split(extent, e, " ");
            exit !(e[1] == 0 && e[2] == 0 && (e[3] - s[1])^2 < 1e-6 && (e[4] - s[2])^2 < 1e-6) }'; then
        fail "GDS extent '$extent' differs from the abstract's size '$size'"
        return 1
    fi
}

# Netlist, parasitics and constraints (OpenSTA)
check_sta() {
    local dir=$1
    local mode=$2
    local corner=$3
    local log=$work/sta_${mode}_$corner.log
    HANDOFF_DIR=$dir HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_WORK=$work HANDOFF_LIBS=$libs \
        timeout 1800 sta -no_splash -exit tests/handoff/sta.tcl > "$log" 2>&1
    local status=$?
    local bad=0
    if [ $status -ne 0 ]; then
        fail "$mode $corner: sta stopped with status $status (see $log)"
        bad=1
    fi
    local messages
    # Fill and tap cells have no timing view, so OpenSTA links them as
    # empty boxes. Their warning is the only one taken.
    messages=$(messages_after_marker "$log" 'module (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL) not found')
    if [ -n "$messages" ]; then
        echo "$messages" | head -5
        fail "$mode $corner: $(echo "$messages" | wc -l) tool messages while reading the views"
        bad=1
    fi
    if ! grep -q '^handoff: unannotated drivers [0-9]*, with loads 0$' "$log"; then
        grep '^handoff: .*\(parasitics\|unannotated\)' "$log" | head -5
        fail "$mode $corner: nets without parasitics"
        bad=1
    fi
    local setup_lines
    setup_lines=$(awk '/^handoff: check_setup end/ { seen = 0 } seen; /^handoff: check_setup begin/ { seen = 1 }' "$log")
    if [ -n "$setup_lines" ] || ! grep -q '^handoff: check_setup end' "$log"; then
        echo "$setup_lines" | head -5
        fail "$mode $corner: check_setup is not clean"
        bad=1
    fi
    if ! grep -q '^handoff: sdc commands .* unparsed 0$' "$log"; then
        grep '^handoff: unparsed' "$log" | head -5
        fail "$mode $corner: the SDC view has lines the check does not know"
        bad=1
    fi
    echo "handoff: $mode $corner: $(grep '^handoff: sdc commands' "$log" | cut -d' ' -f2-);" \
        "$(grep -h '^tns\|^worst slack' "$log" | tr '\n' ' ')"
    if ! grep -q '^handoff: input drivers \S* on [0-9]* inputs, 0 without$' "$log"; then
        grep '^handoff: \(input drivers\|no driver\)' "$log"
        fail "$mode $corner: inputs without the block's driver in the SDC"
        bad=1
    fi
    if [ "$corner" = FF ]; then
        check_input_hold $mode "$work/ports_${mode}_FF.txt" || bad=1
    fi
    return $bad
}

# Input hold at FF on the netlist with the delivered SDC
# The worst input of each group, and a failure for every input under 0.
check_input_hold() {
    local mode=$1
    local ports=$2
    local report
    report=$(awk -v mode=$mode '
        $1 == "port" && $3 == "input" && $5 != "INF" && $6 != "-" && $6 > 0 {
            name = $2; gsub(/[{}]/, "", name)
            group = name; sub(/_.*/, "", group)
            if (!(group in worst) || $5 < worst[group]) { worst[group] = $5; port[group] = name }
            if ($5 < 0) { missed++; if ($5 < least) { least = $5; least_port = name } }
            timed++
        }
        END {
            for (group in worst)
                printf "handoff: hold %s FF, %-4s inputs worst %+.2f ps at %s\n", mode, group, worst[group], port[group]
            printf "handoff: hold %s FF: %d inputs timed, %d under 0", mode, timed, missed
            if (missed) printf ", worst %.2f ps at %s", least, least_port
            printf "\n"
        }' "$ports" | sort)
    echo "$report"
    if ! echo "$report" | grep -q "inputs timed, 0 under 0$" || echo "$report" | grep -q ' 0 inputs timed'; then
        fail "$mode FF: inputs miss hold with the delivered SDC"
        return 1
    fi
}

check_netlist_pg() {
    local dir=$1
    local log=$work/sta_pg.log
    HANDOFF_DIR=$dir HANDOFF_LIBS=$libs timeout 1800 sta -no_splash -exit tests/handoff/netlist_pg.tcl > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        fail "netlist with supplies: sta stopped with status $status (see $log)"
        return 1
    fi
    # The SRAM views have no supply pins, so each macro's VDD and VSS
    # connections are not found.
    local messages
    messages=$(messages_after_marker "$log" \
        'module (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL) not found|instance \\\S+\.u_macro +port (VDD|VSS) not found')
    if [ -n "$messages" ]; then
        echo "$messages" | head -5
        fail "netlist with supplies: $(echo "$messages" | wc -l) tool messages"
    fi
    local with without
    with=$(awk '/^handoff: instances/ { print $3 }' "$log")
    without=$(awk '/^handoff: instances/ { print $3 }' "$work/sta_func_SS.log")
    echo "handoff: instances $without without supplies, $with with"
    if [ -z "$with" ] || [ "$with" != "$without" ]; then
        fail "the two netlists hold different instances"
    fi
    for supply in VDD VSS; do
        grep -q "^handoff: supply $supply 1$" "$log" || fail "netlist with supplies has no port $supply"
    done
}

# Netlist timing with ideal edges
# The timing view is written from ideal edges at every pin, and its scalar
# arcs cannot follow a driver's slew. The view is therefore held to a netlist
# session whose SDC is the delivered one without its set_driving_cell lines,
# the frame of the view, and takes its reference arrivals from there.
check_ideal_edges() {
    local dir=$1
    local frame=$work/ideal_edges
    local corner
    rm -rf "$frame"
    mkdir -p "$frame"
    ln -s "$dir/mailbox_engine.v" "$dir/mailbox_engine.spef" "$frame/"
    for corner in SS FF; do
        grep -v '^set_driving_cell ' "$dir/mailbox_engine_func_$corner.sdc" > "$frame/mailbox_engine_func_$corner.sdc"
        HANDOFF_DIR=$frame HANDOFF_MODE=func HANDOFF_CORNER=$corner HANDOFF_WORK=$frame HANDOFF_LIBS=$libs \
            timeout 1800 sta -no_splash -exit tests/handoff/sta.tcl > "$frame/sta_func_$corner.log" 2>&1
        if [ $? -ne 0 ] || ! grep -q '^reference ' "$frame/ports_func_$corner.txt"; then
            fail "func $corner: the netlist with ideal edges was not timed (see $frame/sta_func_$corner.log)"
            return 1
        fi
        echo "handoff: func $corner with ideal edges: $(grep -h '^worst slack' "$frame/sta_func_$corner.log" | tr '\n' ' ')"
    done
}

# Abstract and timing views in a one-instance top (OpenROAD)
# The first session reads the three timing views and compares their ports,
# the second reads the slow one alone and times the top against the budgets,
# and the third holds the fast one's hold to the netlist's.
check_macro() {
    local dir=$1
    local log=$2
    local load
    load=$(write_budgets 2>&1 > /dev/null) || { fail "budgets: $load"; return 1; }
    local bad=0
    local corners
    for corners in "SS TT FF" SS FF; do
        local session_log=$log.${corners// /_}
        HANDOFF_DIR=$dir HANDOFF_WORK=$work HANDOFF_BUDGETS=$work/budgets.txt HANDOFF_LOAD_FF=$load \
            HANDOFF_CORNERS=$corners \
            timeout 1800 openroad -no_splash -no_init -exit -threads 1 tests/handoff/macro.tcl > "$session_log" 2>&1
        local status=$?
        grep '^handoff:' "$session_log"
        if [ $status -ne 0 ]; then
            fail "macro top ($corners): openroad stopped with status $status (see $session_log)"
            bad=1
        fi
        local messages
        messages=$(messages_after_marker "$session_log" '^$')
        if [ -n "$messages" ]; then
            echo "$messages" | head -5
            fail "macro top ($corners): $(echo "$messages" | wc -l) tool messages while reading the views"
            bad=1
        fi
        grep -q '^handoff: macro check PASS' "$session_log" || bad=1
    done
    return $bad
}

run_all() {
    local dir=$1
    check_files "$dir" || return 1
    write_liberty || return 1
    check_gds "$dir"
    for mode in $modes; do
        for corner in $corners; do
            check_sta "$dir" $mode $corner
        done
    done
    check_netlist_pg "$dir"
    [ -s "$work/ports_func_SS.txt" ] || { fail "the netlist session wrote no port list"; return 1; }
    check_ideal_edges "$dir" || return 1
    check_macro "$dir" "$work/macro.log"
}

if [ $self_test -eq 0 ]; then
    run_all "$views"
    if [ $failures -ne 0 ]; then
        echo "handoff: $failures failures"
        echo "FAIL"
        exit 1
    fi
    echo "PASS"
    exit 0
fi

# Self-test
# The views are checked first. Each broken copy must then fail the step that
# reads it with the message that names its fault, whatever the views
# themselves gave. A message that the views gave word for word does not
# count, because the views may fail for the same reason (the slow view of
# run layout-3 misses the coherent port's budget by 8.8 ps).
run_all "$views" > "$work/views.log" 2>&1
cat "$work/views.log"
echo "handoff: the views gave $failures failures"

broken=$work/broken
caught=0
cases=0
try_case() {
    local name=$1
    local step=$2
    local expected=$3
    cases=$((cases + 1))
    echo "handoff: case $name"
    $step "$broken" > "$work/case_$name.log" 2>&1
    local found
    found=$(grep -m1 -- "$expected" "$work/case_$name.log")
    if [ -n "$found" ] && ! grep -qxF -- "$found" "$work/views.log"; then
        echo "$found"
        echo "handoff: case $name caught"
        caught=$((caught + 1))
    else
        echo "handoff: case $name NOT caught"
    fi
}

fresh_copy() {
    rm -rf "$broken"
    mkdir -p "$broken"
    for view in $(expected_views); do
        ln -s "$views/$view" "$broken/$view"
    done
}

macro_step() {
    check_macro "$1" "$work/macro_broken.log"
}

# A pin removed from the abstract
fresh_copy
rm "$broken/mailbox_engine.lef"
awk '/^  PIN coh_snp_valid$/ { skip = 1 } !skip { print } skip && /^  END coh_snp_valid$/ { skip = 0 }' \
    "$views/mailbox_engine.lef" > "$broken/mailbox_engine.lef"
try_case lef_pin_removed macro_step 'FAIL mailbox_engine.lef: port coh_snp_valid of the netlist is missing'

# A port deleted from the slow timing view
fresh_copy
rm "$broken/mailbox_engine_SS.lib"
awk '/^    pin\("coh_snp_valid"\) \{$/ { skip = 1; depth = 0 }
     skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
     { print }' "$views/mailbox_engine_SS.lib" > "$broken/mailbox_engine_SS.lib"
try_case lib_port_removed macro_step 'FAIL mailbox_engine_SS.lib: port coh_snp_valid of the netlist is missing'

# A slow view whose input setup is 300 ps later than the layout gives
fresh_copy
rm "$broken/mailbox_engine_SS.lib"
awk '/timing_type : setup_rising;/ { setup = 1 }
     setup && /values\("/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2);
         sub(/"[-0-9.]+"/, "\"" value + 300 "\""); }
     /^      }$/ { setup = 0 }
     { print }' "$views/mailbox_engine_SS.lib" > "$broken/mailbox_engine_SS.lib"
try_case lib_setup_late macro_step 'ports miss their budgets in the slow view'

# A slow view whose input setup is 300 ps earlier than the layout gives
fresh_copy
rm "$broken/mailbox_engine_SS.lib"
awk '/timing_type : setup_rising;/ { setup = 1 }
     setup && /values\("/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2);
         sub(/"[-0-9.]+"/, "\"" value - 300 "\""); }
     /^      }$/ { setup = 0 }
     { print }' "$views/mailbox_engine_SS.lib" > "$broken/mailbox_engine_SS.lib"
try_case lib_setup_early macro_step 'the view is more optimistic than the netlist'

# A fast view whose input hold is 300 ps shorter than the layout gives
fresh_copy
rm "$broken/mailbox_engine_FF.lib"
awk '/timing_type : hold_rising;/ { hold = 1 }
     hold && /values\("/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2);
         sub(/"[-0-9.]+"/, "\"" value - 300 "\""); }
     /^      }$/ { hold = 0 }
     { print }' "$views/mailbox_engine_FF.lib" > "$broken/mailbox_engine_FF.lib"
try_case lib_hold_short macro_step 'hold is more optimistic than the netlist'

# Delivered SDC without the block's input drivers
# Release 1.0's SDCs had ideal input edges, and scan_in[5] missed hold at
# FF by 0.67 ps in func on the netlist and in the fast view. Both checks
# must fail on such an SDC. The netlist case works in a folder of its own,
# so that the views' port list stays for the view case.
no_driver_step() {
    local case_work=$work/no_driver
    rm -rf "$case_work"
    mkdir -p "$case_work"
    work=$case_work check_sta "$1" func FF
}
fresh_copy
rm "$broken/mailbox_engine_func_FF.sdc"
grep -v '^set_driving_cell ' "$views/mailbox_engine_func_FF.sdc" > "$broken/mailbox_engine_func_FF.sdc"
try_case sdc_no_driver no_driver_step 'FAIL func FF: inputs miss hold with the delivered SDC'
try_case view_no_driver macro_step 'inputs miss hold in the fast view'

# A view missing
fresh_copy
rm "$broken/mailbox_engine_shift_FF.sdc"
try_case shift_sdc_missing check_files 'FAIL view mailbox_engine_shift_FF.sdc is missing'

# The kit's sequential libraries read as they are
# The slow shift session reads unedited copies, so its clock gates pass no
# rising edge and their registers are unconstrained.
kit_liberty_step() {
    local case_work=$work/kit_liberty
    rm -rf "$case_work"
    mkdir -p "$case_work"
    awk '/^handoff: liberty copy / { print $4 }' "$work/liberty.log" | xargs -r cp -t "$case_work"
    sed "s|$work/liberty/|$case_work/|g" "$libs" > "$case_work/libs.tcl"
    work=$case_work libs=$case_work/libs.tcl check_sta "$1" shift SS
}
fresh_copy
try_case kit_liberty kit_liberty_step 'FAIL shift SS: check_setup is not clean'

# A clock gate whose condition differs from the one the copy removes
altered_liberty_step() {
    local case_work=$work/altered_liberty
    rm -rf "$case_work"
    mkdir -p "$case_work"
    local kit
    kit=$(awk '/^handoff: liberty copy .*_SEQ_RVT_SS_/ { print $4 }' "$work/liberty.log")
    sed '0,/when : "(ENA) + (!ENA \* SE)";/s//when : "(ENA) + (SE)";/' "$kit" > "$case_work/$(basename "$kit")"
    echo "set libs(SS) [list $case_work/$(basename "$kit")]" > "$case_work/platform.tcl"
    work=$case_work libs=$case_work/liberty/libs.tcl corners=SS PLATFORM_TCL=$case_work/platform.tcl write_liberty
}
try_case altered_liberty altered_liberty_step 'edits in 10 clock gates, expected 10 with one edit each'

echo "handoff: self-test $caught of $cases broken copies caught"
if [ $caught -ne $cases ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
