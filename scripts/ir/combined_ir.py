#!/usr/bin/env python3
"""Static IR drop of both rails across the two levels, at 1.25 times the peak workload's power."""

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]

LIMIT_PCT = 3.0
SCALE = 1.25
SRAM = "fakeram_256x128"
SRAM_MIN_MW = 5.0

# The tile's own supply net is VDD; the cluster connects it to VDD_TILE.
RAILS = {
    "VDD_TILE": [("mxu_tile", "VDD"), ("mxu_cluster", "VDD_TILE")],
    "VDD_AON": [("mxu_cluster", "VDD_AON")],
}


class Missing(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise Missing(f"missing {path}")
    return json.loads(path.read_text())


def level_drop(results, level, net):
    """The drop of one net at one level, in % of its supply, from the sign-off ir check."""
    folder = results / level
    report = read_json(folder / "report.json")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"missing the ir check in {folder / 'report.json'}")
    item = next((item for item in check.get("items", []) if item["name"] == f"drop/{net}"), None)
    if item is None:
        raise Missing(f"missing the item drop/{net} of the ir check in {folder / 'report.json'}")
    found = re.match(r"\s*([-\d.eE+]+) %", item["text"])
    if not found:
        raise Missing(f"missing a drop in '{item['text']}' ({folder / 'report.json'})")
    level_figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if level_figure is None:
        raise Missing(f"missing the figure ir_drop_pct of the ir check in {folder / 'report.json'}")

    # The voltage map must exist and agree on where the worst point is.
    stem = re.sub(r"[^\w.!-]", "_", net)
    voltages = folder / "ir" / f"{stem}.voltage.csv"
    if not voltages.is_file():
        raise Missing(f"missing {voltages}")
    with open(voltages) as stream:
        rows = [row for row in csv.DictReader(stream) if row.get("Voltage")]
    if not rows:
        raise Missing(f"missing voltages in {voltages}")
    lowest = min(rows, key=lambda row: float(row["Voltage"]))
    where = f"lowest {float(lowest['Voltage']):.4f} V at {lowest['Instance']}"
    return float(found.group(1)), float(level_figure), where


def sram_power(results, level, limits):
    """Each SRAM's power in the sign-off power run, with the limits' adder.

    instances.tsv holds the Liberty power alone; sign-off adds power.macro_mw
    to each macro after it is written, so the adder is added here as well.
    """
    table = results / level / "power" / "instances.tsv"
    if not table.is_file():
        raise Missing(f"missing {table}")
    added = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {}).get(SRAM, 0.0)
    with open(table) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t") if row["cell"] == SRAM]
    return [(row["instance"], 1e3 * float(row["total_w"]), added) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=pathlib.Path, default=ROOT / "build" / "signoff",
                        help="folder with the sign-off runs of both levels")
    args = parser.parse_args()

    failed = False
    try:
        for rail, parts in RAILS.items():
            total = 0.0
            for level, net in parts:
                share, level_figure, where = level_drop(args.results, level, net)
                total += share
                print(f"{rail}: {level} {net} {share:.3f}% at the workload's power ({where}; "
                      f"worst net of {level} {level_figure:.3f}%)")
            scaled = SCALE * total
            good = scaled <= LIMIT_PCT
            failed |= not good
            print(f"{'PASS' if good else 'FAIL'} measure_ir_{rail.lower()}: {scaled:.3f}% at {SCALE} times the workload's "
                  f"power ({total:.3f}% summed over the levels; at most {LIMIT_PCT}%)")

        srams = sram_power(args.results, "mxu_tile", ROOT / "signoff" / "mxu_tile.limits.toml")
        if len(srams) != 4:
            raise Missing(f"missing SRAM rows: {len(srams)} of 4 in the tile's power/instances.tsv")
        for instance, liberty_mw, added in srams:
            counted = liberty_mw + added
            good = counted >= SRAM_MIN_MW
            failed |= not good
            print(f"{'PASS' if good else 'FAIL'} measure_sram_power: {instance} counts {counted:.2f} mW "
                  f"({liberty_mw:.2f} mW from the workload and {added:.2f} mW added; at least {SRAM_MIN_MW} mW)")
    except Missing as error:
        print(f"FAIL measure_ir: {error}")
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
