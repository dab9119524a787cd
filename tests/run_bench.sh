#!/usr/bin/env bash
# Testbench runs from design.json
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# Take another design description, build folder or extra plusargs from the environment
design=${DESIGN_JSON:-design.json}
build=${BENCH_BUILD:-build/tb/bench}
extra=${BENCH_PLUSARGS:-}
pattern=${1:-}

if [ ! -f "$design" ]; then
  echo "run_bench: $design not found" >&2
  exit 1
fi
mkdir -p "$build/logs" || exit 1

# Read the design description
python3 - "$design" > "$build/design.env" <<'EOF' || { echo "run_bench: cannot read $design" >&2; exit 1; }
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
def put(name, value):
    print(f"{name}={shlex.quote(value)}")
put("design_files", " ".join(design["files"]))
put("design_inc", " ".join(design.get("inc") or []))
put("design_defines", " ".join(design.get("defines") or []))
put("bench_top", bench["top"])
put("bench_files", " ".join(bench["files"]))
put("bench_inc", " ".join(bench.get("inc") or []))
put("bench_defines", " ".join(bench.get("defines") or []))
put("bench_timescale", bench.get("timescale") or "")
put("period_ns", str(design["clocks"][0]["period_ns"]))
print("runs=(" + " ".join(shlex.quote(p) for p in bench["plusargs"]) + ")")
EOF
# shellcheck disable=SC1091
source "$build/design.env"

# Collect the sources
sources=($design_files)
for model in rtl/macros/*.sv; do
  [ -f "$model" ] && sources+=("$model")
done
if grep -q "ICGx1_ASAP7_75t_R" $design_files; then
  sources+=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi
sources+=($bench_files)

options=(--binary --timing -Wno-fatal -j 4 --top-module "$bench_top")
options+=(--Mdir "$build/obj" -o "$bench_top")
for dir in $design_inc $bench_inc; do options+=("-I$dir"); done
for define in $design_defines $bench_defines; do options+=("+define+$define"); done
[ -n "$bench_timescale" ] && options+=(--timescale "$bench_timescale")

# Build
echo "run_bench: building $bench_top from ${#sources[@]} files"
if ! verilator "${options[@]}" "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "run_bench: build failed, see $build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry; a run passes when its last bench line is BENCH PASS
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ -n "$pattern" ] && [[ "$name" != *$pattern* ]]; then
    continue
  fi
  log="$build/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/$bench_top" $plusargs $extra "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ';' -)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL %-28s %6.1f s  exit %s: %s\n' "$name" "$seconds" "$status" "$last"
    grep -m 3 '^ERROR' "$log" | sed 's/^/     /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
