#!/usr/bin/env bash
# =============================================================================
# run.sh : control testbench and planted faults
# =============================================================================
set -uo pipefail

build=$(realpath -m "${BUILD:-build}")
root=../../..
mkdir -p "$build"
passed=0
failed=0

# simulate NAME CONTROL_DIR [COMMON_DIR]: prints the testbench result line
simulate() {
  local name=$1 dir=$2 common=${3:-$root/rtl/common}
  if ! iverilog -g2012 -o "$build/$name.vvp" -s tb_control tb_control.sv spi_flash_model.sv \
       "$common"/*.sv "$dir"/*.sv > "$build/$name.build.log" 2>&1; then
    echo "control $name: build failed"; cat "$build/$name.build.log"; return
  fi
  timeout 900 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
  grep -E '^control: [0-9]+ passed, [0-9]+ failed' "$build/$name.log" | tail -n 1
}

# -- testbench
line=$(simulate control "$root/rtl/control")
echo "control testbench: ${line:-no result line}"
if [[ "$line" =~ ([0-9]+)\ passed,\ ([0-9]+)\ failed ]]; then
  passed=$((passed + BASH_REMATCH[1])); failed=$((failed + BASH_REMATCH[2]))
else
  failed=$((failed + 1))
fi

# -- faults that must fail
# plant NAME FILE PATTERN REPLACEMENT, FILE in rtl/control or given as common/NAME
plant() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  local dir="$build/fault_$name"
  rm -rf "$dir" && mkdir -p "$dir/control" "$dir/common"
  cp "$root"/rtl/control/*.sv "$dir/control"/
  cp "$root"/rtl/common/*.sv "$dir/common"/
  [[ "$file" == */* ]] || file="control/$file"
  sed -i "s/$pattern/$replacement/" "$dir/$file"
  if cmp -s "$root/rtl/$file" "$dir/$file"; then
    echo "control fault $name: pattern not found"; failed=$((failed + 1)); return
  fi
  line=$(simulate "fault_$name" "$dir/control" "$dir/common")
  if [[ "$line" =~ [0-9]+\ passed,\ ([1-9][0-9]*)\ failed ]]; then
    echo "control fault $name: caught"; passed=$((passed + 1))
  else
    echo "control fault $name: missed (${line:-no result line})"; failed=$((failed + 1))
  fi
}

plant monitor_undivided   clock_monitor.sv    '\.data_in  (divider\[3\])' '.data_in  (divider[0])'
plant receiver_not_held   control.sv          'sys_reset_request || !left_clock_present  || left_reset_request' 'sys_reset_request || left_reset_request'
plant table_off_by_one    frame_table.sv      'write_index   <= started\[5:0\];' 'write_index   <= count_seen[5:0];'
plant table_tag_ignored   frame_table.sv      '\&\& entry_tag\[frame_table_frame\[5:0\]\] == frame_table_frame\[11:6\];' ';'
plant table_valid_ignored frame_table.sv      'hit       <= entry_valid\[frame_table_frame\[5:0\]\]' 'hit       <= 1'"'"'b1'
plant golden_writable     flash_controller.sv '!(with_address \&\& in_primary)' '!with_address'
plant frame_pixel_counted scan_sync.sv        'end else if (rising\[2\]) begin' 'end else if (rising[2] \&\& !rising[0]) begin'
plant store_mid_word      flash_controller.sv "data_index\\[4:0\\] == 5'd31" "data_index[4:0] == 5'd15"
plant window_high_open    clock_monitor.sv    "if (edges == COUNT_BITS'(HIGH))    high_passed" "if (1'b0) high_passed"
plant reset_copy_early    common/reset_sync_copies.sv 'last <= chain\[STAGES-2\];' \
  'last <= i == 0 ? chain[STAGES-3] : chain[STAGES-2];'
plant stripe_copy_early   common/reset_sync_copies.sv 'last <= chain\[STAGES-2\];' \
  'last <= (COPIES > 4 \&\& i == 5) ? chain[STAGES-3] : chain[STAGES-2];'
plant window_low_late     clock_monitor.sv    "edges == COUNT_BITS'(LOW - 1)" "edges == COUNT_BITS'(LOW + 3)"

echo "control: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
