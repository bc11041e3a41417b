#!/usr/bin/env bash
# =============================================================================
# run.sh : plant every fault of the table and require its check to fail
# =============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/faults}")
table=${FAULT_TABLE:-$root/tests/faults/table.csv}
jobs=${FAULT_JOBS:-2}
limit=${FAULT_TIMEOUT:-600}

rm -rf "$out/baseline" "$out"/row_*
mkdir -p "$out"
start=$(date +%s)

# -- rows
mapfile -t rows < <(python3 "$root/flow/faults/apply.py" rows "$table")
if [ "${#rows[@]}" -eq 0 ]; then
  echo "faults: no rows in $table"
  echo "faults: 0 passed, 1 failed"
  exit 1
fi

# FAULT_COMMIT takes the copies from a commit instead of the working tree, so
# uncommitted edits in a busy checkout do not enter the clean result.
commit=
if [ -n "${FAULT_COMMIT:-}" ]; then
  commit=$(git -C "$root" rev-parse --verify "$FAULT_COMMIT^{commit}") || { echo "faults: 0 passed, 1 failed"; exit 1; }
  echo "faults: copies of commit ${commit:0:12}"
fi

copy_tree() {
  mkdir -p "$1"
  if [ -n "$commit" ]; then
    git -C "$root" archive "$commit" Makefile rtl tests model flow constraints doc | tar -x -C "$1"
  else
    (cd "$root" && cp -r Makefile rtl tests model flow constraints doc "$1"/)
  fi
}

# -- plant each active row in its own copy
active=()
checks=()
for entry in "${rows[@]}"; do
  IFS=$'\t' read -r id status check pool <<<"$entry"
  [ "$status" = active ] || continue
  dir=$out/row_$id
  copy_tree "$dir/tree"
  python3 "$root/flow/faults/apply.py" apply "$table" "$id" "$dir/tree" > "$dir/plant.log" 2>&1
  echo $? > "$dir/plant.status"
  if [ "$(cat "$dir/plant.status")" = 0 ]; then
    check=$(cat "$dir/tree/.fault_check")
    checks+=("$check")
  fi
  echo "$check" > "$dir/check"
  active+=("$id")
done

# -- clean copy for each check's own result
copy_tree "$out/baseline/tree"
mapfile -t distinct < <(printf '%s\n' "${checks[@]}" | sort -u)

# run_check CHECK TREE DIR: log and exit status of one check in DIR
run_check() {
  local check=$1 tree=$2 dir=$3
  mkdir -p "$dir"
  case "$check" in
    unit:*) timeout "$limit" make -C "$tree/tests/unit/${check#unit:}" -o faults run BUILD="$dir/build" ;;
    pins)   timeout "$limit" python3 "$tree/flow/pins.py" ;;
    lint)   timeout "$limit" make -C "$tree" lint BUILD="$dir/build" ;;
    tb)     timeout "$limit" make -C "$tree/tests/tb" smoke BUILD="$dir/build" ;;
    *)      echo "no such check: $check"; false ;;
  esac > "$dir/check.log" 2>&1
  echo $? > "$dir/check.status"
}
export -f run_check
export limit

jobs_list=$out/jobs.txt
: > "$jobs_list"
for check in "${distinct[@]}"; do
  [ -n "$check" ] && echo "$check $out/baseline/tree $out/baseline/${check//:/_}" >> "$jobs_list"
done
for id in "${active[@]}"; do
  dir=$out/row_$id
  [ "$(cat "$dir/plant.status")" = 0 ] && echo "$(cat "$dir/check") $dir/tree $dir" >> "$jobs_list"
done
xargs -P "$jobs" -L 1 bash -c 'run_check "$@"' _ < "$jobs_list"

# result_line LOG: the last "N passed, N failed" of a check
result_line() {
  grep -E '[0-9]+ passed, [0-9]+ failed' "$1" 2>/dev/null | tail -n 1 | grep -oE '[0-9]+ passed, [0-9]+ failed'
}

failures() { sed -E 's/.*passed, ([0-9]+) failed.*/\1/' <<<"$1"; }

