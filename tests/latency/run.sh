#!/usr/bin/env bash
set -euo pipefail

UPDATE_LIMIT=8
PIVOT_LIMIT=34
JOBS=2                                # per build, two builds run at once

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

self_test=0
build=build/latency
for argument in "$@"; do
  case $argument in
    --self-test) self_test=1 ;;
    -*) echo "usage: $0 [--self-test] [BUILD_FOLDER]" >&2; exit 2 ;;
    *) build=$argument ;;
  esac
done
mkdir -p "$build"
build=$(cd "$build" && pwd)

rtl=(rtl/pue_seed_table.sv rtl/pue_sync.sv rtl/pue_clock_gate.sv rtl/pue_sram.sv rtl/pue_passthru.sv
     rtl/pue_lane.sv rtl/pue_pivot.sv rtl/pue_colscale.sv rtl/pue_bank_xbar.sv rtl/pue_stream_in.sv
     rtl/pue_stream_out.sv rtl/pue_regs.sv rtl/pue_seq.sv rtl/pue.sv)
models=(sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v)

command -v verilator > /dev/null || { echo "FAIL: verilator not found" >&2; exit 1; }

# STIMULUS
python3 tests/latency/gen_stimulus.py "$build/stimulus"

# BUILD AND RUN
# bench NAME LANES SOURCE [OPTION...], exit code in BUILD/NAME/status
bench() {
  local folder=$build/$1
  local lanes=$2
  local source=$3
  shift 3
  local files=()
  local file

  for file in "${rtl[@]}" "${models[@]}"; do
    files+=("$source/$file")
  done
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -j "$JOBS" --timescale 1ns/1ps --top-module pue_latency_tb \
         -GLANES="$lanes" -Mdir "$folder/obj" -o pue_latency "$@" "${files[@]}" tests/latency/pue_latency_tb.sv \
         > "$folder/build.log" 2>&1; then
    echo build > "$folder/status"
    return
  fi
  local status=0
  timeout 120 "$folder/obj/pue_latency" +stimulus="$build/stimulus" > "$folder/run.log" 2>&1 || status=$?
  echo "$status" > "$folder/status"
}

# figure NAME KEY: the bench's figure, empty when it printed none
figure() {
  sed -n "s/^FIGURE $2 \([0-9][0-9]*\)$/\1/p" "$build/$1/run.log" | tail -1
}

# REGULAR RUN
if [ "$self_test" = 0 ]; then
  for lanes in 2 4; do
    bench "lanes$lanes" "$lanes" "$root" &
  done
  wait

  result=0
  for lanes in 2 4; do
    folder=$build/lanes$lanes
    status=$(cat "$folder/status")
    if [ "$status" = build ]; then
      echo "LANES=$lanes: FAIL, the build failed (see $folder/build.log)"
      grep -E '^%(Error|Warning)' "$folder/build.log" | head -10 || true
      result=1
      continue
    fi
    warnings=$(grep -c '^%Warning' "$folder/build.log" || true)
    if [ "$warnings" != 0 ]; then
      echo "LANES=$lanes: $warnings lint warnings (see $folder/build.log)"
    fi
    grep -E '^(PASS|FAIL) ' "$folder/run.log" | sed "s/^/LANES=$lanes: /" || true
    update=$(figure "lanes$lanes" update_latency)
    pivot=$(figure "lanes$lanes" pivot_chain)
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -1 || true)
    echo "LANES=$lanes: update_latency ${update:-none} (limit $UPDATE_LIMIT), pivot_chain ${pivot:-none}" \
         "(limit $PIVOT_LIMIT), ${summary:-no summary}, exit $status"
    if [ "$status" != 0 ] || [ -z "$update" ] || [ -z "$pivot" ] || [[ "$summary" != *" 0 failed" ]]; then
      tail -5 "$folder/run.log"
      result=1
    fi
  done
  if [ "$result" = 0 ]; then
    echo "latency check PASS"
  else
    echo "latency check FAIL"
  fi
  exit "$result"
fi

# SELF TEST
# A copy of the RTL with two more registers on the update write request and fifteen more
# behind the pivot result must fail both latency checks.
copy=$build/slowed
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl sim "$copy/"

sed -i -f - "$copy/rtl/pue.sv" << 'EDIT'
/^  \/\/ BANK CROSSBAR AND SRAMS$/i\
  logic [1:0][139:0] uw_late;\
\
  always_ff @(posedge clk) begin\
    uw_late <= {uw_late[0], reset ? 140'd0 : {uw_valid, uw_bank, uw_addr, uw_data}};\
  end\

/u_bank_xbar (/,/);/{
  s/(uw_valid)/(uw_late[1][139])/
  s/(uw_bank)/(uw_late[1][138:136])/
  s/(uw_addr)/(uw_late[1][135:128])/
  s/(uw_data)/(uw_late[1][127:0])/
}
EDIT

sed -i -f - "$copy/rtl/pue_colscale.sv" << 'EDIT'
/^  assign pair_select = pivot_valid || pair_busy;$/{
  i\
  logic [14:0] pivot_late;\
\
  always_ff @(posedge clk) begin\
    pivot_late <= reset ? 15'd0 : {pivot_late[13:0], pivot_valid};\
  end\

  s/pivot_valid/pivot_late[14]/
}
EDIT

if [ "$(grep -c 'uw_late\[1\]' "$copy/rtl/pue.sv")" != 4 ] || ! grep -q 'pivot_late\[14\]' "$copy/rtl/pue_colscale.sv"; then
  echo "self test FAIL: the slowed copy was not made (the RTL no longer matches the edits)"
  exit 1
fi

# The copy's own assertions would stop it before the bench reports, so it is built without them.
bench self_test 2 "$copy" --no-assert
folder=$build/self_test
status=$(cat "$folder/status")
if [ "$status" = build ]; then
  echo "self test FAIL: the slowed copy did not build (see $folder/build.log)"
  exit 1
fi
grep -E '^(PASS|FAIL) ' "$folder/run.log" | sed 's/^/slowed copy: /' || true
update=$(figure self_test update_latency)
pivot=$(figure self_test pivot_chain)
echo "slowed copy: update_latency ${update:-none}, pivot_chain ${pivot:-none}, exit $status"
if [ "$status" != 0 ] && grep -q '^FAIL update latency' "$folder/run.log" && grep -q '^FAIL pivot chain' "$folder/run.log" \
   && [ -n "$update" ] && [ "$update" -gt "$UPDATE_LIMIT" ] && [ -n "$pivot" ] && [ "$pivot" -gt "$PIVOT_LIMIT" ]; then
  echo "self test PASS: the check fails on the slowed copy"
else
  echo "self test FAIL: the check did not catch the slowed copy"
  exit 1
fi
