#!/usr/bin/env bash
# =============================================================================
# separators.sh : testbench against cores with a broken carry-chain separator
# =============================================================================
# usage: separators.sh [OUTDIR]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -m "${1:-$root/build/estimator/separators}")
mkdir -p "$out"

# name | original text | replacement
mutants=(
  "width_borrow_kept|setup_x_max, setup_busy, 3'b0, sum_x}|setup_x_max, setup_idle, 3'b0, sum_x}"
  "bin_carry_kept|8'd0, pass_idle, third,|8'd0, pass_busy, third,"
  "search_carry_kept|search_b >> 1, fit_idle, search_b, fit_idle,|search_b >> 1, fit_busy, search_b, fit_idle,"
)

caught=0
missed=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r name original replacement <<<"$entry"
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl/stripe"
  cp -r "$root/rtl/pkg" "$dir/rtl/"
  ln -s "$root/model" "$dir/model"
  cp "$root/rtl/stripe/estimator_core.sv" "$dir/rtl/stripe/"
  if ! grep -qF -- "$original" "$dir/rtl/stripe/estimator_core.sv"; then
    echo "mutant $name: text not found"
    missed=$((missed + 1))
    continue
  fi
  python3 - "$dir/rtl/stripe/estimator_core.sv" "$original" "$replacement" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if ! make -C "$here" all ROOT="$dir" BUILD="$dir/build" > "$dir/build.log" 2>&1; then
    echo "mutant $name: does not build"
    missed=$((missed + 1))
    continue
  fi
  "$dir/build/Vestimator_core" > "$dir/run.log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$dir/run.log" | tail -n 1)
  failed=$(sed -E 's/.*passed, ([0-9]+) failed.*/\1/' <<<"$line")
  if [ -n "$line" ] && [ "$failed" -gt 0 ]; then
    echo "mutant $name: caught ($line)"
    caught=$((caught + 1))
  else
    echo "mutant $name: MISSED (${line:-no result line})"
    missed=$((missed + 1))
  fi
done
echo "separators: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
