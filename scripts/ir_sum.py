# ============================================================================
# ir_sum.py    Static drop of bank and top added per rail
# ============================================================================

import argparse
import json
import os
import re
import sys
import time
import tomllib

from ir_common import digest, stop


def load_report(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if report.get("top") != level:
        stop(f"{path} is a report of {report.get('top')}, not {level}")
    return report


# Drop per rail from the items drop/RAIL of the check ir, in percent
def rail_drops(report, path):
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        stop(f"{path} has no IR result")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            stop(f"{path}: cannot read the IR item {name}")
        match = re.match(r"^([0-9.]+) %", item.get("text", ""))
        if not match:
            stop(f"{path}: cannot read the IR item {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        stop(f"{path} gives no drop per rail")
    return drops, check.get("notes", [])


# Drop per rail and power of make ir-top, which stands in for the top's
# signoff figure because signoff draws each bank at one node
def load_top_result(path):
    try:
        with open(path) as handle:
            result = json.load(handle)
        drops = {rail: float(entry["drop_pct"]) for rail, entry in result["rails"].items()}
        power = float(result["power_mw"])
        notes = [f"{rail} worst at {entry['bank']} {entry['layer']} ({entry['x']:.2f}, {entry['y']:.2f}), "
                 f"bank current spread over its straps" for rail, entry in sorted(result["rails"].items())]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the drop of the top from {path}: {error}")
    if not drops or power <= 0:
        stop(f"{path} gives no drop per rail")
    return result, drops, notes, power


def analysed_power(report, path):
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        stop(f"{path} has no power figure")
    return float(power)


# The configuration with its includes, later files winning
def load_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {path}: {error}")
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for include in includes:
        merge(merged, load_config(include)[0])
    merge(merged, config)
    return merged, includes


def merge(target, source):
    for key, value in source.items():
        if isinstance(value, dict) and isinstance(target.get(key), dict):
            merge(target[key], value)
        else:
            target[key] = value


# Feed points grouped into bumps, one bump a column and pad
def bumps(points, pad):
    found = []
    for layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
        last = found[-1] if found else None
        if last and last["x"] == x and y - last["top"] <= pad:
            last["top"] = y
            last["points"] += 1
        else:
            found.append({"layer": layer, "x": x, "bottom": y, "top": y, "points": 1})
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels at 1.25 times peak power")
    parser.add_argument("--bank", default="build/signoff/acl_bank/report.json")
    parser.add_argument("--top", default="build/checks/ir_top/result.json")
    parser.add_argument("--config", default="signoff/acl_top.toml")
    parser.add_argument("--bank-peak-mw", type=float, help="peak power of a bank, default the power of its report")
    parser.add_argument("--top-peak-mw", type=float, help="peak power of the top, default the power of its report")
    parser.add_argument("--pad-um", type=float, default=20.0)
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    # Bump map of the top
    config, includes = load_config(arguments.config)
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        stop(f"{arguments.config} and its includes give no power.sources")
    print(f"Bump map from power.sources of {arguments.config} ({', '.join(includes)})")
    print(f"  {'Rail':<5} {'Points':>6} {'Bumps':>6} {'Columns':>8} {'Column pitch':>13} {'Bump pitch':>11}  Columns at x (um)")
    for rail, points in sorted(sources.items()):
        if not all(isinstance(point, list) and len(point) == 3 for point in points):
            stop(f"power.sources.{rail} holds an entry that is not [layer, x, y]")
        found = bumps(points, arguments.pad_um)
        columns = sorted({bump["x"] for bump in found})
        layers = sorted({bump["layer"] for bump in found})
        apart = min((b - a for a, b in zip(columns, columns[1:])), default=0.0)
        centres = sorted((bump["bottom"] + bump["top"]) / 2 for bump in found if bump["x"] == columns[0])
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        shown = ", ".join(f"{x:g}" for x in columns[:3])
        print(f"  {rail:<5} {len(points):>6} {len(found):>6} {len(columns):>8} {apart:>10g} um {pitch:>8g} um"
              f"  {shown} ... {columns[-1]:g}, on {'/'.join(layers)}")

    # Drops of each level at 1.25 times its peak power
    levels = [("acl_bank", arguments.bank, arguments.bank_peak_mw),
              ("acl_top", arguments.top, arguments.top_peak_mw)]
    scaled = {}
    print(f"Static drop per rail at {arguments.factor:g} times peak power, scaled from each report's power")
    for level, path, peak in levels:
        if level == "acl_top":
            report, drops, notes, power = load_top_result(path)
            source = "make ir-top"
        else:
            report = load_report(path, level)
            drops, notes = rail_drops(report, path)
            power = analysed_power(report, path)
            source = f"signoff {report.get('version')}"
        peak = peak if peak is not None else power
        scale = arguments.factor * peak / power
        stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
        odb = next((digest_value for name, digest_value in report.get("inputs", {}).items()
                    if name.endswith(".odb")), "")
        print(f"  {level:<9} {path} of {stamp}, {source}, layout {odb[:12] or 'not recorded'}")
        for note in notes:
            print(f"            {note}")
        bump_file = next((name for name in includes if "bumps" in name), None)
        if level == "acl_top" and bump_file:
            recorded = report.get("inputs", {}).get(bump_file)
            if recorded and recorded != digest(bump_file):
                stop(f"{path} was run with another {bump_file} than the one in the checkout")
        print(f"            {power:.2f} mW analysed, {peak:.2f} mW peak, scale {scale:.3f}: "
              + ", ".join(f"{rail} {drop:.3f}% to {drop * scale:.3f}%" for rail, drop in sorted(drops.items())))
        scaled[level] = {rail: drop * scale for rail, drop in drops.items()}

    # Sum per rail
    rails = sorted(scaled["acl_bank"])
    if sorted(scaled["acl_top"]) != rails:
        stop(f"the bank has the rails {rails}, the top {sorted(scaled['acl_top'])}")
    over = 0
    print(f"  {'Rail':<5} {'Bank %':>8} {'Top %':>8} {'Sum %':>8} {'Limit %':>8}")
    for rail in rails:
        total = scaled["acl_bank"][rail] + scaled["acl_top"][rail]
        print(f"  {rail:<5} {scaled['acl_bank'][rail]:>8.3f} {scaled['acl_top'][rail]:>8.3f} {total:>8.3f} {arguments.limit_pct:>8.1f}")
        if total > arguments.limit_pct:
            over += 1
    if over:
        print(f"ir_sum: FAIL {over} rails above {arguments.limit_pct:g}%")
        sys.exit(1)
    print("ir_sum: PASS")


if __name__ == "__main__":
    main()
