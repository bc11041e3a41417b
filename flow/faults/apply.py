#!/usr/bin/env python3
# =============================================================================
# apply.py : find a table row's line and plant its fault
# =============================================================================
"""Find a fault row's line by its fingerprint in a copy of the tree and plant the fault."""

import argparse
import csv
import difflib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import operators  # noqa: E402

FIELDS = ["id", "pool", "file", "line", "text", "before", "after", "operator", "site", "faulted",
          "check", "seed", "commit", "status", "note"]

# fuzzy match limits for a rewritten line: the line itself, and line plus context
LINE_RATIO = 0.75
SCORE_RATIO = 0.80
MARGIN = 0.05
MOVED_CONTEXT = 0.6


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if list(row) != FIELDS:
            raise SystemExit(f"{path}: columns are {list(row)}, expected {FIELDS}")
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def neighbours(lines, index):
    before = next((lines[j].strip() for j in range(index - 1, -1, -1) if lines[j].strip()), "")
    after = next((lines[j].strip() for j in range(index + 1, len(lines)) if lines[j].strip()), "")
    return before, after


def context_score(row, lines, index):
    before, after = neighbours(lines, index)
    return (difflib.SequenceMatcher(None, row["before"], before).ratio()
            + difflib.SequenceMatcher(None, row["after"], after).ratio()) / 2


def find_line(row, tree):
    """Return (path, index, how) of the row's line in TREE, or (None, None, reason)."""
    pool = row["pool"]
    files = sorted(str(p.relative_to(tree)) for p in tree.rglob("*") if p.is_file()
                   and operators.pool_of(str(p.relative_to(tree))) == pool)
    texts = {path: (tree / path).read_text().splitlines() for path in files}

    # exact text, own file first, then a moved or renamed file
    for scope in ([row["file"]] if row["file"] in texts else [], files):
        hits = [(path, i) for path in scope for i, line in enumerate(texts[path])
                if line.strip() == row["text"]]
        # in another file, a common line counts only with its neighbours
        if scope is files:
            hits = [(p, i) for p, i in hits if p == row["file"] or context_score(row, texts[p], i) >= MOVED_CONTEXT]
        if len(hits) == 1:
            path, index = hits[0]
            return path, index, "exact" if path == row["file"] else f"moved to {path}"
        if len(hits) > 1:
            # identical twins with equal context are told apart by the drawn line number
            drawn = int(row["line"]) - 1
            scored = sorted(((round(context_score(row, texts[p], i), 2), p == row["file"], -abs(i - drawn), p, i)
                             for p, i in hits), reverse=True)
            path, index = scored[0][3], scored[0][4]
            return path, index, "exact, one of identical lines"

    # rewritten line: the closest line on which the operator still applies
    candidates = []
    for path in ([row["file"]] if row["file"] in texts else files):
        lines = texts[path]
        for i, line in enumerate(lines):
            ratio = difflib.SequenceMatcher(None, row["text"], line.strip()).ratio()
            if ratio < LINE_RATIO or not operators.line_sites(row["operator"], lines, i, site_context(row)):
                continue
            score = (2 * ratio + context_score(row, lines, i)) / 3
            candidates.append((score, path, i))
    candidates.sort(reverse=True)
    if not candidates or candidates[0][0] < SCORE_RATIO:
        return None, None, "line not found"
    best = [c for c in candidates if candidates[0][0] - c[0] < MARGIN]
    if len({texts[p][i].strip() for _, p, i in best}) > 1:
        return None, None, f"line not found, {len(best)} lines match it equally well"
    # a rename reaches every twin of the line, so the drawn line number decides
    drawn = int(row["line"]) - 1
    score, path, index = max(best, key=lambda c: (c[1] == row["file"], -abs(c[2] - drawn)))
    return path, index, f"rewritten, followed at similarity {score:.2f}"


def site_context(row):
    # a moved pin keeps the site that was drawn for it
    match = re.search(r'SITE "(\w+)"', row["faulted"])
    return {"new_site": match.group(1)} if row["operator"] == "pin_move" and match else {}


def choose_site(row, line, sites):
    """The row's site on an unchanged line, or the site planting the same change on a rewritten one."""
    index = int(row["site"])
    if line.strip() == row["text"]:
        return sites[index] if index < len(sites) else None
    original = [row["text"]]
    recorded = operators.line_sites(row["operator"], original, 0, site_context(row))
    if index >= len(recorded):
        return None
    start, end, replacement = recorded[index]
    wanted = (row["text"][start:end], replacement)
    same = [site for site in sites if (line[site[0]:site[1]], site[2]) == wanted]
    if len(same) == 1:
        return same[0]
    return sites[index] if len(same) > 1 and index < len(sites) else None


def plant(row, tree):
    path, index, how = find_line(row, tree)
    if path is None:
        return None, how
    target = tree / path
    text = target.read_text()
    lines = text.splitlines(keepends=True)
    sites = operators.line_sites(row["operator"], [l.rstrip("\n") for l in lines], index, site_context(row))
    site = choose_site(row, lines[index].rstrip("\n"), sites)
    if site is None:
        return None, f"{path}:{index + 1}: operator {row['operator']} no longer applies ({how})"
    ending = "\n" if lines[index].endswith("\n") else ""
    planted = operators.apply_site(lines[index].rstrip("\n"), site)
    if how == "exact" and planted.strip() != row["faulted"]:
        return None, f"{path}:{index + 1}: planted text differs from the table: {planted.strip()!r}"
    lines[index] = planted + ending
    target.write_text("".join(lines))
    return path, f"{path}:{index + 1} {how}: {planted.strip() or '(line deleted)'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    rows = sub.add_parser("rows", help="list rows as id, status, check, pool")
    rows.add_argument("table")
    apply = sub.add_parser("apply", help="plant one row's fault in a tree")
    apply.add_argument("table")
    apply.add_argument("id")
    apply.add_argument("tree")
    args = parser.parse_args()

    table = read_table(args.table)
    if args.command == "rows":
        for row in table:
            print("\t".join([row["id"], row["status"], row["check"], row["pool"]]))
        return 0

    matches = [row for row in table if row["id"] == args.id]
    if len(matches) != 1:
        print(f"row {args.id}: {len(matches)} rows with this id")
        return 2
    row = matches[0]
    path, message = plant(row, Path(args.tree))
    print(message)
    if path is None:
        return 3
    check = operators.owning_check(path)
    if check != row["check"]:
        print(f"check moved with the file: {check}")
    Path(args.tree, ".fault_check").write_text(check + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
