#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/unit}
mkdir -p "$build"
build=$(cd "$build" && pwd)
command -v verilator > /dev/null || { echo "FAIL: verilator not found" >&2; exit 1; }

# VECTORS
python3 tests/unit/gen_lane_vectors.py --output "$build/lane_vectors.txt" || exit 1
python3 tests/unit/gen_pivot_vectors.py --output "$build" || exit 1

# BENCHES
# name, top, parameters, plusargs, sources
benches=(
  "lane|pue_lane_tb||+vectors=$build/lane_vectors.txt|rtl/pue_clock_gate.sv sim/ICGx1_ASAP7_75t_R.v rtl/pue_lane.sv"
  "bank_xbar|pue_bank_xbar_tb|||rtl/pue_clock_gate.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v rtl/pue_sram.sv rtl/pue_bank_xbar.sv"
  "fakeram_model|fakeram_model_tb|||sim/fakeram_256x128.v"
  "passthru|pue_passthru_tb|||rtl/pue_passthru.sv"
  "pivot|pue_pivot_tb||+vectors=$build/pivot_vectors.txt|rtl/pue_seed_table.sv rtl/pue_pivot.sv"
  "colscale2|pue_colscale_tb|-GLANES=2|+vectors=$build/column_vectors.txt|rtl/pue_seed_table.sv rtl/pue_pivot.sv rtl/pue_colscale.sv"
  "colscale4|pue_colscale_tb|-GLANES=4|+vectors=$build/column_vectors.txt|rtl/pue_seed_table.sv rtl/pue_pivot.sv rtl/pue_colscale.sv"
  "stream_in|pue_stream_in_tb|||rtl/pue_stream_in.sv"
  "stream_out|pue_stream_out_tb|||rtl/pue_stream_out.sv"
  "regs|pue_regs_tb|||rtl/pue_sync.sv rtl/pue_regs.sv"
  "seq|pue_seq_tb|||rtl/pue_seq.sv"
)

run_bench() {
  local name top parameters plusargs sources folder
  IFS='|' read -r name top parameters plusargs sources <<< "$1"
  folder=$build/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps --top-module "$top" $parameters \
         -Mdir "$folder/obj" -o bench $sources "tests/unit/$top.sv" > "$folder/build.log" 2>&1; then
    echo "$name: build failed" > "$folder/result"
    return
  fi
  if timeout 300 "$folder/obj/bench" $plusargs > "$folder/run.log" 2>&1; then
    echo "$name: $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$folder/run.log" | tail -1)" > "$folder/result"
  else
    echo "$name: run failed, $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$folder/run.log" | tail -1)" > "$folder/result"
  fi
}

# four builds at a time
running=0
for bench in "${benches[@]}"; do
  run_bench "$bench" &
  running=$((running + 1))
  if [ $running -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# SUMMARY
passed=0
failed=0
for bench in "${benches[@]}"; do
  name=${bench%%|*}
  result=$(cat "$build/$name/result" 2>/dev/null || echo "$name: no result")
  echo "$result"
  if [[ $result =~ ^$name:\ [0-9]+\ passed,\ 0\ failed$ ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "unit benches: $passed passed, $failed failed"
[ $failed -eq 0 ]
