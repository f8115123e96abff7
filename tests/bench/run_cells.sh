#!/usr/bin/env bash
# Builds the top-level testbench at other ROTATION_CELLS values and runs the sustained workload.
# Usage: tests/bench/run_cells.sh [CELLS ...]   (default: 2 3)
set -euo pipefail
cd "$(dirname "$0")/../.."

cells_list=("$@")
if [ ${#cells_list[@]} -eq 0 ]; then
    cells_list=(2 3)
fi

# sources as the sign-off bench takes them
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
for name in design["files"] + bench["files"]:
    print(name)
')
mapfile -t includes < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design.get("inc", []) + design["bench"].get("inc", []):
    print("-I" + name)
')

verilator="${VERILATOR:-verilator}"
status=0
for cells in "${cells_list[@]}"; do
    work="build/bench/cells_$cells"
    mkdir -p "$work"

    # The bank assertion in the SRAM wrapper is the check for read and write collisions.
    "$verilator" --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --x-initial unique --x-assign unique --top-module qrd_tb -DBENCH_ROTATION_CELLS="$cells" \
        -Mdir "$work/obj" "${includes[@]}" tests/bench/kit_cells.sv "${sources[@]}" > "$work/build.log" 2>&1 || {
        echo "cells $cells: build failed, see $work/build.log"
        status=1
        continue
    }

    "$work/obj/Vqrd_tb" +verilator+seed+1 +test=workload +period_ns=1 > "$work/workload.log" 2>&1 || true
    grep '^FIGURE' "$work/workload.log" || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/workload.log" | tail -1)
    echo "cells $cells: ${verdict:-no verdict, see $work/workload.log}"
    if [ "$verdict" != "BENCH PASS" ]; then
        status=1
    fi
done
exit $status
