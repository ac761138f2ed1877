#!/usr/bin/env python3
# ============================================================================
# flat_remove_cell.py : copy of a netlist with one cell removed
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist without one of its cells.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--instance", help="name of the cell to remove")
    choice.add_argument("--net", default="clk", help="remove the first cell with a pin on this net")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        lines = stream.readlines()

    # Written by OpenROAD, each cell starts on its own line and ends with ");"
    removed = None
    kept = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and removed is None and match.group(1) not in ("module", "input", "output", "wire"):
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            statement = "".join(lines[index:end + 1])
            name = match.group(2).lstrip("\\")
            if (args.instance and name == args.instance) or \
                    (not args.instance and re.search(rf"\.\w+\(\s*{re.escape(args.net)}\s*\)", statement)):
                removed = f"{name} ({match.group(1)})"
                index = end + 1
                continue
        kept.append(lines[index])
        index += 1

    if removed is None:
        print(f"flat_remove_cell: no cell matches in {args.netlist}")
        return 1
    with open(args.output, "w") as stream:
        stream.writelines(kept)
    print(f"flat_remove_cell: removed {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
