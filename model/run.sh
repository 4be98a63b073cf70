#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
models="l2_messages pipeline"
threads=4
limit=300

if ! command -v rumur >/dev/null || ! command -v cc >/dev/null; then
    echo "model: rumur and cc are needed (apt-get install rumur gcc)" >&2
    exit 1
fi
mkdir -p "$build"

# Generate, compile and run one model. Prints the state count and time, and returns the
# verifier's status (0 = no error).
verify() {
    local name=$1 source=$2
    local log=$build/$name.log
    rm -f "$build/$name" "$log"
    if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$source"; then
        echo "$name: cannot generate the verifier"
        return 2
    fi
    if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "$name: cannot compile the verifier"
        return 2
    fi
    local start=$SECONDS
    timeout "$limit" "$build/$name" >"$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    local reason
    reason=$(grep -m 1 -A 2 'error trace for the error' "$log" | sed -n '3s/^[[:space:]]*//p')
    if [ "$status" -eq 124 ]; then
        echo "$name: time-out after ${limit} s"
        return 3
    fi
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "$name: pass, ${states} states, ${seconds} s"
        return 0
    fi
    echo "$name: FAIL, ${states:-?} states, ${seconds} s: ${reason:-see $log}"
    return 1
}

failed=0

# MODELS
if [ $# -eq 0 ]; then
    for model in $models; do
        verify "$model" "$here/$model.m" || failed=1
    done
    exit $failed
fi

# MUTANTS
# Each design rule is switched off in turn, and the model must then find an error.
if [ "$1" != mutants ]; then
    echo "usage: $0 [mutants]" >&2
    exit 2
fi
for model in $models; do
    rules=$(sed -n 's/^  \([A-Z0-9_]*\): true;.*/\1/p' "$here/$model.m")
    for rule in $rules; do
        mutant=${model}_no_$(echo "$rule" | tr 'A-Z' 'a-z')
        sed "s/^  $rule: true;/  $rule: false;/" "$here/$model.m" >"$build/$mutant.m"
        verify "$mutant" "$build/$mutant.m"
        if [ $? -ne 1 ]; then
            echo "$mutant: not caught"
            failed=1
        fi
    done
done
exit $failed
