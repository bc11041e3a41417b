# =============================================================================
# net_delays.py : write the routed delay of every net to every sink
# =============================================================================
# Run by nextpnr-ecp5 --run on a routed netlist read back with --no-pack
# --no-place --no-route; NET_DELAYS names the output, one line per sink:
# net, sink cell, sink port, delay in ns. flow/path_list.py reads it.
import os

count = 0
with open(os.environ["NET_DELAYS"], "w") as out:
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f"{name}\t{user.cell.name}\t{user.port}\t{delay:.3f}\n")
            count += 1
print(f"net_delays: {count} sinks")
