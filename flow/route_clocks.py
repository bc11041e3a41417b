# =============================================================================
# route_clocks.py : clock constraints for routing a placed netlist
# =============================================================================
# Run by nextpnr-ecp5 --pre-route with PLACE_LOG naming the placement's log.
# A run resumed from a placed netlist applies the LPF frequencies to the nets
# that feed the global buffers, but timing is analysed on the buffered nets,
# which then fall back to the default target of 12 MHz. Every clock the
# placement timed, and every derived constraint, is therefore applied again.
import os
import re

log = open(os.environ["PLACE_LOG"]).read()

timed = {}
for name, mhz in re.findall(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", log):
    timed[name] = float(mhz)
derived = {}
for mhz, name in re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log):
    derived[name] = float(mhz)
if not timed:
    raise RuntimeError("route_clocks: no clock targets in the placement log")

missing = sorted(name for name in timed if name not in ctx.nets)
if missing:
    raise RuntimeError(f"route_clocks: timed clocks not in the design: {missing}")

for name, mhz in sorted(derived.items()):
    if name in ctx.nets and name not in timed:
        ctx.addClock(name, mhz)
for name, mhz in sorted(timed.items()):
    ctx.addClock(name, mhz)
    print(f"route_clocks: {name} {mhz:.2f} MHz")
