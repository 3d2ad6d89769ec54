# ============================================================================
# ir_top.py    Result of the top's spread-current drop check
# ============================================================================

import argparse
import csv
import json
import re
import sys

from ir_common import digest, stop

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


# Worst drop of one rail per bank, on its M6 load pieces, and of the top's cells
def worst_drops(path, rail, volts):
    worst = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                stop(f"{path}: unexpected header")
            for number, row in enumerate(rows, start=2):
                try:
                    name, x, y, voltage = row[0], float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    stop(f"{path}:{number}: cannot read {row}")
                load = re.fullmatch(r"ir_top_load_(M\d+)_(.+)_\d+", name)
                place = load[2] if load else "cells"
                drop = 1000 * (volts - voltage if rail == "VDD" else voltage)
                if place not in worst or drop > worst[place]["drop_mv"]:
                    worst[place] = {"drop_mv": drop, "drop_pct": drop / 10 / volts, "bank": place,
                                    "layer": load[1] if load else "M1", "name": name, "x": x, "y": y}
    except OSError as error:
        stop(f"{rail} was not analysed: {error}")
    if "cells" not in worst or len(worst) < 2:
        stop(f"{path} lacks the top's cells or the bank load")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top with each bank's current spread over its straps")
    parser.add_argument("--out", default="build/checks/ir_top")
    parser.add_argument("--db", default="build/acl_top/results/6_final.odb")
    parser.add_argument("--power", default="build/signoff/acl_top/power/instances.tsv")
    parser.add_argument("--bank-ir", default="build/signoff/acl_bank/ir")
    parser.add_argument("--bumps", default="signoff/acl_top.bumps.toml")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.6)
    arguments = parser.parse_args()

    inputs = [arguments.db, arguments.power, arguments.bumps] + [f"{arguments.bank_ir}/{rail}.current.csv" for rail in RAILS]
    result = {"database": arguments.db, "limit_pct": arguments.limit, "volts": arguments.volts,
              "inputs": {path: digest(path) for path in inputs}, "bumps": {}, "rails": {}}
    print(f"Static drop of the top in {arguments.db}, each bank's current spread over its straps")
    worst = {}
    for rail in RAILS:
        try:
            with open(f"{arguments.out}/{rail}.txt") as handle:
                summary = handle.read().strip()
        except OSError as error:
            stop(f"{rail} was not analysed: {error}")
        feeds = re.match(rf"{rail}  (.*)\n", summary)
        power = re.search(r"([0-9.]+) mW set, cells ([0-9.]+) of ([0-9.]+) mW listed", summary)
        if not feeds or not power:
            stop(f"cannot read the summary of {rail}")
        if float(power[3]) - float(power[2]) > 0.01 * float(power[1]):
            stop(f"{rail}: more than 1% of the power is listed for cells that the database does not hold")
        worst[rail] = worst_drops(f"{arguments.out}/{rail}.voltage.csv", rail, arguments.volts)
        result["bumps"][rail] = feeds[1]
        result["power_mw"] = float(power[1])
        result["rails"][rail] = max(worst[rail].values(), key=lambda entry: entry["drop_mv"])

    print(f"  {'Worst mV':<9}" + "".join(f"{rail:>8}" for rail in RAILS))
    for place in sorted(worst[RAILS[0]]):
        print(f"  {place:<9}" + "".join(f"{worst[rail].get(place, {}).get('drop_mv', 0.0):>8.2f}" for rail in RAILS))
    for path in inputs:
        print(f"  {result['inputs'][path][:16]}  {path}")
    with open(f"{arguments.out}/result.json", "w") as handle:
        json.dump(result, handle, indent=1)

    over = 0
    for rail, entry in result["rails"].items():
        over += entry["drop_pct"] > arguments.limit
        print(f"{rail}  {entry['drop_pct']:.2f}% ({entry['drop_mv']:.2f} mV) against {arguments.limit}%, "
              f"at {entry['bank']} {entry['layer']} ({entry['x']:.2f}, {entry['y']:.2f})")
    print(f"ir_top: {'FAIL' if over else 'PASS'}, {result['power_mw']:.1f} mW analysed")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
