#!/usr/bin/env bash
# =============================================================================
# field_mutants.sh : field update cases on mutated RTL
# =============================================================================
# usage: field_mutants.sh ROOT BUILD
# BUILD must hold the model library of the bench (BUILD/model).
set -uo pipefail

root=$(realpath "$1")
build=$(realpath -m "$2")
caught=0
missed=0

# mutant NAME FILE PATTERN REPLACEMENT CASE
# The bench is built from a copy of rtl/ with one line changed, and CASE must fail.
mutant() {
  local name=$1 file=$2 pattern=$3 replacement=$4 case=$5
  local tree=$build/field_mutants/$name
  rm -rf "$tree" && mkdir -p "$tree/tb"
  cp -r "$root/rtl" "$tree/rtl"
  ln -s "$root/model" "$tree/model"
  ln -s "$build/model" "$tree/tb/model"
  sed -i "s/$pattern/$replacement/" "$tree/rtl/$file"
  if cmp -s "$root/rtl/$file" "$tree/rtl/$file"; then
    echo "missed  $name: pattern not found"; missed=$((missed + 1)); return
  fi
  if ! make -C "$root/tests/tb" build ROOT="$tree" BUILD="$tree/tb" > "$tree/build.log" 2>&1; then
    echo "missed  $name: bench build failed"; missed=$((missed + 1)); return
  fi
  (cd "$tree" && timeout 900 "$tree/tb/obj/Vtb_top" "$root/tests/cases/$case.txt") > "$tree/$case.log" 2>&1
  if grep -q '^case .*: FAIL' "$tree/$case.log" && ! grep -q 'FAIL (error)' "$tree/$case.log"; then
    echo "caught  $name ($case): $(grep -m 1 '^FAIL' "$tree/$case.log" | cut -c1-110)"; caught=$((caught + 1))
  else
    echo "missed  $name ($case)"; missed=$((missed + 1))
  fi
}

mutant golden_writable    control/flash_controller.sv '!(with_address \&\& in_primary)' '!with_address' \
  field_golden_refused
mutant any_key            control/flash_controller.sv 'if (register_write_data == RECONFIGURE_KEY) ' '' \
  field_reconfigure
mutant sensor_refused     control/flash_controller.sv '(!sensor_bus \&\& !allowed_read \&\& !allowed_modify)' \
  '(!allowed_read \&\& !allowed_modify)' field_sensor_bus
mutant address_low_byte   control/flash_controller.sv 'header        <= {command\[7:0\], address};' \
  "header        <= {command[7:0], address[23:8], 8'h00};" field_primary_update

echo "field mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
