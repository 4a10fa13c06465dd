#!/bin/bash
# Runs every CI step, even after a failure, and ends with one summary line
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

signoff_step() {
    local out=$1
    shift
    signoff run signoff/mailbox_engine.toml "$@" --out "$out"
}

step "signoff function" signoff_step build/signoff-ci --only lock,design,bench,mutants
step "coverage" signoff_step build/signoff-coverage --only coverage
step "four-state run" make fourstate
step "flow to global placement" make ci-flow
step "signoff early" signoff_step build/signoff-early --early build/mailbox_engine/3_1_place_gp.odb
step "floorplan check" make check-floorplan
step "no 256x128 macro" make check-no256x128
step "SLVT share" make check-slvt
step "cell count" make check-cells
step "spare cells" make check-spares
step "spare check, own test" make check-spares-self-test
step "metal-only ECO guard" make eco-metal-guard-test ECO_GUARD_DB=build/mailbox_engine/3_1_place_gp.odb

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
