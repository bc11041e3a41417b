#!/usr/bin/env bash
# =============================================================================
# plant_faults.sh : crossing testbench must fail on planted faults
# =============================================================================
set -uo pipefail

build=$(realpath -m "${BUILD:-build}")/faults
root=../../..
caught=0
missed=0

plant() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  local copy="$build/$name"
  rm -rf "$copy" && mkdir -p "$copy"
  cp "$root"/rtl/common/*.sv "$copy"/
  sed -i "s/$pattern/$replacement/" "$copy/$file"
  if cmp -s "$root/rtl/common/$file" "$copy/$file"; then
    echo "fault $name: pattern not found"; missed=$((missed + 1)); return
  fi
  iverilog -g2012 -o "$copy/tb.vvp" tb_crossings.sv "$copy"/*.sv || { echo "fault $name: build failed"; missed=$((missed + 1)); return; }
  vvp -n "$copy/tb.vvp" > "$copy/tb.log" 2>&1
  if grep -qE 'crossings: [0-9]+ passed, [1-9][0-9]* failed' "$copy/tb.log"; then
    echo "fault $name: caught"; caught=$((caught + 1))
  else
    echo "fault $name: missed"; missed=$((missed + 1))
  fi
}

# -- faults
plant fifo_one_sided_reset  async_fifo.sv 'assign unit_reset = write_reset | read_reset' 'assign unit_reset = write_reset'
plant fifo_full_compare     async_fifo.sv '{~read_gray_seen\[DEPTH_BITS:DEPTH_BITS-1\]' '{read_gray_seen[DEPTH_BITS:DEPTH_BITS-1]'
plant fifo_next_gray_reset  async_fifo.sv "write_gray_after <= (DEPTH_BITS+1)'(1);" "write_gray_after <= '0;"
plant gray_binary_crossing  gray_sync.sv  'source_count ^ (source_count >> 1)' 'source_count'
plant pulse_level_output    pulse_sync.sv 'toggle_seen\[2\] ^ toggle_seen\[1\]' 'toggle_seen[1]'
plant slice_copy_kept        register_slice.sv 'else if (advance) *spare_copy <= 1.b0;' 'else if (advance) spare_copy <= spare_copy;'
plant slice_copy_never_set   register_slice.sv "spare_copy <= 1'b1;" "spare_copy <= 1'b0;"
plant slice_spare_skipped    register_slice.sv 'out_data <= spare_valid ? spare_data : in_data' 'out_data <= in_data'
plant slice_ready_bubble     register_slice.sv 'assign in_ready = !spare_' 'assign in_ready = !out_valid \&\& !spare_'
plant slice_ready_from_input register_slice.sv 'assign in_ready = !spare_' 'assign in_ready = (in_valid || out_ready) \&\& !spare_'

echo "faults: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
