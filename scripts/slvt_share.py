#!/usr/bin/env python3
# SLVT share of a netlist
import re
import sys
from pathlib import Path


def limit_pct():
    config = Path(__file__).resolve().parent.parent / "flow" / "config.tcl"
    match = re.search(r"^set slvt_limit_pct\s+(\S+)", config.read_text(), re.M)
    if not match:
        sys.exit("slvt: FAIL, no slvt_limit_pct in flow/config.tcl")
    return float(match.group(1))


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if not match:
                continue
            # Decaps and fillers carry no logic, so they are left out of the share
            if re.match(r"(DECAP|FILLER)", match.group(1)):
                physical += 1
            else:
                counts[match.group(2)] += 1
    return counts, physical


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST")
    path = sys.argv[1]
    print(f"slvt: reading {path}")
    counts, physical = count_cells(path)
    if physical:
        print(f"slvt: {physical} decap and filler cells left out")
    total = sum(counts.values())
    if total == 0:
        print("slvt: FAIL, no ASAP7 standard cells found")
        sys.exit(1)
    share = 100.0 * counts["SL"] / total
    print(f"slvt: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    limit = limit_pct()
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"slvt: {verdict}, SLVT share {share:.1f}% against a limit of {limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
