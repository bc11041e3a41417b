#!/usr/bin/env python3
# =============================================================================
# shell_path_excess.py : shell paths over a clock period, one placement
# =============================================================================
"""Usage: shell_path_excess.py PATHS.txt PERIOD_NS [PREFIX]

Reads a path list of flow/path_list.py and prints the number of paths that
start and end in the shell (cell names beginning with PREFIX, default
"shell.") and are longer than PERIOD_NS, their summed excess and the worst.
Exits 2 when the file has no header, no path or a line that does not parse.
"""
import re
import sys

HEADER = re.compile(r"path_list: (\S+), (\d+) endpoints, worst ([\d.]+) ns$")
PATH = re.compile(r"\s+([\d.]+) ns\s+(\d+) LUT\s+(\S+)\s+->\s+(\S+)$")


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        return 2
    period = float(argv[2])
    prefix = argv[3] if len(argv) > 3 else "shell."
    lines = open(argv[1]).read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        print(f"shell_path_excess: {argv[1]}: no path_list header", file=sys.stderr)
        return 2
    paths = []
    for number, line in enumerate(lines[1:], 2):
        match = PATH.match(line)
        if not match:
            print(f"shell_path_excess: {argv[1]}:{number}: line does not parse", file=sys.stderr)
            return 2
        paths.append((float(match.group(1)), match.group(3), match.group(4)))
    if not paths:
        print(f"shell_path_excess: {argv[1]}: no path", file=sys.stderr)
        return 2

    shell = [p for p in paths if p[1].startswith(prefix) and p[2].startswith(prefix)]
    over = [p for p in shell if p[0] > period]
    worst = max((p[0] for p in shell), default=0.0)
    print(f"{len(over)} paths over {period:.2f} ns, excess {sum(p[0] - period for p in over):.2f} ns, "
          f"worst {worst:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
