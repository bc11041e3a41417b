#!/usr/bin/env python3
# =============================================================================
# join_netlists.py : join separately synthesized netlists unchanged
# =============================================================================
"""Usage: join_netlists.py OUT.json IN.json...

A module defined with cells in one input replaces the black box of the same
name in another. Exits 2 when a module has two non-empty definitions.
"""
import json
import sys


def is_blackbox(module):
    return "blackbox" in module.get("attributes", {}) or not module.get("cells") and not module.get("netnames")


def main(argv):
    if len(argv) < 3:
        print("usage: join_netlists.py OUT.json IN.json...", file=sys.stderr)
        return 2
    joined = {"creator": "join_netlists.py", "modules": {}}
    owners = {}
    for path in argv[2:]:
        design = json.load(open(path))
        for name, module in design["modules"].items():
            present = joined["modules"].get(name)
            if present is None or (is_blackbox(present) and not is_blackbox(module)):
                joined["modules"][name] = module
                owners[name] = path
            elif not is_blackbox(module) and not is_blackbox(present) and module != present:
                print(f"join_netlists: {name} is defined in {owners[name]} and {path}", file=sys.stderr)
                return 2
    json.dump(joined, open(argv[1], "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
