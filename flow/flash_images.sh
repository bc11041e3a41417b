#!/usr/bin/env bash
# =============================================================================
# flash_images.sh : flash image of each variant beside the golden image
# =============================================================================
# usage: flash_images.sh OUTDIR
# GOLDEN_BIT, COUNTING_BIT and EVENT_BIT name full-size bitstreams (make full).
# Each one left unset is replaced by a small stand-in image from a short flow.
set -euo pipefail

out=$(realpath -m "${1:-build/flash_images}")
mkdir -p "$out"
passed=0
failed=0

# -- stand-in images, one LED divider each so that no two are alike
stand_in() {
  local name=$1 led_bit=$2
  yosys -q -l "$out/$name.synth.log" -p "
    read_slang --top stand_in -G LED_BIT=$led_bit tests/cases/field_images/stand_in.sv
    synth_ecp5 -top stand_in -json $out/$name.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$name.json" \
    --lpf constraints/camera_top.lpf --textcfg "$out/$name.config" --log "$out/$name.pnr.log" --quiet \
    2> "$out/$name.pnr.stderr"
  ecppack --compress "$out/$name.config" "$out/$name.bit"
}

golden=${GOLDEN_BIT:-}
counting=${COUNTING_BIT:-}
event=${EVENT_BIT:-}
[ -n "$golden" ]   || { stand_in golden 24;   golden=$out/golden.bit; }
[ -n "$counting" ] || { stand_in counting 23; counting=$out/counting.bit; }
[ -n "$event" ]    || { stand_in event 22;    event=$out/event.bit; }

# -- flash images as the specification packs them
# assemble OUTPUT PRIMARY GOLDEN GOLDEN_ADDRESS COPY_ADDRESS
assemble() {
  ecpmulti --flashsize 128 --input "$2" --input "$3" --address "$5" \
    --golden "$3" --goldenaddr "$4" --output "$1" > "$1.log" 2>&1
}

for variant in counting event; do
  primary=${!variant}
  assemble "$out/flash_$variant.bin" "$primary" "$golden" 0x400000 0x800000
  if python3 flow/flash_check.py "$out/flash_$variant.bin" --primary "$primary" --golden "$golden" \
       --work "$out/unpack" > "$out/check_$variant.log"; then
    passed=$((passed + 1)); echo "pass  flash_$variant.bin: $(tail -n 1 "$out/check_$variant.log")"
  else
    failed=$((failed + 1)); echo "FAIL  flash_$variant.bin:"; grep '^FAIL' "$out/check_$variant.log"
  fi

  # a field update writes the primary region only
  head -c $((0x400000)) "$out/flash_$variant.bin" > "$out/primary_$variant.bin"
done

# -- beyond the primary region both images are the same
if cmp -s <(tail -c +$((0x400001)) "$out/flash_counting.bin") <(tail -c +$((0x400001)) "$out/flash_event.bin"); then
  passed=$((passed + 1)); echo "pass  flash images equal from 0x400000 on"
else
  failed=$((failed + 1)); echo "FAIL  flash images differ beyond the primary region"
fi

# -- the check seen to fail on wrong addresses
# plant NAME: the check must run to its result line and fail on $out/plant_NAME.bin.
# The plants take the event image as primary, which differs from the golden
# image even where the golden image is the counting image itself.
plant() {
  local name=$1
  python3 flow/flash_check.py "$out/plant_$name.bin" --primary "$event" --golden "$golden" \
    --work "$out/unpack" > "$out/plant_$name.log" 2>&1 || true
  if grep -Eq '^flash_check: [0-9]+ passed, [1-9][0-9]* failed' "$out/plant_$name.log"; then
    passed=$((passed + 1)); echo "pass  plant $name caught: $(grep -m 1 '^FAIL' "$out/plant_$name.log")"
  else
    failed=$((failed + 1)); echo "FAIL  plant $name: the check passed or did not finish"
  fi
}

assemble "$out/plant_golden_address.bin" "$event" "$golden" 0x500000 0x800000
plant golden_address
assemble "$out/plant_copy_address.bin" "$event" "$golden" 0x400000 0x900000
plant copy_address
assemble "$out/plant_swapped.bin" "$golden" "$event" 0x400000 0x800000
plant swapped

# jump address byte 0x40 turned into 0x41
cp "$out/flash_event.bin" "$out/plant_jump_address.bin"
offset=$(python3 -c "import sys; d = open(sys.argv[1], 'rb').read(); print(d.rindex(b'\x7e\x00\x00\x00\x03\x40') + 5)" \
  "$out/plant_jump_address.bin")
printf '\x41' | dd of="$out/plant_jump_address.bin" bs=1 seek="$offset" conv=notrunc status=none
plant jump_address

echo "flash images: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
