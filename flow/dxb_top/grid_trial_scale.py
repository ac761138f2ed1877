"""Worst drop of a grid trial with the top's own cells' power scaled.

grid_trial.tcl solves a grid variant at a uniform activity. Run it twice on
the same variant, once as it is (FULL) and once with GRID_TILE_MW=0 (OWN),
so that OWN holds the drop of the top's own cells' current alone. Since the
solve is linear, the drop with that current scaled by WEIGHT is

    WEIGHT * OWN + (FULL - OWN)

at every instance. The script prints, for VDD and VSS, the worst such drop
among the top's own cells and among the tiles.

    python3 flow/dxb_top/grid_trial_scale.py WEIGHT FULL_DIR OWN_DIR
"""

import csv
import sys

SUPPLY = {"VDD": 0.7, "VSS": 0.0}


def drops(path, volts):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"grid_trial_scale: {path} has no rows")
    return {row["Instance"]: (abs(float(row["Voltage"]) - volts),
                              row["X location"], row["Y location"])
            for row in rows}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    weight = float(sys.argv[1])
    full_dir, own_dir = sys.argv[2], sys.argv[3]
    for net, volts in SUPPLY.items():
        full = drops(f"{full_dir}/grid_trial_{net}.csv", volts)
        own = drops(f"{own_dir}/grid_trial_{net}.csv", volts)
        if full.keys() != own.keys():
            sys.exit(f"grid_trial_scale: {net}: the two trials hold different instances")
        worst = {}
        for inst, (drop, x, y) in full.items():
            value = weight * own[inst][0] + (drop - own[inst][0])
            kind = "tiles" if inst.startswith("u_tile") else "cells"
            if kind not in worst or value > worst[kind][0]:
                worst[kind] = (value, inst, x, y)
        for kind in ("cells", "tiles"):
            value, inst, x, y = worst[kind]
            print(f"{net} {kind}: {value * 1e3:6.2f} mV ({100 * value / 0.7:5.3f}%) "
                  f"at {inst} ({x}, {y})")


if __name__ == "__main__":
    main()
