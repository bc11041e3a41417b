#!/usr/bin/env bash
# =============================================================================
# synth_joined.sh : image netlist around the separately synthesized shell
# =============================================================================
# usage: synth_joined.sh VARIANT OUTDIR
# The shell is synthesized alone, so its cell names are the same in both images
# and a committed shell placement applies to either.
set -euo pipefail

variant=$1
out=$(realpath -m "$2")
mkdir -p "$out"
SHELL_RTL=${SHELL_RTL:-$(find rtl/pkg rtl/common rtl/shell rtl/rx rtl/sram rtl/mac rtl/control -name '*.sv' | sort | tr '\n' ' ')}
REST_RTL=${REST_RTL:-rtl/pkg/readout_pkg.sv rtl/sram/sram_config_pkg.sv $(find rtl/common rtl/pipeline rtl/stripe rtl/merge rtl/top "rtl/variant/$variant" -name '*.sv' | sort | tr '\n' ' ')}

# ECP5 primitives are read as black boxes by slang itself, so their parameters survive
primitives="$(yosys-config --datdir)/ecp5/cells_bb.v"

# -- shell, synthesized once out of context
# A register whose output carries the own_register attribute is marked keep,
# so synthesis does not merge copies that hold the same value (the stripe
# channels' copies of the hit level, the threshold, the reset and the row's
# first and last column flags, the register file's write data to the variant
# core and to the flash, the last stages of the sys_clk and stripe_clk
# resets). The flip-flop takes the attribute too, and is counted by it, since
# its output net may keep the name of a port instead.
yosys -q -l "$out/shell_synth.log" -p "
  read_slang --top interface_shell $SHELL_RTL $primitives
  proc; setattr -set keep 1 -set own_register 1 a:own_register %ci1 c:* %i
  synth_ecp5 -nowidelut -top interface_shell -json $out/shell.json
  select -assert-count 80 t:TRELLIS_FF a:own_register %i
"
# no shell flip-flop is left with a constant on DI, which the packer would pair
# with its constant driver differently in each image
python3 flow/constant_data_to_m.py "$out/shell.json"
yosys -q -p "read_json $out/shell.json; blackbox interface_shell; select =interface_shell; write_verilog -blackboxes -selected $out/shell_stub.v"

# The locked netlist is built with the shell's default parameters. The stub
# declares them so the top's overrides elaborate, and the overrides are removed
# from the instance before synthesis; the image's top must pass the same
# defaults, which this flow does not re-check.
parameters=${SHELL_PARAMETERS:-BUILD_VERSION POWER_UP_BITS STABLE_WINDOWS}
for name in $parameters; do
  sed -i "0,/^  input /s//  parameter $name = 0;\n  input /" "$out/shell_stub.v"
done

# -- pipeline, variant and top around the shell's black box
yosys -q -l "$out/rest_synth.log" -p "
  read_slang --top camera_top -DVARIANT_$(echo "$variant" | tr a-z A-Z) $REST_RTL $out/shell_stub.v $primitives
  $(for name in $parameters; do echo "setparam -unset $name t:interface_shell;"; done)
  proc; setattr -set keep 1 -set own_register 1 a:own_register %ci1 c:* %i
  synth_ecp5 -nowidelut -top camera_top -json $out/rest.json
  select -assert-count 218 t:TRELLIS_FF a:own_register %i
"

# -- join without re-synthesis
python3 flow/join_netlists.py "$out/joined_hier.json" "$out/rest.json" "$out/shell.json"
yosys -q -p "read_json $out/joined_hier.json; hierarchy -top camera_top; flatten; write_json $out/camera_top.json; tee -q -o $out/utilization.txt stat"
# image flip-flops with a constant D get it from a LUT of their own (the count
# above is before these LUTs)
python3 flow/local_constants.py "$out/camera_top.json"
sha256sum "$out/shell.json" > "$out/shell.sha256"
grep -E 'LUT4|TRELLIS_FF|DP16KD|MULT18X18D|Number of cells' "$out/utilization.txt" | tail -n 8
