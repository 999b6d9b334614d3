#!/bin/sh
# Murphi models of the ring marking protocol

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir="$root/model/murphi"
build="$root/build/murphi"
threads=2
limit=300

# check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (the Debian package of rumur is rumur)"
        exit 1
    fi
done
mkdir -p "$build" || exit 1

# Model 1 restarts at the end of its hit stream, so a stuttering state is a deadlock.
# Model 2 is bounded by its own cycle limit, so rumur's detection is off there.
options_for() {
    case "$1" in
        ring_messages) echo "--deadlock-detection stuttering" ;;
        lane_pipeline) echo "--deadlock-detection off" ;;
        *) echo "" ;;
    esac
}

check() {
    name=$1
    shift
    model="$source_dir/$name.m"
    if [ ! -f "$model" ]; then
        echo "FAIL: $model not found"
        return 1
    fi

    # set the requested constants true in a copy
    label=$name
    copy="$build/$name.m"
    cp "$model" "$copy" || return 1
    for constant in "$@"; do
        if ! grep -q "^  $constant : false;" "$copy"; then
            echo "FAIL: $name has no constant $constant"
            return 1
        fi
        sed -i "s/^  $constant : false;/  $constant : true;/" "$copy"
        label="${label}+$constant"
    done

    # generate and compile the verifier
    echo "== $label: generating verifier"
    if ! rumur $(options_for "$name") --threads "$threads" --pack-state off --colour off \
            "$copy" --output "$build/$label.c" >"$build/$label.rumur.log" 2>&1; then
        cat "$build/$label.rumur.log"
        echo "FAIL: $label: rumur could not translate the model"
        return 1
    fi
    echo "== $label: compiling"
    if ! cc -std=c11 -O2 -mcx16 "$build/$label.c" -o "$build/$label" -lpthread \
            >"$build/$label.cc.log" 2>&1; then
        cat "$build/$label.cc.log"
        echo "FAIL: $label: the verifier did not compile"
        return 1
    fi

    # run with the time limit
    echo "== $label: checking (limit ${limit} s, $threads threads)"
    start=$(date +%s)
    timeout "$limit" "$build/$label" >"$build/$label.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build/$label.log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 124 ]; then
        echo "FAIL: $label: timed out after ${limit} s"
        return 1
    fi
    if [ "$status" -gt 128 ]; then
        echo "FAIL: $label: verifier crashed (status $status)"
        return 1
    fi
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$label.log"; then
        grep -A 2 "error trace for" "$build/$label.log" | sed -n 3p | sed 's/^[[:space:]]*/error: /'
        echo "FAIL: $label: $states (trace in $build/$label.log)"
        return 1
    fi
    echo "PASS: $label: $states (${seconds} s)"
    return 0
}

# run one model, with any constants set true (the known-bad variants)
if [ $# -gt 0 ]; then
    check "$@"
    exit $?
fi

failed=0
for name in ring_messages lane_pipeline; do
    check "$name" || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "FAIL: model check"
    exit 1
fi
echo "PASS: model check"
