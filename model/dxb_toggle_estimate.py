#!/usr/bin/env python3
# =============================================================================
# dxb_toggle_estimate.py : flip-flop count and virus toggle rate
# =============================================================================

import argparse
import sys

REQUIRED_PCT = 10.0
TILES        = 8


# =============================================================================
# Flip-flop groups
# =============================================================================

# payload: flops behind a data gate that cg_open forces open.
# bus: the write bus that feeds them, "core" (driven by the testbench in every
# cycle), "fwd" (forward flits) or "rsp" (responses).
# entry: flops that one flit loads when cg_open is clear.
# random: share of the payload bits that carry random values.
# Control flops keep their own activity per cycle in every mode.

def groups(depth, relay, rob_depth, fwd_random):
    table = []

    def add(level, unit, name, flops, payload=0, bus=None, entry=None, random_share=1.0,
            control_activity=0.0):
        table.append({"level": level, "unit": unit, "name": name, "flops": flops,
                      "payload": payload, "bus": bus, "entry": entry or payload,
                      "random": random_share, "control_activity": control_activity})

    # Address generator
    add("tile", "dxb_agen", "base table 16 x 63", 16 * 63)
    add("tile", "dxb_agen", "pipeline, 3 stages", 52 + 68 + 48, control_activity=0.25)

    # Fetch queue: commands are control, written once per command
    add("tile", "dxb_fq", "entries 16 x 84", 16 * 84)
    add("tile", "dxb_fq", "ready bits and select", 30, control_activity=0.02)

    # Ring stop: every slot busy, one table entry written a cycle
    add("tile", "dxb_ring", "watermark table 16 x 13", 16 * 13, control_activity=6 / 208)
    add("tile", "dxb_ring", "slot register", 20, control_activity=0.5)
    add("tile", "dxb_ring", "held row-done", 17, control_activity=0.02)

    # Write buffer
    add("tile", "dxb_wbuf", "entries, data bits 69:0", 8 * 70, payload=8 * 70, bus="core",
        entry=70)
    add("tile", "dxb_wbuf", "entries, header bits 79:70", 8 * 10, control_activity=0.05)
    add("tile", "dxb_wbuf", "pointers and epoch counts", 20, control_activity=0.1)

    # Reorder buffer
    add("tile", "dxb_rob", "entries, data", rob_depth * 64, payload=rob_depth * 64, bus="rsp",
        entry=64)
    add("tile", "dxb_rob", "entries, command id and flags", rob_depth * 8,
        control_activity=4 / (rob_depth * 8))
    add("tile", "dxb_rob", "pointers and count", 15, control_activity=0.2)

    # Tile edge registers
    add("tile", "dxb_tile", "command register and skid", 2 * 65, control_activity=0.0)
    add("tile", "dxb_tile", "row-done register and skid", 2 * 17, control_activity=0.02)
    add("tile", "dxb_tile", "write register and skid", 2 * 81, payload=2 * 72, bus="core")
    add("tile", "dxb_tile", "reference word register", 73, payload=64, bus="rsp")
    add("tile", "dxb_tile", "forward register", 84, payload=70, bus="fwd",
        random_share=fwd_random)
    add("tile", "dxb_tile", "response register", 73, payload=64, bus="rsp")
    add("tile", "dxb_tile", "configuration, credits, done_hold", 78 + 2 + 3 + 16 + 4,
        control_activity=0.03)

    # Forward crossbar
    inbuf_control = depth + 2 * depth + 2 + 4 + 3 + 4 + 2 + depth * (depth - 1) // 2
    relay_control = 3 * relay + 5
    add("top", "dxb_xbar_fwd", "input buffers, data", 8 * depth * 70, payload=8 * depth * 70,
        bus="fwd", entry=8 * 70, random_share=fwd_random)
    add("top", "dxb_xbar_fwd", "input buffers, header and control",
        8 * (depth * 13 + inbuf_control), control_activity=0.1)
    add("top", "dxb_xbar_fwd", "relays, data", 16 * relay * 70, payload=16 * relay * 70,
        bus="fwd", entry=8 * 70, random_share=fwd_random)
    add("top", "dxb_xbar_fwd", "relays, header and control", 16 * (relay * 12 + relay_control),
        control_activity=0.1)
    add("top", "dxb_xbar_fwd", "output and port registers", 8 * 80 + 8 * 80,
        payload=8 * 80 + 8 * 80, bus="fwd", random_share=fwd_random)
    add("top", "dxb_xbar_fwd", "arbiters, valid bits, credits", 8 * (8 + 4 + 1 + 2),
        control_activity=0.2)

    # Response crossbar
    add("top", "dxb_xbar_rsp", "input buffers, data", 8 * depth * 64, payload=8 * depth * 64,
        bus="rsp", entry=8 * 64)
    add("top", "dxb_xbar_rsp", "input buffers, header and control",
        8 * (depth * 8 + inbuf_control - 1), control_activity=0.1)
    add("top", "dxb_xbar_rsp", "relays, data", 16 * relay * 64, payload=16 * relay * 64,
        bus="rsp", entry=8 * 64)
    add("top", "dxb_xbar_rsp", "relays, header and control", 16 * (relay * 7 + relay_control),
        control_activity=0.1)
    add("top", "dxb_xbar_rsp", "output registers", 8 * 69, payload=8 * 64, bus="rsp")
    add("top", "dxb_xbar_rsp", "arbiters and valid bits", 8 * (8 + 1), control_activity=0.2)

    # Register file and resets
    add("top", "dxb_apb", "APB slave, register file, configuration bus", 900,
        control_activity=0.0)
    add("top", "dxb_top", "reset synchronizers and registers", 2 + 2 + 8, control_activity=0.0)
    return table


