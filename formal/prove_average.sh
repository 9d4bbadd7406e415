#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build}/formal
mkdir -p "$work" || exit 1

for tool in sby yosys yices-smt2; do
    if ! command -v "$tool" > /dev/null; then
        echo "prove_average: $tool not found" >&2
        exit 1
    fi
done

# sby takes the source files relative to the working directory
cd "$root/formal" || exit 1

tasks=$(sby --dumptasks average.sby) || exit 1
if [ "$(echo "$tasks" | wc -w)" -ne 16 ]; then
    echo "prove_average: expected 16 tasks, found: $tasks" >&2
    exit 1
fi

# one sby run per task, four at a time
echo "$tasks" | xargs -P 4 -I {} sby -f -d "$work/average_{}" average.sby {} > "$work/average.log" 2>&1
sby_status=$?

failed=0
for task in $tasks; do
    result=$(head -n 1 "$work/average_$task/status" 2>/dev/null | cut -d ' ' -f 1)
    echo "$task ${result:-MISSING}"
    if [ "$result" != "PASS" ]; then
        failed=1
    fi
done

if [ "$sby_status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    echo "prove_average: FAIL (sby returned $sby_status, log in $work/average.log)" >&2
    exit 1
fi
echo "prove_average: PASS"
