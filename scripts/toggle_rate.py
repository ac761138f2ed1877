#!/usr/bin/env python3
# ============================================================================
# toggle_rate.py : flip-flop toggle rate in the virus power window
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

LIMIT_PERCENT = 10.0

FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$aldff", "$aldffe", "$ff",
}
UNSUPPORTED = {
    "$dlatch", "$adlatch", "$dlatchsr", "$sr",
    "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
}
LIBRARY_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
LIBRARY_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Run log
# ----------------------------------------------------------------------------

def read_window(path):
    figures = defaultdict(list)
    passed = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if line.strip() == "BENCH PASS":
                passed = True
            if len(words) >= 2 and words[0] == "FIGURE" and words[1].startswith("virus_"):
                if len(words) != 3:
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
                try:
                    figures[words[1]].append(float(words[2]))
                except ValueError:
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
    for name in ("virus_start_ns", "virus_end_ns"):
        if len(figures[name]) != 1:
            raise CheckError(f"{path}: expected one FIGURE {name} line, "
                             f"found {len(figures[name])}")
    start = figures["virus_start_ns"][0]
    end = figures["virus_end_ns"][0]
    if end <= start:
        raise CheckError(f"{path}: virus window ends at {end} ns, before its start")
    return start, end, passed


# ----------------------------------------------------------------------------
# Flip-flop bits from the elaborated design
# ----------------------------------------------------------------------------

def public_names(module):
    """Map each net bit of a module to its public names and bit indices."""
    names = defaultdict(list)
    ports = set(module.get("ports", {}))
    for name, net in sorted(module["netnames"].items(),
                            key=lambda item: (item[0] in ports, item[0])):
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if net.get("upto") else position)
                names[bit].append((name, index))
    return names


def flop_bits(design, top):
    """List the flip-flop bits below top as (candidate names, key) pairs."""
    modules = design["modules"]
    if top not in modules:
        raise CheckError(f"top module {top} not in the design file")
    bits = []
    library = Counter()
    cache = {}

    def walk(module_name, path):
        module = modules[module_name]
        if module_name not in cache:
            cache[module_name] = public_names(module)
        names = cache[module_name]
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in FLOPS:
                for position, bit in enumerate(cell["connections"]["Q"]):
                    if not isinstance(bit, int):
                        raise CheckError(f"{path}.{cell_name}: constant flip-flop output")
                    if bit not in names:
                        raise CheckError(f"{path}.{cell_name}: flip-flop bit {position} "
                                         f"has no signal name")
                    candidates = [f"{path}.{name}/{index}" for name, index in names[bit]]
                    bits.append((candidates, f"{path}.{cell_name}/{position}"))
            elif kind in UNSUPPORTED:
                raise CheckError(f"{path}.{cell_name}: {kind} is not counted by this script")
            elif kind in modules:
                walk(kind, f"{path}.{cell_name}")
            elif kind.startswith("$"):
                continue
            elif LIBRARY_FLOP.match(kind):
                raise CheckError(f"{path}.{cell_name}: kit flip-flop {kind} is not "
                                 f"counted by this script")
            elif LIBRARY_CELL.match(kind):
                library[kind] += 1
            else:
                raise CheckError(f"{path}.{cell_name}: unknown cell type {kind}")

    walk(top, "")
    return bits, library


# ----------------------------------------------------------------------------
# VCD
# ----------------------------------------------------------------------------

def read_header(handle):
    """Map each full signal name to its identifier and bit range."""
    signals = {}
    scope = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            reference = words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            signals[".".join(scope + [reference])] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            return signals
    raise CheckError("VCD header has no $enddefinitions")


def count_toggles(handle, masks, clock_code, end_ps, path):
    """Count flip-flop bit toggles and clock rising edges after the first time."""
    first = None
    last = None
    now = None
    values = {}
    toggles = 0
    edges = []
    for line in handle:
        head = line[:1]
        if head == "#":
            now = int(line[1:])
            if now > end_ps:
                break
            if first is None:
                first = now
            last = now
            continue
        if head in "01xzXZ":
            code = line[1:].strip()
            text = head
        elif head in "bB":
            text, _, code = line[1:].partition(" ")
            code = code.strip()
        else:
            continue
        if now is None:
            raise CheckError(f"{path}: value change before the first time stamp")
        if code != clock_code and code not in masks:
            continue
        if any(character in text for character in "xzXZ"):
            raise CheckError(f"{path}: unknown value on a traced flip-flop or clock at {now} ps")
        value = int(text, 2)
        old = values.get(code)
        values[code] = value
        if code == clock_code and now > first and value == 1 and old == 0:
            edges.append(now)
        if code not in masks or old is None or now == first:
            continue
        difference = old ^ value
        if difference:
            for weight, mask in masks[code]:
                toggles += weight * bin(difference & mask).count("1")
    if first is None:
        raise CheckError(f"{path}: no time stamp")
    missing = [code for code in masks if code not in values]
    if missing:
        raise CheckError(f"{path}: {len(missing)} traced signals have no value")
    return first, last, toggles, edges


