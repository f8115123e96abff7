#!/usr/bin/env bash
# Landing checks: model, unit benches, sign-off's function group, the flow through placement,
# equivalence of the placed netlist. Every step runs; the summary line counts them.
set -u
cd "$(dirname "$0")/.."

SIGNOFF_GROUPS=${SIGNOFF_GROUPS:-lock,design,bench,coverage,mutants}
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
}

# An item on a pending list leaves the verdict OPEN or PARTIAL, which exits 0.
signoff_function() {
    signoff run signoff/qrd.toml --only "$SIGNOFF_GROUPS"
}

step model python3 model/check_model.py
step unit make -C tests/unit
step signoff-function signoff_function
step flow make ci-flow
step equiv make equiv

echo
if [ $failed -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
