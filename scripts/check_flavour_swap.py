#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flavour_swap.py   Cells that a flavour ECO changed in a DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?)\s*;?\s*$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(SL|L|R)$")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside:
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                name, master, rest = match.groups()
                if name in cells:
                    raise ValueError(f"{path}: {name} listed twice")
                cells[name] = (master, rest)
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the layout that the ECO starts from")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--cells", required=True, help="pattern of the instances that may change flavour")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--flavour", required=True, choices=["SL", "L", "R"])
    arguments = parser.parse_args()

    try:
        start = components(arguments.start)
        final = components(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    swapped = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            failures.append(f"{name} removed")
            continue
        if name not in start:
            failures.append(f"{name} added")
            continue
        (old, old_rest), (new, new_rest) = start[name], final[name]
        if old_rest != new_rest:
            failures.append(f"{name} moved or changed: '{old_rest}' to '{new_rest}'")
        if old == new:
            continue
        old_match, new_match = FLAVOUR.match(old), FLAVOUR.match(new)
        if not re.search(arguments.cells, name):
            failures.append(f"{name} changed from {old} to {new}, not one of the synchronizer flops")
        elif not (old_match and new_match and old_match.group(1) == new_match.group(1)
                  and new_match.group(2) == arguments.flavour):
            failures.append(f"{name} changed from {old} to {new}, not to its {arguments.flavour} twin")
        else:
            swapped.append(f"{name} {old} -> {new}")

    for line in swapped:
        print(f"swapped {line}")
    if len(swapped) != arguments.count:
        failures.append(f"{len(swapped)} flops swapped, {arguments.count} expected")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} differences beyond the flavour swap")
        return 1
    print(f"pass: {len(start)} components, {len(swapped)} on their {arguments.flavour} twins, every other cell, place "
          f"and orientation as in the start layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
