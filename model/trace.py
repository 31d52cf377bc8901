#!/usr/bin/env python3
# Counterexample summary

import re
import sys

NOISE = re.compile(r"^(was\.|.*:Undefined$|.*\.covered_by:)")
RULE = re.compile(r'^(Startstate \d+|Rule "([^"]+)"(.*)) fired\.$')


def short(name):
    name = re.sub(r"^now\.", "", name)
    name = re.sub(r"(page|tag|inv|pasid|slot)_t_(\d)", r"\1\2", name)
    return name


def summarize(lines):
    steps = []
    error = None
    current = None
    inside = False
    for raw in lines:
        line = raw.rstrip("\n").strip()
        if "error trace for the error" in line or line.startswith("liveness property"):
            inside = True
            continue
        if not inside:
            continue
        if error is None and line and not line.startswith("Startstate"):
            error = line
            continue
        match = RULE.match(line)
        if match:
            name = match.group(2) or "start"
            params = short(match.group(3) or "").strip(", ")
            current = [name + (" (" + params + ")" if params else ""), []]
            steps.append(current)
            continue
        if line.startswith("End of the error trace") or line.startswith("===="):
            break
        if current is None or not line or line.startswith("-") or NOISE.match(line):
            continue
        current[1].append(short(line))
    return error, steps


def main():
    path = sys.argv[1]
    with open(path) as handle:
        error, steps = summarize(handle)
    if error is None:
        print(f"{path}: no counterexample")
        return 1
    print(error)
    for number, (rule, changes) in enumerate(steps):
        if rule == "start":
            continue
        print(f"{number:3d} {rule}")
        if changes:
            print("      " + ", ".join(changes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
