#!/usr/bin/env python3
# Cell count of a netlist
import re
import sys
from collections import Counter

GROUPS = [
    ("flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^BUF"),
    ("inverters", r"^INV"),
    ("ties", r"^TIE"),
    ("taps", r"^TAPCELL"),
]
PHYSICAL = r"^(DECAP|FILLER|TAPCELL)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py NETLIST")
    print(f"cells: reading {sys.argv[1]}")
    cells = Counter()
    macros = Counter()
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) == "module":
                continue
            name = match.group(1)
            if name.startswith("fake"):
                macros[name] += 1
            elif "_ASAP7_75t_" in name:
                cells[name.split("_ASAP7_75t_")[0]] += 1
    physical = sum(n for cell, n in cells.items() if re.match(r"^(DECAP|FILLER)", cell))
    for cell in [cell for cell in cells if re.match(r"^(DECAP|FILLER)", cell)]:
        del cells[cell]
    total = sum(cells.values())
    if total == 0:
        print("cells: FAIL, no standard cells found")
        sys.exit(1)
    parts = []
    for label, pattern in GROUPS:
        count = sum(n for cell, n in cells.items() if re.match(pattern, cell))
        parts.append(f"{count} {label}")
    print(f"cells: {total} standard cells ({', '.join(parts)})")
    if physical:
        print(f"cells: {physical} decap and filler cells, not counted")
    print("cells: macros " + ", ".join(f"{n} {name}" for name, n in sorted(macros.items())))


if __name__ == "__main__":
    main()
