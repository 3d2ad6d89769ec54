# ==============================================================================
# port_budget_tables.py    Bank port budget tables from flat timing
# ==============================================================================
"""Prints the bank port budget tables of the specification, section 12.4.1,
from the summaries of make flat-timing (func and shift, slow and fast)."""

import argparse
import math
import pathlib
import sys

FIELDS = ["group", "edge", "bank", "capture", "skew", "data", "ocv", "time", "budget", "margin", "pin"]
FUNCTIONAL = [("lk_", "in"), ("up_", "in"), ("col_", "in"), ("other", "in"),
              ("up_", "out"), ("col_", "out"), ("hit_", "out")]
SCAN = [("scan_", "in"), ("scan_", "out")]
PORT_DELAY = 600.0


class TableError(Exception):
    pass


def read_budgets(path, checks):
    """Rows of the port budget sections of one flat timing summary."""
    if not path.is_file():
        raise TableError(f"{path}: missing")
    sections = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("Port budgets, setup"):
            current = sections.setdefault("setup", {})
            continue
        if line.startswith("Port budgets, hold"):
            current = sections.setdefault("hold", {})
            continue
        if current is None:
            continue
        if not line.startswith("  "):
            current = None
            continue
        words = line.split()
        if words[0] == "group":
            continue
        if len(words) != len(FIELDS):
            raise TableError(f"{path}: unread line in the port budgets: {line.strip()}")
        row = dict(zip(FIELDS, words))
        for field in FIELDS[3:10]:
            try:
                row[field] = float(row[field])
            except ValueError:
                raise TableError(f"{path}: {field} is not a number: {line.strip()}")
        current[(row["group"], row["edge"])] = row
    for check in checks:
        if not sections.get(check):
            raise TableError(f"{path}: no port budgets for {check}")
    return sections


def row_for(sections, check, key, path):
    if key not in sections[check]:
        raise TableError(f"{path}: no {check} row for {key[0]} {key[1]}")
    return sections[check][key]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figure(value):
    return f"{value:.1f}"


def column_name(key, rows):
    group, edge = key
    if group == "other":
        pins = {row["pin"] for row in rows}
        group = pins.pop() if len(pins) == 1 else "other"
    return f"``{group}`` {edge}"


def line_rows(rows, time_label, prefix=""):
    """The lines of one derivation table, one column a row."""
    labels = [("Worst bank", "bank"), ("Capture terms", "capture"), ("Clock skew", "skew"),
              ("Data", "data"), ("Clock OCV", "ocv"), (time_label, "time"),
              ("Bank budget", "budget"), ("Margin", "margin")]
    lines = []
    for label, field in labels:
        if prefix:
            label = f"{prefix} {label[0].lower()}{label[1:]}"
        cells = []
        for row in rows:
            if field == "bank":
                cells.append(row["bank"])
            elif field == "capture" and row["edge"] != "out":
                cells.append("")
            else:
                cells.append(figure(row[field]))
        lines.append([label] + cells)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", type=pathlib.Path, help="folder of the flat timing summaries")
    parser.add_argument("--run", required=True, help="name of the flat timing run")
    args = parser.parse_args()

    paths = {(mode, corner): args.flat / f"{mode}_{corner}.txt"
             for mode in ("func", "shift") for corner in ("slow", "fast")}
    try:
        data = {key: read_budgets(path, ("setup", "hold") if key[1] == "slow" else ("hold",))
                for key, path in paths.items()}
        func_ss, func_ff = data[("func", "slow")], data[("func", "fast")]
        shift_ss, shift_ff = data[("shift", "slow")], data[("shift", "fast")]

        setup = [row_for(func_ss, "setup", key, paths[("func", "slow")]) for key in FUNCTIONAL]
        hold_ss = [row_for(func_ss, "hold", key, paths[("func", "slow")]) for key in FUNCTIONAL]
        hold_ff = [row_for(func_ff, "hold", key, paths[("func", "fast")]) for key in FUNCTIONAL]
        scan_setup = [row_for(shift_ss, "setup", key, paths[("shift", "slow")]) for key in SCAN]
        scan_hold = [row_for(shift_ss, "hold", key, paths[("shift", "slow")]) for key in SCAN]
        scan_hold_ff = [row_for(shift_ff, "hold", key, paths[("shift", "fast")]) for key in SCAN]
    except TableError as error:
        print(f"port_budget_tables: {error}", file=sys.stderr)
        return 1

    print(f".. Printed by scripts/port_budget_tables.py from run {args.run}")
    print()
    reference_ss = setup[0]["budget"] - PORT_DELAY
    reference_ff = hold_ff[0]["budget"]
    print(f"Reference clock after the bank's clk pin: {reference_ss:.1f} ps at SS, {reference_ff:.1f} ps at FF")
    print()

    names = ["Line"] + [column_name(key, [s, h, f]) for key, s, h, f in zip(FUNCTIONAL, setup, hold_ss, hold_ff)]
    rows = line_rows(setup, "Arrival or required")
    print(table(names, rows))
    print()

    rows = []
    for tag, corner_rows in (("SS", hold_ss), ("FF", hold_ff)):
        rows += line_rows(corner_rows, "Earliest time", tag)
    print(table(names, rows))
    print()

    scan = scan_setup + scan_hold
    names = ["Line", "SS setup, in", "SS setup, out", "SS hold, in", "SS hold, out"]
    rows = line_rows(scan, "Time at the pin")
    print(table(names, rows))
    print()
    print("Scan at FF, hold margin: " + ", ".join(f"{row['edge']} {figure(row['margin'])}" for row in scan_hold_ff))
    print()

    # Port delays that would hold each group's worst path: the maximum is
    # the SS setup figure rounded up to 10 ps, the minimum the larger hold
    # shortfall of SS and FF rounded out to 10 ps
    rows = []
    keys = FUNCTIONAL + SCAN
    setups = setup + scan_setup
    holds = hold_ss + scan_hold
    holds_ff = hold_ff + scan_hold_ff
    for key, s, h, f in zip(keys, setups, holds, holds_ff):
        needed = PORT_DELAY - s["margin"]
        shortfall = min(0.0, h["margin"], f["margin"])
        rows.append([column_name(key, [s, h, f]).replace(f" {key[1]}", ""), key[1],
                     f"{int(PORT_DELAY)} / 0",
                     f"{int(math.ceil(needed / 10.0) * 10)} / {int(math.floor(shortfall / 10.0) * 10)}",
                     f"{needed:.1f}, hold {h['margin']:+.1f} at SS and {f['margin']:+.1f} at FF"])
    print(table(["Group", "Edge", "Now (ps)", "Proposed (ps)", "Figures"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
