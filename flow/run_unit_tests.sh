#!/usr/bin/env bash
# =============================================================================
# run_unit_tests.sh : run every unit testbench under tests/unit
# =============================================================================
# Each tests/unit/<unit>/ has a Makefile whose target `run` builds into BUILD
# and ends with the line "N passed, N failed". Units run PARALLEL at a time.
set -uo pipefail

out=$(realpath -m "${1:-build/unit}")
parallel=${PARALLEL:-4}
mkdir -p "$out"

# -- run
run_unit() {
  local dir=$1 out=$2 unit
  unit=$(basename "$dir")
  make -C "$dir" run BUILD="$out/$unit" > "$out/$unit.log" 2>&1
  echo $? > "$out/$unit.status"
}
export -f run_unit
rm -f "$out"/*.status
ls -d tests/unit/*/ | xargs -P "$parallel" -I{} bash -c 'run_unit "$@"' _ {} "$out"

# -- collect
total_passed=0
total_failed=0
broken=()
for dir in tests/unit/*/; do
  unit=$(basename "$dir")
  log="$out/$unit.log"
  status=$(cat "$out/$unit.status" 2>/dev/null || echo missing)
  [ -f "$dir/Makefile" ] || { broken+=("$unit: no Makefile"); continue; }
  line=$(grep -E '^[A-Za-z_:-]* ?[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    broken+=("$unit: no result line (exit $status)")
    tail -n 20 "$log"
    continue
  fi
  passed=$(sed -E 's/.*\b([0-9]+) passed.*/\1/' <<<"$line")
  failed=$(sed -E 's/.*passed, ([0-9]+) failed.*/\1/' <<<"$line")
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$status" != 0 ] && [ "$failed" -eq 0 ]; then
    broken+=("$unit: exit $status with no failed test")
    tail -n 20 "$log"
  fi
  echo "unit $unit: $line"
done

for entry in "${broken[@]}"; do echo "unit broken: $entry"; done
echo "units: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "${#broken[@]}" -eq 0 ]
