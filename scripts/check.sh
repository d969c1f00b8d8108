#!/usr/bin/env bash
# Runs the landing checks and prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

# Each check writes its log and a status file, so checks can run side by side.
run_check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" >"$logs/$name.status"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" >"$logs/$name.status"
    fi
}

report() {
    local name=$1
    if [ ! -f "$logs/$name.status" ]; then
        echo "FAIL $name (no status: the check did not finish)"
        failed=$((failed + 1))
        return
    fi
    cat "$logs/$name.status"
    if grep -q '^PASS' "$logs/$name.status"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

slice_flow() {
    make --no-print-directory slice-gpl-check SLICE_CPUS=0-7 SLICE_THREADS=8 &&
        signoff run signoff/dcp_slice.toml --early build/dcp_slice/global_place.odb -j 4 --out "$logs/slice_early"
}

top_flow() {
    make --no-print-directory top-synth TOP_CPUS=8 &&
        signoff run signoff/dcp_top.toml --early build/dcp_top/synth/dcp_top.synth.v -j 4 --out "$logs/top_early"
}

# PLACEMENT AND CONSTRAINTS
# The slice is taken through global placement on cores 0-7 while the rest runs on the others.
run_check slice_flow slice_flow &
slice_job=$!
run_check top_flow top_flow &
top_job=$!

# LOCK AND FUNCTION
# The mutant draws of the two levels run side by side, three cores each.
run_check lock signoff lock
run_check top_function taskset -c 9-11 signoff run signoff/dcp_top.toml --only lock,design,bench,mutants,coverage -j 3 --out "$logs/top_function" &
top_function_job=$!
run_check slice_function taskset -c 12-14 signoff run signoff/dcp_slice.toml --only lock,design,bench,mutants,coverage -j 3 --out "$logs/slice_function"

wait "$slice_job" "$top_job" "$top_function_job"

for name in lock top_function slice_function slice_flow top_flow; do
    report "$name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
