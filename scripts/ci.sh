#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/ci
log=build/ci

passed=()
failed=()
missed=()

# STEPS
# step NAME COMMAND...: passes on exit 0
step() {
  local name=$1
  shift
  local file=$log/${name// /_}.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$file" 2>&1; then
    passed+=("$name")
    echo "   passed in $((SECONDS - start)) s"
  else
    failed+=("$name")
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
    passed+=("$name")
    echo "   passed"
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    missed+=("$name")
    echo "   MISSED, listed in signoff/pending: $(grep "^$name " signoff/pending | cut -c1-160)"
    tail -5 "$file" | sed 's/^/   | /'
  else
    failed+=("$name")
    echo "   FAILED; last lines of $file:"
    tail -15 "$file" | sed 's/^/   | /'
  fi
}

# MODEL AND UNITS
step "model" python3 -m pytest -q tests/model
step "seed table" python3 model/gen_seed_table.py --check
step "cases" python3 tests/gen_cases.py --check
step "unit benches" tests/unit/run.sh build/unit
step "latency" tests/latency/run.sh build/latency
step "latency self-test" tests/latency/run.sh --self-test build/latency

# SIGN-OFF OF THE FUNCTION
step "function" signoff run signoff/pue.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# FLOW THROUGH PLACEMENT
step "placement" make place
step "floorplan check" make check-floorplan
step "floorplan self-test" make check-floorplan-test
step "early" make early
step "equivalence" make equivalence

# SCAN AND RESET ON THE PLACED NETLIST
step "scan shift" make scan-shift
step "scan shift self-test" make scan-shift-test
step "four-state" make xprop
step "four-state self-test" make xprop-test

# OWN CHECKS OF TARGETS
own "slvt" python3 scripts/check_slvt.py build/pue/place.def
step "slvt self-test" python3 scripts/check_slvt.py --self-test
own "fanout" python3 scripts/check_fanout.py --before build/pue/synth.v --after build/pue/place.def
step "fanout self-test" python3 scripts/check_fanout.py --self-test

# SUMMARY
echo
if [ ${#missed[@]} -gt 0 ]; then
  echo "ci: listed misses (signoff/pending): ${missed[*]}"
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "ci: failed: ${failed[*]}"
fi
echo "ci: ${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
