#!/bin/sh
# Model check run
#
# usage: run_model.sh MODEL VARIANT BUILD_DIR
# Exit status: 0 when no error is found, 1 on an error, a time-out or a
# missing tool.

model=$1
variant=$2
build=$3
threads=2
limit=300
here=$(dirname "$0")
name=${model}_${variant}

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "$model variant $variant: FAIL, $tool not found"
        exit 1
    fi
done
mkdir -p "$build" || exit 1

# Set the variant constant in a copy of the model
echo "$model variant $variant: generating the verifier"
sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$here/$model.m" > "$build/$name.m"
if ! grep -q "^  VARIANT: $variant;" "$build/$name.m"; then
    echo "$model variant $variant: FAIL, no VARIANT constant in $model.m"
    exit 1
fi
# Block pointers are a scalarset. Symmetry reduction pays in the record
# model only, where pointers move between queues in any order.
symmetry=off
if [ "$model" = link_records ]; then
    symmetry=heuristic
fi
if ! rumur --threads $threads --symmetry-reduction $symmetry --deadlock-detection stuttering \
        --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    echo "$model variant $variant: FAIL, rumur could not translate the model"
    exit 1
fi

# Compile the verifier
echo "$model variant $variant: compiling"
if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log"
    echo "$model variant $variant: FAIL, the verifier did not compile"
    exit 1
fi

# Run it, showing progress every 20 seconds
echo "$model variant $variant: checking, limit $limit s, $threads threads"
start=$(date +%s)
timeout $limit "$build/$name" > "$build/$name.log" 2>&1 &
pid=$!
ticks=0
while kill -0 $pid 2>/dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if [ $((ticks % 20)) -eq 0 ] && kill -0 $pid 2>/dev/null; then
        states=$(grep -o '[0-9]* states explored' "$build/$name.log" | tail -n 1)
        echo "$model variant $variant: $(( $(date +%s) - start )) s, ${states:-starting}"
    fi
done
wait $pid
status=$?
seconds=$(( $(date +%s) - start ))

# Report one result line
states=$(grep -A2 '^State Space Explored' "$build/$name.log" | grep -o '[0-9]* states' | tail -n 1)
if [ $status -eq 124 ]; then
    echo "$model variant $variant: FAIL, time-out after $limit s (log $build/$name.log)"
    exit 1
fi
if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$model variant $variant: PASS, $states, $seconds s"
    exit 0
fi
error=$(grep -A2 'error trace for the error' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
if [ -z "$error" ]; then
    error="verifier exit status $status, no result in the log"
fi
echo "$model variant $variant: FAIL, $error, $states, $seconds s (trace in $build/$name.log)"
exit 1
