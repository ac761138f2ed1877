#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the cells in mapped netlists
# ============================================================================

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*|\"(?:\\.|[^\"])*\""
    r"|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S",
    re.S,
)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "assign", "tri", "wand", "wor",
    "supply0", "supply1", "parameter", "localparam", "defparam", "integer",
}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "(*", "`")):
            continue
        yield token


def skip_group(stream, opening, closing):
    depth = 1
    for token in stream:
        if token == opening:
            depth += 1
        elif token == closing:
            depth -= 1
            if depth == 0:
                return
    raise NetlistError(f"unbalanced '{opening}'")


def skip_statement(stream):
    for token in stream:
        if token == ";":
            return
    raise NetlistError("statement without ';'")


def read_modules(path):
    """Map each module name to a Counter of the masters it instantiates."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        stream = tokens(handle.read())
    modules = {}
    current = None
    for token in stream:
        if token == "module":
            name = next(stream, None)
            if name is None:
                raise NetlistError("module without a name")
            current = modules.setdefault(name.lstrip("\\"), Counter())
            skip_statement(stream)
        elif token == "endmodule":
            current = None
        elif current is None:
            raise NetlistError(f"'{token}' outside a module")
        elif token in DECLARATIONS:
            skip_statement(stream)
        elif re.match(r"[A-Za-z_\\]", token):
            master = token.lstrip("\\")
            following = next(stream, None)
            if following == "#":
                if next(stream, None) != "(":
                    raise NetlistError(f"bad parameter list on {master}")
                skip_group(stream, "(", ")")
                following = next(stream, None)
            while True:
                if following is None or not re.match(r"[A-Za-z_\\]", following):
                    raise NetlistError(f"instance of {master} without a name")
                opening = next(stream, None)
                if opening != "(":
                    raise NetlistError(f"instance {following} of {master}: "
                                       f"'{opening}' instead of a port list")
                skip_group(stream, "(", ")")
                current[master] += 1
                separator = next(stream, None)
                if separator == ";":
                    break
                if separator != ",":
                    raise NetlistError(f"unexpected '{separator}' after {following}")
                following = next(stream, None)
        else:
            raise NetlistError(f"unparsed token '{token}'")
    if current is not None:
        raise NetlistError("missing endmodule")
    return modules


# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

def count_cells(modules, module, blocks, cells, physical, block_instances, stack=()):
    if module in stack:
        raise NetlistError(f"recursive instance of {module}")
    for master, number in modules[module].items():
        if master in blocks:
            block_instances[master] += number
        elif master in modules:
            inner_cells, inner_physical, inner_blocks = Counter(), Counter(), Counter()
            count_cells(modules, master, blocks, inner_cells, inner_physical,
                        inner_blocks, stack + (module,))
            for key, value in inner_cells.items():
                cells[key] += value * number
            for key, value in inner_physical.items():
                physical[key] += value * number
            for key, value in inner_blocks.items():
                block_instances[key] += value * number
        elif CELL.match(master):
            threshold = CELL.match(master).group(1)
            if PHYSICAL.match(master):
                physical[master] += number
            else:
                cells[threshold] += number
        else:
            raise NetlistError(f"{module}: master {master} is neither an ASAP7 cell "
                               f"nor a module of the given netlists")


def top_module(modules, path):
    used = {master for counts in modules.values() for master in counts}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"{path}: expected one top module, found {roots or 'none'}")
    return roots[0]


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells in mapped ASAP7 netlists.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST[:COUNT]",
                        help="mapped netlist and its number of instances in the block")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT,
                        help="largest SLVT share in percent")
    args = parser.parse_args()

    entries = []
    for argument in args.netlists:
        path, _, count = argument.partition(":")
        try:
            entries.append((path, int(count) if count else 1))
        except ValueError:
            print(f"slvt_share: FAIL bad instance count in {argument}")
            return 1

    try:
        parsed = []
        for path, count in entries:
            modules = read_modules(path)
            if not modules:
                raise NetlistError(f"{path}: no module")
            parsed.append((path, count, modules))

        # A top module of one netlist instantiated in another is a hardened
        # block, counted through its own netlist and its instance count.
        blocks = {}
        for path, count, modules in parsed:
            name = top_module(modules, path)
            if name in blocks:
                raise NetlistError(f"{name} is the top of both {blocks[name][0]} and {path}")
            blocks[name] = (path, count)

        total = Counter()
        physical_total = Counter()
        referenced = Counter()
        for path, count, modules in parsed:
            name = top_module(modules, path)
            others = {block for block in blocks if block != name}
            cells, physical, block_instances = Counter(), Counter(), Counter()
            count_cells(modules, name, others, cells, physical, block_instances)
            for key, value in cells.items():
                total[key] += value * count
            for key, value in physical.items():
                physical_total[key] += value * count
            for key, value in block_instances.items():
                referenced[key] += value * count

        for name, number in referenced.items():
            path, count = blocks[name]
            if number != count:
                raise NetlistError(f"{name} is placed {number} times but {path} "
                                   f"is given a count of {count}")
    except (OSError, NetlistError) as error:
        print(f"slvt_share: FAIL {error}")
        return 1

    cells = sum(total.values())
    if cells == 0:
        print("slvt_share: FAIL no standard cells in " + " ".join(args.netlists))
        return 1

    share = 100.0 * total["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    mix = ", ".join(f"{key} {total[key]}" for key in ("R", "L", "SL", "SRAM") if total[key])
    apart = sum(physical_total.values())
    print(f"slvt_share: {verdict} {share:.2f}% SLVT, {total['SL']} of {cells} "
          f"standard cells ({mix}), limit {args.limit:g}%, "
          f"{apart} tap, fill and decap cells not counted")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
