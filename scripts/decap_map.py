#!/usr/bin/env python3
"""Placed decap of trevally_tfm against the charge its cells draw per cycle, tile by tile."""
import argparse
import re
import sys
from collections import defaultdict

CELL_COLUMNS = ["instance", "master", "x_um", "y_um"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"DECAP MAP FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(columns)}")
        rows.append((number, fields))
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line}: {text!r} is not a number")


def prefix(name):
    if "." in name:
        return name.split(".")[0]
    match = re.match(r"[A-Za-z]+", name)
    return match.group(0) if match else "_N_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("power")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--droop", type=float, default=0.05)
    parser.add_argument("--tile", type=float, default=75.6)
    parser.add_argument("--decap8-ff", type=float, default=35.5)
    parser.add_argument("--decap4-ff", type=float, default=17.9)
    args = parser.parse_args()

    # Power rows
    power = {}
    for line, fields in read_table(args.power, POWER_COLUMNS):
        power[fields[0]] = number(args.power, line, fields[5])
    report_w = sum(power.values())

    # Cells into tiles
    decap_f = {"sg13g2_decap_8": args.decap8_ff * 1e-15, "sg13g2_decap_4": args.decap4_ff * 1e-15}
    charge = defaultdict(float)
    placed = defaultdict(float)
    group_charge = defaultdict(lambda: defaultdict(float))
    decaps = defaultdict(int)
    others = 0
    found = 0
    mapped_w = 0.0
    for line, (name, master, x_text, y_text) in read_table(args.cells, CELL_COLUMNS):
        tile = (int(number(args.cells, line, x_text) // args.tile),
                int(number(args.cells, line, y_text) // args.tile))
        if master.startswith("sg13g2_decap_"):
            if master not in decap_f:
                fail(f"{args.cells} line {line}: no capacitance given for {master}")
            placed[tile] += decap_f[master]
            decaps[master] += 1
            continue
        others += 1

        # The database escapes bus brackets (beat_count\[0\]) and the power report does not.
        plain = re.sub(r"\\(.)", r"\1", name)
        if plain not in power:
            continue
        found += 1
        mapped_w += power[plain]
        cell_charge = power[plain] * args.period * 1e-9 / args.vdd
        charge[tile] += cell_charge
        group_charge[tile][prefix(plain)] += cell_charge

    print(f"cells: {others} others and {sum(decaps.values())} decaps "
          f"({decaps['sg13g2_decap_8']} decap_8, {decaps['sg13g2_decap_4']} decap_4)")
    share = found / others if others else 0.0
    print(f"power rows found for {found} of {others} cells ({100 * share:.1f}%)")
    if share < 0.9:
        fail(f"only {found} of {others} cells ({100 * share:.1f}%) have a power row, 90% needed")
    print(f"power: {1e3 * mapped_w:.2f} mW in mapped cells of {1e3 * report_w:.2f} mW in the report")

    # Totals
    need = {tile: value / (args.vdd * args.droop) for tile, value in charge.items()}
    need_total = sum(need.values())
    placed_total = sum(placed.values())
    print(f"period {args.period} ns, vdd {args.vdd} V, droop {100 * args.droop:g}%, tile {args.tile} um")
    print(f"charge per cycle  {1e9 * sum(charge.values()):8.3f} nC")
    print(f"decap needed      {1e9 * need_total:8.3f} nF")
    print(f"decap placed      {1e9 * placed_total:8.3f} nF")

    # Coverage
    covered = [tile for tile in need if placed[tile] >= need[tile]]
    covered_need = sum(need[tile] for tile in covered)
    print(f"tiles covered     {len(covered)} of {len(need)} ({100 * len(covered) / max(len(need), 1):.1f}%)")
    print(f"need in covered tiles {100 * covered_need / max(need_total, 1e-30):.1f}%")

    # Worst tiles
    print("worst tiles (lower left corner)")
    print(f"{'x_um':>8} {'y_um':>8} {'need_pF':>9} {'placed_pF':>9} {'short_pF':>9}  top prefix")
    for tile in sorted(need, key=lambda key: placed[key] - need[key])[:10]:
        groups = group_charge[tile]
        top = max(groups, key=groups.get)
        print(f"{tile[0] * args.tile:8.1f} {tile[1] * args.tile:8.1f} {1e12 * need[tile]:9.1f} "
              f"{1e12 * placed[tile]:9.1f} {1e12 * (need[tile] - placed[tile]):9.1f}  "
              f"{top} ({100 * groups[top] / charge[tile]:.0f}%)")


if __name__ == "__main__":
    main()
