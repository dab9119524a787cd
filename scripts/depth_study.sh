#!/usr/bin/env bash
# Throughput and cell count at each bank queue depth
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/depth
mkdir -p "$out"
table="$out/depth_study.csv"
echo "depth,cells,registers_note,cells_per_cycle,cells_per_cycle_banks8" > "$table"

for depth in 1 2 3 4; do
    folder="$out/$depth"
    echo "depth_study: depth $depth"

    # Copy the RTL with another default depth
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"
    sed -i -E "s/(parameter int BANK_QUEUE_DEPTH = )[0-9]+/\1$depth/" "$folder/rtl/cell_writer.sv"
    grep -q "BANK_QUEUE_DEPTH = $depth" "$folder/rtl/cell_writer.sv"

    # Point a design description at the copy
    python3 - "$folder" <<'PY'
import json, sys
folder = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
json.dump(design, open(f"{folder}/design.json", "w"), indent=1)
PY

    # Run the two throughput runs
    DESIGN_JSON="$folder/design.json" BENCH_BUILD="$folder/bench" tests/run_bench.sh banks8 > "$folder/banks8.txt" || true
    DESIGN_JSON="$folder/design.json" BENCH_BUILD="$folder/bench" tests/run_bench.sh workload > "$folder/workload.txt" || true
    workload=$(cat "$folder"/bench/logs/test=workload*.log | grep -o '^FIGURE cells_per_cycle [0-9.]*' | head -1 | cut -d' ' -f3)
    banks8=$(cat "$folder"/bench/logs/test=banks8*.log | grep -o '^FIGURE cells_per_cycle_banks8 [0-9.]*' | head -1 | cut -d' ' -f3)
    echo "depth_study: depth $depth workload ${workload:-none} banks8 ${banks8:-none}"

    # Synthesize the copy
    make -s depth-synth DEPTH_OUT="$(pwd)/$folder/synth" DEPTH_RTL="$(pwd)/$folder/rtl" > "$folder/synth.txt"
    cells=$(awk '/^threshold/ {sum += $3} END {print sum}' "$folder/synth.txt")
    echo "depth_study: depth $depth cells $cells"
    echo "$depth,$cells,,${workload:-none},${banks8:-none}" >> "$table"
done
cat "$table"
