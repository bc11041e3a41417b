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
plant frame_number_reloaded merge_unit.sv 'end else if (frame_start \&\& !frame_known) begin' \
      'end else if (frame_start) begin' merge_unit tb_merge.cpp
plant stale_shadow_kept     merge_unit.sv "= !map_slot_used;" "= 1'b0;" merge_unit tb_merge.cpp
plant ready_head_unsettled  merge_unit.sv "ready_nonempty && !ready_settle" "ready_nonempty" merge_unit tb_merge.cpp
plant count_word_misread    event_sort.sv "4'd3:    marker_field = 2'd1" "4'd3:    marker_field = 2'd2" event_sort tb_sort.cpp
plant token_free_ignored    event_sort.sv "if (token_free) begin" "if (!token_full) begin" event_sort tb_sort.cpp
plant region_full_ignored   event_sort.sv 'push\[s\] = grant_stage\[s\] \&\& !region_full\[s\];' 'push[s] = grant_stage[s];' \
      event_sort tb_sort.cpp
plant token_lane_replaced   event_sort.sv 'pending = (pending | token_set\[s\]) \& lane_valid;' \
      'pending = (token_set[s] != 0 ? token_set[s] : pending) \& lane_valid;' event_sort tb_sort.cpp
plant token_lane_first      event_sort.sv "token_read_lane\[s\] <= pending\[0\] ? 2'd0" "token_read_lane[s] <= 1'b1 ? 2'd0" \
      event_sort tb_sort.cpp
plant not_held_takes_lane   event_sort.sv 'if (window_room) begin' "if (1'b1) begin" event_sort tb_sort.cpp
plant not_held_end_written  event_sort.sv 'if (frame_end_q \&\& start_held)' 'if (frame_end_q)' event_sort tb_sort.cpp
plant near_without_lane     event_sort.sv "take_next\[l\] <= valid_next\[l\] \&\& 2'(l) < lane_next;" \
      "take_next[l] <= 2'(l) < lane_next;" event_sort tb_sort.cpp
plant token_store_unguarded event_sort.sv 'token_store\[s\] = arrival_token\[s\] \&\& !busy' \
      'token_store[s] = arrival_token[s] || !busy' event_sort tb_sort.cpp
plant not_held_flag_missing event_sort.sv "release_early, !release_held," "release_early, 1'b0," event_sort tb_sort.cpp
plant not_held_counts_kept  event_sort.sv "release_held \&\& !lane_fresh\[release_lane\] ? count_q : '0" 'count_q' \
      event_sort tb_sort.cpp
plant not_held_end_early    event_sort.sv ': count_two || start_ended' ": 1'b1" event_sort tb_sort.cpp
plant not_held_end_ignored  event_sort.sv ': count_two || start_ended' ': count_two' event_sort tb_sort.cpp
plant block_next_every_step event_sort.sv "if (release_lane == 2'd3) release_block_next" 'release_block_next' \
      event_sort tb_sort.cpp
plant list_half_at_start    event_sort.sv 'list_half_q               <= list_half;' \
      'list_half_q <= frame_start ? list_half : list_half_q;' event_sort tb_sort.cpp
plant list_open_at_start    event_sort.sv 'list_open_q               <= list_open;' \
      'list_open_q <= frame_start ? list_open : list_open_q;' event_sort tb_sort.cpp
plant list_half_late        event_sort.sv 'list_half_q,$' 'list_half,' event_sort tb_sort.cpp
plant list_bits_swapped     event_sort.sv "!release_held, marker_end\[15:14\]}" \
      "!release_held, marker_end[14], marker_end[15]}" event_sort tb_sort.cpp
plant dropped_open_kept     event_sort.sv 'list_open_q \&\& !frame_flags_q\[FLAG_DROPPED\]' 'list_open_q' \
      event_sort tb_sort.cpp
plant open_gated_by_partial event_sort.sv 'frame_flags_q\[FLAG_DROPPED\]' 'frame_flags_q[1]' event_sort tb_sort.cpp
plant lag_limit_ignored     event_sort.sv '(release_ready || lag_limit)' '(release_ready)' event_sort tb_sort.cpp
plant lag_limit_one_late    event_sort.sv "small_next > 5'(LAG_LIMIT)" "small_next > 5'(LAG_LIMIT + 1)" event_sort tb_sort.cpp
plant early_flag_missing    event_sort.sv "release_early, !release_held," "1'b0, !release_held," event_sort tb_sort.cpp
plant early_flag_always     event_sort.sv 'release_early <= !release_ready;' "release_early <= 1'b1;" event_sort tb_sort.cpp
plant void_grant_taken      event_sort.sv 'if (|(grant_token \& token_request)) begin' 'if (|grant_token) begin' \
      event_sort tb_sort.cpp
plant stale_head_blocks     event_sort.sv "release_stale  = release_state == RELEASE_DROP;" \
      "release_stale  = 1'b0;" event_sort tb_sort.cpp
plant sort_count_at_done    event_sort.sv 'if (sort_sent \&\& release_lane' 'if (marker_done \&\& release_lane' \
      event_sort tb_sort.cpp

echo "faults: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