# failure lines of a log, for telling a new failure from one the clean copy has
failure_lines() { grep -E 'FAIL|%Error|%Warning' "$1" 2>/dev/null | sed "s|$2|DIR|g" | sort -u; }

# -- judge every row
passed=0
failed=0
for entry in "${rows[@]}"; do
  IFS=$'\t' read -r id status check pool <<<"$entry"
  if [ "$status" != active ]; then
    echo "row $id: $status, not run"
    continue
  fi
  dir=$out/row_$id
  if [ "$(cat "$dir/plant.status")" != 0 ]; then
    echo "row $id: NOT caught, cannot plant: $(tail -n 1 "$dir/plant.log")"
    failed=$((failed + 1))
    continue
  fi
  check=$(cat "$dir/check")
  base=$out/baseline/${check//:/_}
  base_status=$(cat "$base/check.status" 2>/dev/null || echo missing)
  fault_status=$(cat "$dir/check.status" 2>/dev/null || echo missing)
  verdict=
  note=

  if [ "$fault_status" = 124 ] || [ "$base_status" = 124 ]; then
    verdict="timed out after $limit s"
  elif [ "$check" = lint ]; then
    # lint prints no result line of its own, so its exit status and messages decide
    new=$(comm -13 <(failure_lines "$base/check.log" "$base") \
                   <(failure_lines "$dir/check.log" "$dir") | grep -v '^%Error: Exiting due to' | head -n 1)
    if [ "$base_status" = missing ] || [ "$fault_status" = missing ]; then
      verdict="no exit status"
    elif [ "$fault_status" != 0 ] && [ -n "$new" ]; then
      verdict=caught
      [ "$base_status" != 0 ] && note=" (the clean copy fails lint as well, with other messages)"
    elif [ "$fault_status" != 0 ]; then
      verdict="no message beyond those of the clean copy"
    fi
  else
    base_line=$(result_line "$base/check.log")
    fault_line=$(result_line "$dir/check.log")
    new=$(comm -13 <(failure_lines "$base/check.log" "$base") \
                   <(failure_lines "$dir/check.log" "$dir") | head -n 1)
    if [ -z "$base_line" ]; then
      verdict="no result line from the clean copy"
    elif [ -z "$fault_line" ]; then
      verdict="no result line"
      grep -qE '%Error|syntax error|error:' "$dir/check.log" && verdict="does not build"
    elif [ "$(failures "$fault_line")" -gt "$(failures "$base_line")" ] \
         || { [ "$(failures "$fault_line")" -gt 0 ] && [ -n "$new" ]; }; then
      verdict=caught
    fi
  fi

  if [ "$verdict" = caught ]; then
    echo "row $id: caught by $check$note"
    passed=$((passed + 1))
  else
    echo "row $id: NOT caught by $check${verdict:+, $verdict} (see $dir/check.log)"
    failed=$((failed + 1))
  fi
done

# -- table rules
# A row must be committed before it runs, so an edited table fails the run.
committed=yes
if [ -z "${FAULT_TABLE:-}" ] && git -C "$root" rev-parse --git-dir > /dev/null 2>&1; then
  git -C "$root" diff --quiet HEAD -- tests/faults/table.csv || committed=no
fi
rule_failures=$(python3 - "$table" "$committed" <<'PY'
import csv, sys
rows = [row for row in csv.DictReader(open(sys.argv[1])) if row["status"] == "active"]
problems = []
if sys.argv[2] == "no":
    problems.append("the table has changes that are not committed")
if len(rows) < 3:
    problems.append(f"{len(rows)} active rows, at least 3 are needed")
if not any(row["pool"] in ("constraints", "flow") for row in rows):
    problems.append("no active row in constraints or flow settings")
for problem in problems:
    print(f"faults: table rule not met: {problem}")
PY
)
if [ -n "$rule_failures" ]; then
  echo "$rule_failures"
  failed=$((failed + $(wc -l <<<"$rule_failures")))
fi

echo "faults: $(( $(date +%s) - start )) s with $jobs checks at a time"
echo "faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
