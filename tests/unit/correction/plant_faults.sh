#!/usr/bin/env bash
# =============================================================================
# plant_faults.sh : correction testbench must fail on planted faults
# =============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/unit/correction}")/faults
library=$(realpath -m "${LIBRARY:-$build/../model/libreadout_model.a}")
source=$(realpath -m "${CORRECTION:-$root/rtl/stripe/stripe_correction.sv}")
jobs=${FAULT_JOBS:-3}

# name, original text, replacement: the text must occur exactly once in the
# unit, and a fault that cannot be planted counts as missed
faults=(
  walk_not_stepped
    'walk_address <= {walk_address[6:0], walk_feedback};'
    'walk_address <= walk_address;'
  compare_column_only
    'assign listed            = arrive0_valid && key_pair_equal[8] && &key_quad_equal;'
    'assign listed            = arrive0_valid && &key_pair_equal[2:0] && head[6] == key[6];'
  listed_in_common_mode
    '$signed({arrive2_d[10], arrive2_d}) < $signed(hit_level_q) && !arrive2_listed;'
    '$signed({arrive2_d[10], arrive2_d}) < $signed(hit_level_q);'
  listed_foreground
    'stream_foreground <= corrected_valid && !corrected_listed'
    'stream_foreground <= corrected_valid'
  wrong_half_read
    'head <= table_memory[{1'"'"'b1, list_half, walk_address}];'
    'head <= table_memory[{1'"'"'b1, !list_half, walk_address}];'
  list_open_inverted
    'list_open <= head[17] && !walk_passed;'
    'list_open <= !(head[17] && !walk_passed);'
  common_mode_rounded
    'common_mode[mode_bank] <= 12'"'"'(product >>> 16);'
    'common_mode[mode_bank] <= 12'"'"'((product + 36'"'"'sd32768) >>> 16);'
  offset_bits_shifted
    'offset_word    <= table_q[9:0];'
    'offset_word    <= table_q[10:1];'
  entry_bit_unchecked
    'assign listed            = arrive0_valid && key_pair_equal[8] && &key_quad_equal;'
    'assign listed            = arrive0_valid && head[16] == key[16] && &key_quad_equal;'
  first_entry_not_read
    'assign walk_read         = walk_start || listed;'
    'assign walk_read         = listed;'
  walk_not_restarted
    'walk_address <= '"'"'0;'
    'walk_address <= walk_address;'
  passed_flag_never_set
    'if (listed && walk_address == 8'"'"'d0) walk_passed <= 1'"'"'b1;'
    'if (listed && walk_address == 8'"'"'d0) walk_passed <= 1'"'"'b0;'
  head_before_swap
    'assign walk_read         = walk_start || listed;'
    'assign walk_read         = frame_start || listed;'
  table_write_in_reset
    'if (table_write) table_memory[column_address] <= table_data;'
    'if (table_write && !reset) table_memory[column_address] <= table_data;'
)
names=()
for ((i = 0; i < ${#faults[@]}; i += 3)); do names+=("${faults[i]}"); done

# -- plant and build every fault in its own copy, and the clean unit
rm -rf "$build"
mkdir -p "$build/clean"
cp "$source" "$build/clean/stripe_correction.sv"
echo 0 > "$build/clean/plant.status"
for ((i = 0; i < ${#faults[@]}; i += 3)); do
  copy=$build/${faults[i]}
  mkdir -p "$copy"
  cp "$source" "$copy/stripe_correction.sv"
  python3 - "$copy/stripe_correction.sv" "${faults[i+1]}" "${faults[i+2]}" > "$copy/plant.log" 2>&1 <<'PY'
import sys
path, original, replacement = sys.argv[1:4]
text = open(path).read()
count = text.count(original)
if count != 1:
    sys.exit(f"text found {count} times: {original}")
open(path, "w").write(text.replace(original, replacement))
PY
  echo $? > "$copy/plant.status"
done

build_and_run() {
  local copy=$1
  [ "$(cat "$copy/plant.status")" = 0 ] || return 0
  if make -C "$here" build BUILD="$copy" CORRECTION="$copy/stripe_correction.sv" LIBRARY="$library" \
       BUILD_JOBS=1 > "$copy/make.log" 2>&1; then
    "$copy/obj/Vstripe_correction" > "$copy/tb.log" 2>&1
  fi
  return 0
}
export -f build_and_run
export here library
printf "$build/%s\n" clean "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'build_and_run "$@"' _ {}

# failed_tests LOG: the tests a run failed, one line
failed_tests() { grep -E '^FAIL [a-z0-9_]+: [0-9]+ checks' "$1" | awk '{ sub(":", "", $2); print $2 }' | sort | tr '\n' ' '; }

# -- judge
# A fault is caught by the tests it fails that pass on the clean unit.
caught=0
missed=0
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$build/clean/tb.log" 2>/dev/null; then
  echo "faults: the clean unit gives no result (see $build/clean), no fault is judged"
  echo "faults: 0 passed, ${#names[@]} failed"
  exit 1
fi
clean_failed=$(failed_tests "$build/clean/tb.log")
[ -n "$clean_failed" ] && echo "faults: failed on the clean unit too, not counted: ${clean_failed% }"
for name in "${names[@]}"; do
  copy=$build/$name
  if [ "$(cat "$copy/plant.status")" != 0 ]; then
    echo "fault $name: NOT caught, cannot plant: $(tail -n 1 "$copy/plant.log")"
    missed=$((missed + 1))
    continue
  fi
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$copy/tb.log" 2>/dev/null | tail -n 1)
  if [ ! -f "$copy/tb.log" ]; then
    echo "fault $name: NOT caught, does not build (see $copy/make.log)"
    missed=$((missed + 1))
    continue
  fi
  if [ -z "$line" ]; then
    echo "fault $name: NOT caught, no result line (see $copy/tb.log)"
    missed=$((missed + 1))
    continue
  fi
  tests=
  for test in $(failed_tests "$copy/tb.log"); do
    [[ " $clean_failed " == *" $test "* ]] || tests+="$test "
  done
  if [ -n "$tests" ]; then
    echo "fault $name: caught by ${tests% }"
    caught=$((caught + 1))
  else
    echo "fault $name: NOT caught ($line)"
    missed=$((missed + 1))
  fi
done

if [ "${#names[@]}" -lt 10 ]; then
  echo "faults: ${#names[@]} planted, at least 10 are needed"
  missed=$((missed + 1))
fi
echo "faults: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
