#!/usr/bin/env python3
# ============================================================================
# constant_compares.py  comparisons that -cmp2softlogic maps inverted
# ============================================================================
"""Lists the comparison cells of a Yosys JSON that have a constant left
operand. The -cmp2softlogic map of Yosys 0.69 turns C < x into x >= C and
C <= x into x > C, so each one differs from the RTL in the netlist."""

import argparse
import json
import sys


def parameter(cell, name):
    value = cell["parameters"].get(name, 0)
    return int(value, 2) if isinstance(value, str) else int(value)


def constant(bits):
    return all(isinstance(bit, str) for bit in bits)


def scan(design):
    checked = 0
    inverted = []
    for module_name, module in sorted(design["modules"].items()):
        for cell_name, cell in sorted(module.get("cells", {}).items()):
            if cell["type"] not in ("$lt", "$le", "$gt", "$ge"):
                continue
            checked += 1
            left = cell["connections"]["A"]
            right = cell["connections"]["B"]

            # The same conditions as the map's own, which leaves every
            # other comparison to the carry chain.
            if (constant(left) and not constant(right) and len(left) <= len(right)
                    and len(cell["connections"]["Y"]) == 1
                    and not parameter(cell, "A_SIGNED") and not parameter(cell, "B_SIGNED")):
                value = int("".join(reversed(left)), 2)
                source = cell.get("attributes", {}).get("src", module_name + "." + cell_name)
                inverted.append((source, cell["type"], value, len(right)))
    return checked, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="write_json of the comparison cells after share")
    parser.add_argument("--expect", type=int, default=0,
                        help="number of inverted cells that the input is known to hold")
    arguments = parser.parse_args()

    try:
        with open(arguments.json) as handle:
            design = json.load(handle)
        checked, inverted = scan(design)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read {arguments.json}: {error}")
        print("0 passed, 1 failed")
        return 1
    if checked == 0:
        print(f"FAIL no comparison cells in {arguments.json}")
        print("0 passed, 1 failed")
        return 1

    label = "found" if arguments.expect else "FAIL"
    for source, kind, value, width in inverted:
        print(f"{label} {source}: {kind} with the constant {value} on the left of a {width}-bit operand")
    print(f"{checked} comparisons, {len(inverted)} with a constant left operand, {arguments.expect} expected")
    good = len(inverted) == arguments.expect
    print(f"{checked - len(inverted)} passed, {len(inverted)} failed" if not arguments.expect
          else f"{1 if good else 0} passed, {0 if good else 1} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
