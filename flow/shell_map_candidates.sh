#!/usr/bin/env bash
# =============================================================================
# shell_map_candidates.sh : shell-free placements ranked by shell paths
# =============================================================================
# usage: shell_map_candidates.sh OUTDIR
# Places the counting image with the shell free on four seeds side by side
# (5 and 6 with the MAC's block RAMs by the PHY pins) and lists, for each, the
# shell's paths by the placer's delay estimates. The map is then written from
# the chosen run with `make shell-map RUN=OUTDIR/counting/seedN`.
set -euo pipefail

out=$(realpath -m "$1")
flow/synth_joined.sh counting "$out/counting"
sha256sum "$out/counting/shell.json"

# -- placements
export FLOORPLAN_KINDS="MULT18X18D DP16KD" MERGE_FLOORPLAN=1 VARIANT_FLOORPLAN=1 SYS_FLOORPLAN=0
pids=()
for entry in "2 0" "3 0" "5 1" "6 1"; do
  read -r seed shell_floorplan <<< "$entry"
  run="$out/counting/seed$seed"
  mkdir -p "$run"
  FLOORPLAN_REGIONS="$run/regions.txt" SHELL_FLOORPLAN=$shell_floorplan \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
      --json "$out/counting/camera_top.json" --lpf constraints/camera_top.lpf \
      --placer static --seed "$seed" --no-route --pre-place flow/floorplan.py \
      --write "$run/placed.json" --log "$run/place.log" --quiet &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

# -- estimated shell paths
for seed in 2 3 5 6; do
  run="$out/counting/seed$seed"
  NET_DELAYS="$run/net_delays.tsv" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$run/placed.json" --lpf constraints/camera_top.lpf \
    --no-pack --no-place --no-route --run flow/net_delays.py --quiet
  for entry in "sys_clk 8.0" "rx_left_clk 10.0" "rx_right_clk 10.0" "rgmii_rxc 8.0"; do
    read -r clock period <<< "$entry"
    python3 flow/path_list.py "$run/placed.json" "$run/net_delays.tsv" "$clock" 400 > "$run/paths_$clock.txt"
    echo "seed $seed $clock: $(python3 flow/shell_path_excess.py "$run/paths_$clock.txt" "$period")"
  done
done | tee "$out/shell_paths.txt"
