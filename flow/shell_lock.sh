#!/usr/bin/env bash
# =============================================================================
# shell_lock.sh : locked-shell flow, shown on two placements
# =============================================================================
# usage: shell_lock.sh OUTDIR FIRST_SEED SECOND_SEED
set -euo pipefail

# ECP5 primitives are read as black boxes by slang itself, so their parameters survive
primitives="$(yosys-config --datdir)/ecp5/cells_bb.v"

out=$1
first_seed=${2:-1}
second_seed=${3:-2}
instance=${SHELL_INSTANCE:-u_shell}
mkdir -p "$out"
: "${SHELL_RTL:?SHELL_RTL must list the shell sources}"
: "${REST_RTL:?REST_RTL must list the other sources}"

# -- shell, synthesized once out of context
yosys -q -l "$out/shell_synth.log" -p "
  read_slang --top interface_shell $SHELL_RTL $primitives
  synth_ecp5 -nowidelut -top interface_shell -json $out/shell.json
"
yosys -q -p "read_json $out/shell.json; blackbox interface_shell; write_verilog -blackboxes -selected $out/shell_stub.v" 

# -- pipeline, variant and top around the shell's black box
yosys -q -l "$out/rest_synth.log" -p "
  read_verilog -lib $out/shell_stub.v
  read_slang --top camera_top $REST_RTL $primitives
  synth_ecp5 -nowidelut -top camera_top -json $out/rest.json
"

# -- join without re-synthesis
python3 flow/join_netlists.py "$out/joined_hier.json" "$out/rest.json" "$out/shell.json"
yosys -q -p "read_json $out/joined_hier.json; hierarchy -top camera_top; flatten; write_json $out/joined.json"
sha256sum "$out/shell.json" > "$out/shell.sha256"

# -- first placement, shell free
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/joined.json" \
  --lpf constraints/camera_top.lpf --placer static --seed "$first_seed" --timing-allow-fail \
  --write "$out/first.json" --report "$out/first_report.json" --log "$out/first.log" --quiet
python3 flow/export_shell_placement.py "$out/first.json" "$out/shell_map.json" "$instance."

# -- second placement, shell fixed to the exported sites
SHELL_MAP="$out/shell_map.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/joined.json" \
  --lpf constraints/camera_top.lpf --placer static --seed "$second_seed" --timing-allow-fail \
  --pre-place flow/apply_shell_placement.py \
  --write "$out/second.json" --report "$out/second_report.json" --log "$out/second.log" --quiet

# -- compare
python3 flow/compare_shell_placement.py "$out/first.json" "$out/second.json" "$instance."
