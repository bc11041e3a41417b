#!/usr/bin/env bash
# =============================================================================
# run_cases.sh : run testbench cases in parallel and total them
# =============================================================================
set -uo pipefail

binary=$1
logs=$2
jobs=$3
shift 3

mkdir -p "$logs"
[ -x "$binary" ] || { echo "tb: no testbench binary $binary"; echo "tb: 0 passed, 1 failed"; exit 1; }

run_one() {
  local binary=$1 logs=$2 case=$3
  local name
  name=$(basename "$case" .txt)
  if [ -n "${COVERAGE_DIR:-}" ]; then
    mkdir -p "$COVERAGE_DIR"
    (cd "$logs" && COVERAGE_FILE="$COVERAGE_DIR/$name.dat" timeout 900 "$binary" "$case") > "$logs/$name.log" 2>&1
  else
    (cd "$logs" && timeout 900 "$binary" "$case") > "$logs/$name.log" 2>&1
  fi
}
export -f run_one

printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one "$0" "$1" "$2"' "$binary" "$logs" {}

passed=0
failed=0
for case in "$@"; do
  name=$(basename "$case" .txt)
  result=$(grep -E '^case .*: (pass|FAIL)' "$logs/$name.log" 2>/dev/null | tail -n 1)
  case "$result" in
    *": pass "*) passed=$((passed + 1)); echo "pass  $name";;
    *": FAIL"*)  failed=$((failed + 1)); echo "FAIL  $name: $(grep -m 1 '^FAIL' "$logs/$name.log" | cut -c1-160)";;
    *)           failed=$((failed + 1)); echo "FAIL  $name: no result line (see $logs/$name.log)";;
  esac
done

echo "tb: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
