#!/bin/bash
# the checks that every landing must pass; prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."

config=signoff/mendoza_ace.toml
jobs=${CHECK_JOBS:-8}
passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    echo "=== $name"
    start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
    fi
}

# a verdict line of PASS, OPEN or PARTIAL is accepted, FAIL and ERROR are not
signoff_step() {
    log=build/logs/$1.log
    shift
    signoff "$@" 2>&1 | tee "$log"
    grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

mkdir -p build/logs

for tool in signoff openroad yosys sby verilator iverilog klayout; do
    step "tool $tool" command -v $tool
done

step lock signoff lock
step vectors make -s check-cases
step low-snr make -s low-snr
step lags-check make -s lags-check
step proof make -s prove
step function signoff_step function run $config --only lock,design,bench,coverage,mutants -j $jobs --out build/signoff/function
step four-state make -s four-state
step antenna-selftest make -s antenna-selftest
step flow make -s ci-flow
step early signoff_step early run $config --early build/place/mendoza_ace.odb -j $jobs

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
