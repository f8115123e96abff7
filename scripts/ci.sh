#!/usr/bin/env bash
# Landing checks: model, unit benches, sign-off's function group, the flow through placement and the
# equivalence of the placed netlist, for the 1.0 GHz block and its 1.2 GHz grade, and the testbench of metal
# revision 1 on its patched copy. Every step runs; the summary line counts them.
set -u
cd "$(dirname "$0")/.."

SIGNOFF_GROUPS=${SIGNOFF_GROUPS:-lock,design,bench,coverage,mutants}

# Cores of the two lanes
# Sign-off's function group reads only the sources and writes build/signoff/qrd, so it runs beside the flows,
# which write build/qrd and build/qrd_1200. The two shares add up to the machine's 15 cores.
# Sign-off starts a four-core build whenever one of its cores is free. With 9 cores its bench, coverage and
# mutant builds start together, while with 7 the mutant build waited five minutes for the bench's. The flow
# places the block exactly as it does with 8 threads.
FLOW_THREADS=${FLOW_THREADS:-6}
SIGNOFF_CORES=${SIGNOFF_CORES:-9}

STEPS="model unit signoff-function revision-bench flow equiv grade-flow grade-equiv"
mkdir -p build/ci
for name in $STEPS; do
    rm -f "build/ci/$name.log" "build/ci/$name.result"
done

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo passed > "build/ci/$name.result"
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        echo failed > "build/ci/$name.result"
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# An item on a pending list leaves the verdict OPEN or PARTIAL, which exits 0.
signoff_function() {
    signoff run signoff/qrd.toml -j "$SIGNOFF_CORES" --only "$SIGNOFF_GROUPS"
}

# Metal revision 1 is judged on its patched copy of the RTL, model and testbench, which make builds first.
revision_bench() {
    make eco-src REVISION=1 && signoff run signoff/qrd_eco1.toml -j "$SIGNOFF_CORES" --only lock,design,bench
}

# The function group is the longest step, so it starts at once and the short steps go ahead of the flow.
signoff_lane() {
    step signoff-function signoff_function
    step revision-bench revision_bench
}

flow_lane() {
    step model python3 model/check_model.py
    step unit make -C tests/unit
    step flow make ci-flow THREADS="$FLOW_THREADS"
    step equiv make equiv THREADS="$FLOW_THREADS"
    step grade-flow make ci-flow GRADE=1200 THREADS="$FLOW_THREADS"
    step grade-equiv make equiv GRADE=1200 THREADS="$FLOW_THREADS"
}

start=$SECONDS
signoff_lane &
flow_lane &
wait

# Summary
# A step that left no result did not run to its end, and counts as failed.
passed=0
failed=0
failures=""
for name in $STEPS; do
    if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
        continue
    fi
    failed=$((failed + 1))
    failures="$failures $name"
    echo
    echo "--- last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" 2>&1
done

echo
echo "all steps in $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
