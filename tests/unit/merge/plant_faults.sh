#!/usr/bin/env bash
# =============================================================================
# plant_faults.sh : merge and sort testbenches must fail on planted faults
# =============================================================================
set -uo pipefail

build=$(realpath -m "${BUILD:-build}")/faults
root=$(realpath ../../..)
caught=0
missed=0

plant() {
  local name=$1 file=$2 pattern=$3 replacement=$4 top=$5 bench=$6
  local copy="$build/$name"
  rm -rf "$copy" && mkdir -p "$copy"
  cp "$root"/rtl/pkg/readout_pkg.sv "$root"/rtl/merge/*.sv "$copy"/
  local lines twice
  lines=$(sed -n "/$pattern/p" "$copy/$file" | wc -l)
  twice=$(sed -n "s/$pattern/&/2p" "$copy/$file" | wc -l)
  if [ "$lines" -ne 1 ] || [ "$twice" -ne 0 ]; then
    echo "fault $name: pattern found $lines times, not once"; missed=$((missed + 1)); return
  fi
  sed -i "s/$pattern/$replacement/" "$copy/$file"
  if cmp -s "$root/rtl/merge/$file" "$copy/$file"; then
    echo "fault $name: pattern not found"; missed=$((missed + 1)); return
  fi
  local sources="$copy/readout_pkg.sv $copy/merge_fifo.sv $copy/merge_moments.sv $copy/merge_unit.sv"
  local parameters=-GTIMEOUT_CYCLES=2048
  local flags="-std=c++17 -O2"
  local extra=
  if [ "$top" = event_sort ]; then
    sources="$copy/readout_pkg.sv $copy/event_sort.sv"
    parameters=
  elif [ "$top" = seam_top ]; then
    sources="$sources $root/rtl/stripe/estimator_core.sv seam_top.sv"
    parameters=
    flags="$flags -DSEAM_ESTIMATOR -I$root/model/include"
    extra=$root/model/src/estimator.cpp
  fi
  verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-UNUSEDPARAM -O2 -CFLAGS "$flags" \
    --top-module "$top" $parameters -Mdir "$copy/obj" $sources "$bench" $extra -o tb > "$copy/build.log" 2>&1 \
    || { echo "fault $name: build failed"; missed=$((missed + 1)); return; }
  "$copy/obj/tb" > "$copy/tb.log" 2>&1
  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' "$copy/tb.log"; then
    echo "fault $name: caught"; caught=$((caught + 1))
  else
    echo "fault $name: missed"; missed=$((missed + 1))
  fi
}

# -- faults
plant diagonal_seam_ignored merge_unit.sv 'seam_candidates\[k\] = right_any\[k\] && left_any\[k+1\]' \
      'seam_candidates[k] = right_mask[k] \&\& left_mask[k+1]' merge_unit tb_merge.cpp
plant merge_counted_once    merge_unit.sv "decrement_amount <= 2'd2" "decrement_amount <= 2'd1" merge_unit tb_merge.cpp
plant cross_moment_dropped  merge_moments.sv 'if (b_valid) shared_q' 'if (c_valid) shared_q' merge_unit tb_merge.cpp
plant multiple_blobs_missed event_sort.sv "> 3'd1" "> 3'd2" event_sort tb_sort.cpp
plant last_pixel_late       merge_unit.sv "stream_index + 5'd1 == member_count" "stream_index == member_count" seam_top tb_merge.cpp
plant stale_shadow_kept     merge_unit.sv "= !map_slot_used;" "= 1'b0;" merge_unit tb_merge.cpp
plant ready_head_unsettled  merge_unit.sv "ready_nonempty && !ready_settle" "ready_nonempty" merge_unit tb_merge.cpp
plant count_word_misread    event_sort.sv "4'd3:    marker_field = 2'd1" "4'd3:    marker_field = 2'd2" event_sort tb_sort.cpp
plant token_free_ignored    event_sort.sv "if (token_free) begin" "if (!token_full) begin" event_sort tb_sort.cpp
plant region_full_ignored   event_sort.sv 'push\[s\] = grant_stage\[s\] \&\& !region_full\[s\];' 'push[s] = grant_stage[s];' \
      event_sort tb_sort.cpp
plant token_fix_dropped     event_sort.sv '|(grant_token \& token_load)' "1'b0" event_sort tb_sort.cpp
plant list_half_at_start    event_sort.sv 'list_half_q               <= list_half;' \
      'list_half_q <= frame_start ? list_half : list_half_q;' event_sort tb_sort.cpp
plant list_open_at_start    event_sort.sv 'list_open_q               <= list_open;' \
      'list_open_q <= frame_start ? list_open : list_open_q;' event_sort tb_sort.cpp
plant list_half_late        event_sort.sv 'list_half_q,$' 'list_half,' event_sort tb_sort.cpp
plant list_bits_swapped     event_sort.sv "2'd0, release_list_open, release_list_half}" \
      "2'd0, release_list_half, release_list_open}" event_sort tb_sort.cpp
plant dropped_open_kept     event_sort.sv 'list_open_q \&\& !frame_flags_q\[FLAG_DROPPED\]' 'list_open_q' \
      event_sort tb_sort.cpp
plant open_gated_by_partial event_sort.sv 'frame_flags_q\[FLAG_DROPPED\]' 'frame_flags_q[1]' event_sort tb_sort.cpp

echo "faults: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