# =============================================================================
# Toggle rate
# =============================================================================

def toggles(group, rates, cg_open):
    """Expected flip-flop toggles per cycle for one group."""
    control = group["flops"] - group["payload"]
    count = control * group["control_activity"]
    if group["payload"]:
        loaded = group["payload"] if cg_open else group["entry"]
        count += loaded * group["random"] * 0.5 * rates[group["bus"]]
    return count


def estimate(table, rates, cg_open):
    result = {}
    for level in ("tile", "top"):
        members = [group for group in table if group["level"] == level]
        flops = sum(group["flops"] for group in members)
        count = sum(toggles(group, rates, cg_open) for group in members)
        result[level] = (flops, count)
    tile_flops, tile_toggles = result["tile"]
    top_flops, top_toggles = result["top"]
    block_flops = TILES * tile_flops + top_flops
    block_toggles = TILES * tile_toggles + top_toggles
    result["block"] = (block_flops, block_toggles)
    return result


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Dobrich-XBAR virus toggle estimate")
    parser.add_argument("--depth", type=int, default=4, help="crossbar input buffer entries")
    parser.add_argument("--relay", type=int, default=3, help="relay entries")
    parser.add_argument("--rob-depth", type=int, default=24)
    parser.add_argument("--flit-rate", type=float, default=1.0,
                        help="new flits and responses per port per cycle")
    parser.add_argument("--fwd-random", type=float, default=1.0,
                        help="share of forward payload bits that are random")
    parser.add_argument("--cg-open", choices=("on", "off"), default="on")
    parser.add_argument("--units", action="store_true", help="list the units")
    parser.add_argument("--groups", action="store_true", help="list every group")
    arguments = parser.parse_args()

    table = groups(arguments.depth, arguments.relay, arguments.rob_depth, arguments.fwd_random)
    rates = {"core": 1.0, "fwd": arguments.flit_rate, "rsp": arguments.flit_rate}
    cg_open = arguments.cg_open == "on"

    if arguments.units:
        units = {}
        for group in table:
            key = (group["level"], group["unit"])
            total = units.setdefault(key, [0, 0, 0.0])
            total[0] += group["flops"]
            total[1] += group["payload"]
            total[2] += toggles(group, rates, cg_open)
        print("%-5s %-13s %6s %7s %8s %6s" % ("level", "unit", "flops", "payload", "toggles",
                                             "pct"))
        for (level, unit), (flops, payload, count) in units.items():
            print("%-5s %-13s %6d %7d %8.0f %6.1f" % (level, unit, flops, payload, count,
                                                     100.0 * count / flops))

    if arguments.groups:
        print("%-5s %-13s %-45s %6s %7s %8s" % ("level", "unit", "group", "flops", "payload",
                                                "toggles"))
        for group in table:
            print("%-5s %-13s %-45s %6d %7d %8.1f" % (
                group["level"], group["unit"], group["name"], group["flops"], group["payload"],
                toggles(group, rates, cg_open)))

    result = estimate(table, rates, cg_open)
    for level in ("tile", "top", "block"):
        flops, count = result[level]
        print("FIGURE %s_flops %d" % (level, flops))
        print("FIGURE %s_toggles_per_cycle %.0f" % (level, count))
        print("FIGURE %s_toggle_pct %.1f" % (level, 100.0 * count / flops))
    block_pct = 100.0 * result["block"][1] / result["block"][0]
    if block_pct < REQUIRED_PCT:
        print("BELOW REQUIREMENT: %.1f%% of flip-flops toggle, %.0f%% needed" % (
            block_pct, REQUIRED_PCT))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
