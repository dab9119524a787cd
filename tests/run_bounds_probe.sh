#!/usr/bin/env bash
# Bounds probe runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${PROBE_BUILD:-build/probe}
mkdir -p "$build/logs" || exit 1

# Build the probe at each bank queue depth, side by side
sources=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
sources+=(rtl/macros/*.sv "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/bounds_probe.sv)
for depth in 1 2 3 4; do
  echo "run_bounds_probe: building depth $depth"
  verilator --binary --timing -Wno-fatal -j 3 --top-module bounds_probe -GDEPTH=$depth --timescale 1ns/1ps \
    --Mdir "$build/obj_d$depth" -o probe "${sources[@]}" > "$build/logs/build_d$depth.log" 2>&1 &
done
wait
for depth in 1 2 3 4; do
  if [ ! -x "$build/obj_d$depth/probe" ] || grep -q '%Error' "$build/logs/build_d$depth.log"; then
    tail -20 "$build/logs/build_d$depth.log"
    echo "run_bounds_probe: build of depth $depth failed" >&2
    exit 1
  fi
done

# List the cases
cases=()
for depth in 1 2 3 4; do
  for streams in 6 7; do
    for seed in 1 2 3 4; do
      cases+=("entry_d${depth}_s${streams}_${seed} $depth +mode=entry +streams=$streams +seed=$seed +cycles=20000")
    done
  done
  for answer in 6 8 9 10 12 14 18; do
    for phase in 110 377 612 903; do
      cases+=("answer_d${depth}_a${answer}_p${phase} $depth +mode=answer +answer=$answer +phase_ps=$phase")
    done
  done
done
for depth in 1 4; do
  for banks in 1 2; do
    for seed in 1 2 3 4; do
      cases+=("stress_d${depth}_b${banks}_${seed} $depth +mode=stress +banks=$banks +seed=$seed +cycles=20000")
    done
  done
done
for k in 0 1 4 7 8 9 15 20; do
  cases+=("idle_k$k 1 +mode=idle +k=$k +seed=$k")
done
cases+=("pair 1 +mode=pair")
for period in 1.111 1.0695 1.000; do
  for seed in 1 2; do
    cases+=("request_${period}_$seed 1 +mode=request +period_ns=$period +seed=$seed +trials=100")
  done
done

# Run eight at a time
echo "run_bounds_probe: ${#cases[@]} cases"
printf '%s\n' "${cases[@]}" | xargs -P 8 -L 1 sh -c \
  'name=$0; depth=$1; shift; "'"$build"'/obj_d$depth/probe" "$@" > "'"$build"'/logs/$name.log" 2>&1 || echo "run_bounds_probe: $name failed"'

# Collect the figures
failed=0
for log in "$build"/logs/*.log; do
  case "$(basename "$log")" in build_*) continue ;; esac
  if ! grep -q '^probe ' "$log"; then
    echo "run_bounds_probe: no figures in $log" >&2
    failed=1
  fi
done
grep -h '^probe ' "$build"/logs/*.log | sort
exit $failed
