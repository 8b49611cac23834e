#!/usr/bin/env bash
# Murphi model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
work=${MODEL_BUILD:-$root/build/model}
threads=4
limit=${MODEL_LIMIT:-300}
failures=0

mkdir -p "$work"

# Copy a model with some constants changed
# Each NAME=VALUE must match one constant line, so that a renamed constant
# stops the run instead of checking the default size twice.
resize() {
    local source=$1 target=$2
    shift 2
    cp "$source" "$target"
    for setting in "$@"; do
        local name=${setting%%=*} value=${setting#*=}
        if ! grep -q "^  $name: .*;" "$target"; then
            echo "FAIL constant $name not found in $source"
            exit 1
        fi
        sed -i "s/^  $name: .*;/  $name: $value;/" "$target"
    done
}

# Build and run one model; expect is "pass" or the text of the error it must report
check() {
    local name=$1 model=$2 expect=$3
    local log=$work/$name.log
    local start=$(date +%s)

    echo "== $name: rumur $(basename "$model")"
    if ! rumur --quiet --threads $threads --output "$work/$name.c" "$model"; then
        echo "FAIL $name: rumur"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" 2> "$work/$name.cc.log"; then
        echo "FAIL $name: cc, see $work/$name.cc.log"
        failures=$((failures + 1))
        return
    fi

    echo "   running, limit ${limit} s, log $log"
    timeout $limit "$work/$name" > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

    if [ $status -eq 124 ]; then
        echo "FAIL $name: no result after $limit s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "   PASS $name: $states in $seconds s"
        else
            echo "FAIL $name: exit $status"
            sed -n '/error trace for/,/^Startstate/p' "$log" | head -4
            failures=$((failures + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -qF "$expect" "$log"; then
            echo "   PASS $name: reports \"$expect\" as it must, $states in $seconds s"
        else
            echo "FAIL $name: exit $status without \"$expect\""
            failures=$((failures + 1))
        fi
    fi
}

# Spill and refill messages at two sizes
check spill_two_slots "$models/spill_protocol.m" pass

resize "$models/spill_protocol.m" "$work/spill_two_blocks.m" SLOTS=1 MAX_BLOCKS=2
check spill_two_blocks "$work/spill_two_blocks.m" pass

# Slice pipeline for data and order
check pipeline "$models/slice_pipeline.m" pass

# Slice pipeline where the replay credit binds
credit_size="RQ_DEPTH=3 RSP_DEPTH=8 OPERATIONS=5 ANY_TRAFFIC=true MARKS=false START_COUNT_MAX=0"
resize "$models/slice_pipeline.m" "$work/pipeline_credit.m" $credit_size
check pipeline_credit "$work/pipeline_credit.m" pass

# Show that the credit rule without the schedule stage overflows
resize "$models/slice_pipeline.m" "$work/pipeline_old_credit.m" $credit_size OLD_CREDIT_RULE=true
check pipeline_old_credit "$work/pipeline_old_credit.m" "replay queue overflow"

if [ $failures -ne 0 ]; then
    echo "MODELS FAILED: $failures"
    exit 1
fi
echo "MODELS PASSED"
