#!/usr/bin/env bash
# Bench runs of a design in the simulator
# Usage: tools/bench.sh DESIGN_JSON FILELIST OUT
set -uo pipefail
design=$1 filelist=$2 out=$3
mkdir -p "$out"

# the runs named in the design file
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# the period of the design file's first clock, as sign-off gives it
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

passed=0
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    poppy sim -f "$filelist" --top "$top" --seed 1 $args +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -c 'BENCH PASS' "$log")" -gt 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "bench: $name passed"
        passed=$((passed + 1))
    else
        echo "bench: $name FAILED, see $log"
        failed=$((failed + 1))
    fi
done
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
