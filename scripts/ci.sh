#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
log=build/ci
rm -rf $log
mkdir -p $log

# STEPS
# Each step leaves its log and a status word (passed, failed or missed) beside it.
status_file() {
  echo "$log/${1// /_}.status"
}

# step NAME COMMAND...: passes on exit 0
step() {
  local name=$1
  shift
  local file=$log/${name// /_}.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$file" 2>&1; then
    echo passed > "$(status_file "$name")"
    echo "   passed in $((SECONDS - start)) s"
  else
    echo failed > "$(status_file "$name")"
    echo "   FAILED in $((SECONDS - start)) s; last lines of $file:"
    tail -15 "$file" | sed 's/^/   | /'
  fi
}

# own NAME COMMAND...: an own check of a target; a failure listed in signoff/pending under NAME is a known miss
own() {
  local name=$1
  shift
  local file=$log/${name// /_}.log
  echo "== $name: $*"
  if "$@" > "$file" 2>&1; then
    echo passed > "$(status_file "$name")"
    echo "   passed"
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    echo missed > "$(status_file "$name")"
    echo "   MISSED, listed in signoff/pending: $(grep "^$name " signoff/pending | cut -c1-160)"
    tail -5 "$file" | sed 's/^/   | /'
  else
    echo failed > "$(status_file "$name")"
    echo "   FAILED; last lines of $file:"
    tail -15 "$file" | sed 's/^/   | /'
  fi
}

# GROUPS
# Six groups share nothing but the checkout and run side by side: the sign-off of the function, the model and
# unit benches, the flow with the checks on its placed netlist, the ECO, release 1.2 and release 1.3. Each
# group's steps run in order; release 1.3's group runs in three parts side by side.
function_group() {
  step "function" signoff run signoff/pue.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
}

unit_group() {
  step "model" python3 -m pytest -q -p no:cacheprovider tests/model
  step "seed table" python3 model/gen_seed_table.py --check
  step "cases" python3 tests/gen_cases.py --check
  step "unit benches" tests/unit/run.sh build/unit
  step "latency" tests/latency/run.sh build/latency
  step "latency self-test" tests/latency/run.sh --self-test build/latency
  step "four-state self-test" make xprop-test
  step "slvt self-test" python3 scripts/check_slvt.py --self-test
  step "fanout self-test" python3 scripts/check_fanout.py --self-test
}

flow_group() {
  step "placement" make place
  step "floorplan check" make check-floorplan
  step "floorplan self-test" make check-floorplan-test
  step "early" make early
  step "equivalence" make equivalence
  step "scan shift" make scan-shift
  step "scan shift self-test" make scan-shift-test
  step "four-state" make xprop
  own "slvt" python3 scripts/check_slvt.py build/pue/place.def
  own "fanout" python3 scripts/check_fanout.py --before build/pue/synth.v --after build/pue/place.def
}

# The ECO of release 1.1: its patched sources, the sign-off of their function, their unit benches and the
# constraints on the patched synthesis. The layout patch needs the routed release and runs in make signoff.
eco_group() {
  step "eco sources" make eco-sources
  release_1_2_group > $log/group_release_1_2.txt 2>&1 &
  release_1_3_group > $log/group_release_1_3.txt 2>&1 &
  step "eco function" signoff run signoff/pue_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_function
  step "eco unit benches" build/pue_eco/src/tests/unit/run.sh build/eco_unit
  step "eco synthesis" make eco-synth
  step "eco early" signoff run signoff/pue_eco.toml --early build/pue_eco/synth.v --out build/signoff/eco_early
  wait
}

# Release 1.2 from the ECO's patched sources through placement: the pins against release 1.1's list, sign-off's
# early run on the placed DEF and the equivalence of the placed netlist with release 1.1's RTL. It starts once
# the ECO's first step has copied the sources that it reads, and runs beside the ECO's other steps.
release_1_2_group() {
  step "release 1.2 placement" make power-place
  step "release 1.2 pins" make power-pins
  step "release 1.2 pins self-test" make power-pins-test
  step "release 1.2 early" make power-early
  step "release 1.2 equivalence" make power-equivalence
  step "release 1.2 power estimate self-test" make power-estimate-test
}

# Release 1.3, the 1.2 GHz grade, from its own patched copy of the ECO's sources. Sign-off's function checks on
# that copy run beside two more parts: its unit benches and latency check, and its layout through placement
# with the pins, the early sign-off run and the equivalence of the placed netlist with the grade's RTL. It
# starts once the ECO's first step has copied the sources that it reads.
release_1_3_group() {
  step "release 1.3 sources" make grade-sources
  release_1_3_layout_group > $log/group_release_1_3_layout.txt 2>&1 &
  release_1_3_bench_group > $log/group_release_1_3_benches.txt 2>&1 &
  step "release 1.3 function" signoff run signoff/pue_1200mhz.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/grade_function
  wait
}

release_1_3_bench_group() {
  step "release 1.3 unit benches" build/pue_1200mhz/src/tests/unit/run.sh "$root/build/grade_unit"
  step "release 1.3 latency" build/pue_1200mhz/src/tests/latency/run.sh "$root/build/grade_latency"
}

release_1_3_layout_group() {
  step "release 1.3 placement" make grade-place
  step "release 1.3 pins" make grade-pins
  step "release 1.3 early" make grade-early
  step "release 1.3 equivalence" make grade-equivalence
}

start=$SECONDS
for group in function unit flow eco; do
  ${group}_group > $log/group_$group.txt 2>&1 &
done
wait
for group in function unit flow eco release_1_2 release_1_3 release_1_3_benches release_1_3_layout; do
  cat $log/group_$group.txt
done

# SUMMARY
passed=()
failed=()
missed=()
for file in $log/*.status; do
  name=$(basename "$file" .status)
  case $(cat "$file") in
    passed) passed+=("${name//_/ }") ;;
    missed) missed+=("${name//_/ }") ;;
    *) failed+=("${name//_/ }") ;;
  esac
done
steps=$(grep -cE '^ *(step|own) "' "$0")
echo
if [ ${#missed[@]} -gt 0 ]; then
  echo "ci: listed misses (signoff/pending): ${missed[*]}"
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "ci: failed: ${failed[*]}"
fi
echo "ci: ${#passed[@]} passed, ${#failed[@]} failed, ${#missed[@]} missed of $steps steps in $((SECONDS - start)) s"
[ ${#failed[@]} -eq 0 ] && [ $((${#passed[@]} + ${#missed[@]})) -eq "$steps" ]
