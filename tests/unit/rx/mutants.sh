#!/usr/bin/env bash
# =============================================================================
# mutants.sh : planted faults that the scenarios must catch
# =============================================================================
# Each row: file, scenario that must fail, sed expression. A fault whose sed
# changes nothing stops the run, so a renamed line cannot pass unnoticed.
set -u

out=${1:-../../../build/rx/unit/mutants}
root=../../..
mkdir -p "$out"

faults=(
  "rtl/rx/row_buffer.sv|basic|s/read_high ? read_word\[i\]\[19:10\] : read_word\[i\]\[9:0\]/read_high ? read_word[i][9:0] : read_word[i][19:10]/"
  "rtl/rx/delay_control.sv|basic|s/assign delay_direction = '0;/assign delay_direction = '1;/"
  "rtl/pipeline/stripe_sequencer.sv|stagger|s/assign window_over = wait_count >= 9'(WINDOW);/assign window_over = wait_count >= 9'(WINDOW) \&\& in_frame;/"
  "rtl/pipeline/stripe_sequencer.sv|stop|s/missing = {!right_head_available, !left_head_available};/missing = {!left_head_available, !right_head_available};/"
  "rtl/pipeline/stripe_sequencer.sv|basic|s/pixel_value <= {right_row_read_pixels, left_row_read_pixels};/pixel_value <= {right_row_read_pixels, 10'bx, left_row_read_pixels[29:0]};/"
  "rtl/pipeline/stripe_sequencer.sv|acquire|s/if (acquire) begin/if (1'b1) begin/"
  "rtl/pipeline/stripe_sequencer.sv|acquire|s/if (acquire) state <= OPEN;/if (1'b1) state <= OPEN;/"
  "rtl/pipeline/stripe_sequencer.sv|acquire|s/if (acquire) state <= DROP_OPEN;/if (1'b1) state <= DROP_OPEN;/"
  "rtl/pipeline/stripe_sequencer.sv|backlog|s/state <= SAMPLE;/state <= DECIDE;/"
  "rtl/rx/rx_lane.sv|basic|s/(next_index | ~7'((1 << i) - 1))/(next_index \& 7'((1 << i) - 1))/"
  "rtl/rx/delay_control.sv|delay|s/else                  reached <= ~below;/else                  reached <= '0;/"
)

killed=0
survived=0
index=0

for fault in "${faults[@]}"; do
  IFS='|' read -r file scenario expression <<<"$fault"
  index=$((index + 1))
  dir="$out/$index"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$root/$file" "$dir/$(basename "$file")"
  sed -i "$expression" "$dir/$(basename "$file")"
  if cmp -s "$root/$file" "$dir/$(basename "$file")"; then
    echo "mutant $index: the fault does not apply to $file"
    exit 1
  fi

  sources=$(make -s -f Makefile print-sources | tr ' ' '\n' | grep -v "/$(basename "$file")\$" | tr '\n' ' ')
  iverilog -g2012 -o "$dir/tb.vvp" $sources "$dir/$(basename "$file")" || { echo "mutant $index: does not build"; exit 1; }
  timeout 1800 vvp -n "$dir/tb.vvp" +scenario="$scenario" > "$dir/run.log" 2>&1
  line=$(grep -E "^rx $scenario: [0-9]+ passed, [0-9]+ failed" "$dir/run.log" | tail -n 1)
  failures=$(sed -E 's/.*passed, ([0-9]+) failed.*/\1/' <<<"${line:-x passed, 1 failed}")
  if [ "$failures" -gt 0 ]; then
    killed=$((killed + 1))
    echo "mutant $index ($file, $scenario): caught, $line"
    grep '^FAIL' "$dir/run.log" | head -n 3
  else
    survived=$((survived + 1))
    echo "mutant $index ($file, $scenario): not caught"
  fi
done

echo "rx mutants: $killed caught, $survived not caught"
[ "$survived" -eq 0 ]
