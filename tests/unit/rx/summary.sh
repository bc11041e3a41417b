#!/usr/bin/env bash
# =============================================================================
# summary.sh : add up the scenario results
# =============================================================================
# A scenario without a result line counts as one failure.
set -u

build=$1
shift
passed=0
failed=0

for scenario in "$@"; do
  line=$(grep -E "^rx $scenario: [0-9]+ passed, [0-9]+ failed" "$build/$scenario.log" 2>/dev/null | tail -n 1)
  if [ -z "$line" ]; then
    echo "rx $scenario: no result line"
    failed=$((failed + 1))
    continue
  fi
  echo "$line"
  grep '^FAIL' "$build/$scenario.log"
  passed=$((passed + $(sed -E 's/.*: ([0-9]+) passed.*/\1/' <<<"$line")))
  failed=$((failed + $(sed -E 's/.*passed, ([0-9]+) failed.*/\1/' <<<"$line")))
done

echo "rx: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
