#!/usr/bin/env bash
# =============================================================================
# check.sh : release rule, expected outcome of each table
# =============================================================================
set -uo pipefail

root=$1
cases=$2
build=$3
rule="python3 $root/flow/release_runs.py"
passed=0
failed=0

# expect NAME STATUS COMMAND...
expect() {
  local name=$1 status=$2
  shift 2
  "$@" > "$build/$name.log" 2>&1
  local actual=$?
  if [ "$actual" = "$status" ]; then
    passed=$((passed + 1)); echo "pass  $name: status $actual, $(tail -n 1 "$build/$name.log")"
  else
    failed=$((failed + 1)); echo "FAIL  $name: status $actual, expected $status"; cat "$build/$name.log"
  fi
}

# -- tables
expect pass              0 $rule decide "$cases/pass.tsv" counting event
expect committed_missed  1 $rule decide "$cases/committed_missed.tsv" counting event
expect committed_hold    1 $rule decide "$cases/committed_hold.tsv" counting event
expect committed_status  1 $rule decide "$cases/committed_status.tsv" counting event
expect committed_unread  1 $rule decide "$cases/committed_unread.tsv" counting event
expect no_other_met      1 $rule decide "$cases/no_other_met.tsv" counting event
expect others_moved      1 $rule decide "$cases/others_moved.tsv" counting event
expect three_runs        1 $rule decide "$cases/three_runs.tsv" counting event
expect image_absent      1 $rule decide "$cases/pass.tsv" counting event spare

# -- a round whose runs left nothing is not met
mkdir -p "$build/empty"
$rule collect "$build/empty" counting 1 2 3 4 -- event 1 2 3 4 > "$build/empty.tsv"
expect empty_round       1 $rule decide "$build/empty.tsv" counting event

# -- no table
printf 'image\tseed\n' > "$build/no_columns.tsv"
expect no_columns        2 $rule decide "$build/no_columns.tsv" counting event
expect no_file           2 $rule decide "$build/absent.tsv" counting event

echo "release_rule: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