def main():
    parser = argparse.ArgumentParser(
        description="Share of flip-flop bits that toggle per cycle in the virus window.")
    parser.add_argument("--design", required=True,
                        help="yosys write_json of the RTL after proc")
    parser.add_argument("--top", default="dxb_top")
    parser.add_argument("--vcd", required=True, help="trace of the virus run")
    parser.add_argument("--log", required=True, help="printed lines of the same run")
    parser.add_argument("--scope", default="dxb_tb.dut",
                        help="VCD scope of the top module")
    parser.add_argument("--clock", default="clk", help="clock port of the top module")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT,
                        help="smallest toggle rate in percent")
    args = parser.parse_args()

    try:
        start_ns, end_ns, bench_passed = read_window(args.log)
        start_ps = round(start_ns * 1000)
        end_ps = round(end_ns * 1000)

        with open(args.design, encoding="utf-8") as handle:
            design = json.load(handle)
        bits, library = flop_bits(design, args.top)
        if not bits:
            raise CheckError(f"no flip-flops below {args.top}")

        with open(args.vcd, encoding="utf-8", errors="replace") as handle:
            signals = read_header(handle)

            # Each bit is looked up under its first name that the trace holds.
            # Signals that share one identifier add their weights.
            weights = defaultdict(Counter)
            missing = []
            for candidates, key in bits:
                for candidate in candidates:
                    name, _, index = candidate.rpartition("/")
                    found = signals.get(args.scope + name)
                    if found:
                        code, width, msb, lsb = found
                        index = int(index)
                        low, high = min(msb, lsb), max(msb, lsb)
                        if not low <= index <= high:
                            raise CheckError(f"{name}[{index}] outside the traced range")
                        shift = index - lsb if msb >= lsb else lsb - index
                        weights[code][shift] += 1
                        break
                else:
                    missing.append(key)
            if missing:
                raise CheckError(f"{len(missing)} of {len(bits)} flip-flop bits not in "
                                 f"the trace, first {missing[0]}")

            masks = {}
            for code, shifts in weights.items():
                by_weight = defaultdict(int)
                for shift, weight in shifts.items():
                    by_weight[weight] |= 1 << shift
                masks[code] = sorted(by_weight.items())
            clock = signals.get(f"{args.scope}.{args.clock}")
            if clock is None:
                raise CheckError(f"clock {args.scope}.{args.clock} not in the trace")
            first, last, toggles, edges = count_toggles(
                handle, masks, clock[0], end_ps, args.vcd)

        # The trace must cover the printed window and no more
        if len(edges) < 2:
            raise CheckError(f"{args.vcd}: fewer than two clock edges in the window")
        period = (edges[-1] - edges[0]) / (len(edges) - 1)
        if not start_ps <= first < start_ps + period:
            raise CheckError(f"{args.vcd}: trace starts at {first} ps, "
                             f"window at {start_ps} ps")
        if last < end_ps - period:
            raise CheckError(f"{args.vcd}: trace ends at {last} ps, window at {end_ps} ps")
        expected = (end_ps - first) / period
        if abs(len(edges) - expected) > 1:
            raise CheckError(f"{len(edges)} clock edges in the trace, "
                             f"{expected:.0f} expected from the window")
    except (OSError, ValueError, CheckError) as error:
        print(f"toggle_rate: FAIL {error}")
        return 1

    cycles = len(edges)
    rate = 100.0 * toggles / (len(bits) * cycles)
    gates = sum(count for kind, count in library.items() if kind.startswith("ICG"))
    others = sum(library.values()) - gates
    verdict = "PASS" if rate >= args.limit and bench_passed else "FAIL"
    note = "" if bench_passed else ", but the virus run did not end in BENCH PASS"
    print(f"toggle_rate: {verdict} {rate:.2f}% of {len(bits)} flip-flop bits toggle per "
          f"cycle over {cycles} cycles ({start_ns:.3f} to {end_ns:.3f} ns), "
          f"limit {args.limit:g}%, {gates} clock gates and {others} other kit cells "
          f"not counted{note}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
