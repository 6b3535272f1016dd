#!/usr/bin/env python3
import re
import sys

LIMIT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def masters_in_netlist(text):
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        yield match.group(1)


def masters_in_def(text):
    section = text.split("COMPONENTS", 2)[1]
    for match in re.finditer(r"^\s*-\s+\S+\s+(\w+)", section, re.M):
        yield match.group(1)


def main():
    path = sys.argv[1]
    with open(path) as source:
        text = source.read()
    masters = masters_in_def(text) if path.endswith(".def") else masters_in_netlist(text)
    counts = {}
    for master in masters:
        found = CELL.search(master)
        if found and not PHYSICAL.match(master):
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 0.0
    flavours = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    print(f"{path}: {total} cells ({flavours}), SLVT {share:.1f}% against at most {LIMIT:.0f}%")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
