# ============================================================================
# views_check.py    Hand-off views held to the database and netlist
# ============================================================================

import argparse
import re
import sys
import tomllib


def stop(check, reason):
    print(f"views_check {check}: FAIL {reason}")
    sys.exit(1)


def read_text(check, path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(check, f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Ports of the database
# ----------------------------------------------------------------------------

def read_ports(check, path):
    design = None
    size = None
    ports = {}
    for number, line in enumerate(read_text(check, path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design" and len(words) == 5 and words[2] == "size":
            design = words[1]
            size = (float(words[3]), float(words[4]))
        elif words[0] == "port" and len(words) in (4, 5):
            layers = set(words[4].split(",")) if len(words) == 5 else set()
            ports[words[1]] = {"direction": words[2], "use": words[3], "layers": layers}
        else:
            stop(check, f"{path} line {number} is not understood: {line}")
    if design is None or not ports:
        stop(check, f"{path} holds no design line or no port")
    return design, size, ports


def supply_names(ports):
    return {name for name, port in ports.items() if port["use"] in ("POWER", "GROUND")}


# ----------------------------------------------------------------------------
# LEF against the database
# ----------------------------------------------------------------------------

def check_lef(args):
    design, size, ports = read_ports("lef", args.ports)
    text = read_text("lef", args.lef)

    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        stop("lef", f"{args.lef} holds no complete MACRO")
    if macro.group(1) != design:
        stop("lef", f"{args.lef} describes {macro.group(1)}, the database {design}")
    body = macro.group(2)

    failures = []
    found = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not found:
        failures.append("no SIZE")
    elif abs(float(found.group(1)) - size[0]) > 0.001 or abs(float(found.group(2)) - size[1]) > 0.001:
        failures.append(f"SIZE {found.group(1)} x {found.group(2)} against the die's {size[0]} x {size[1]}")

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        block = pin.group(2)
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER (\S+) ;", block)),
            "shapes": len(re.findall(r"^\s*(?:RECT|POLYGON)\b", block, re.M)),
        }

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        failures.append(f"{len(missing)} ports of the database have no PIN: {', '.join(missing[:10])}")
    if extra:
        failures.append(f"{len(extra)} PINs are no port of the database: {', '.join(extra[:10])}")
    for name in sorted(set(pins) & set(ports)):
        pin, port = pins[name], ports[name]
        if pin["direction"] != port["direction"]:
            failures.append(f"PIN {name} is {pin['direction']}, the port {port['direction']}")
        expected_use = port["use"] if port["use"] in ("POWER", "GROUND", "CLOCK") else "SIGNAL"
        if pin["use"] != expected_use:
            failures.append(f"PIN {name} has USE {pin['use']}, the port {port['use']}")
        if not pin["shapes"]:
            failures.append(f"PIN {name} has no shape")
        if pin["layers"] != port["layers"]:
            failures.append(f"PIN {name} is on {sorted(pin['layers'])}, the port on {sorted(port['layers'])}")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in pins.values()):
            failures.append(f"no supply pin with USE {use}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    if not obstructed:
        failures.append("no obstruction")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        stop("lef", f"{args.lef} does not match {args.ports} ({len(failures)} faults)")
    print(f"views_check lef: PASS {args.lef}, {design} {size[0]:g} x {size[1]:g} um, "
          f"{len(pins)} pins ({len(supply_names(ports))} supply), obstructions on {len(obstructed)} layers")


# ----------------------------------------------------------------------------
# Liberty against the netlist
# ----------------------------------------------------------------------------

def netlist_ports(path, design):
    text = read_text("liberty", path)
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        stop("liberty", f"{path} has no module {design}")
    ports = {}
    for kind, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    header = {word.strip() for word in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if header != declared:
        stop("liberty", f"{path}: the module header and the port declarations of {design} differ")
    return ports


def liberty_pins(path, design):
    text = read_text("liberty", path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if cells != [design]:
        stop("liberty", f"{path} holds the cells {cells}, not {design} alone")
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        first = re.search(r"bit_from\s*:\s*(\d+)", body)
        last = re.search(r"bit_to\s*:\s*(\d+)", body)
        if first and last:
            widths[name] = (int(first.group(1)), int(last.group(1)))
    pins = {}
    for name, direction in re.findall(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[name] = direction
    for bus, kind in re.findall(r'bus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text):
        if kind not in widths:
            stop("liberty", f"{path}: bus {bus} has the undefined type {kind}")
        first, last = widths[kind]
        step = 1 if first <= last else -1
        bits = {f"{bus}[{bit}]" for bit in range(first, last + step, step)}
        listed = {name for name in pins if name.startswith(f"{bus}[")}
        if bits != listed:
            stop("liberty", f"{path}: bus {bus} lists {len(listed)} of its {len(bits)} bits")
    return pins


def check_liberty(args):
    ports = netlist_ports(args.netlist, args.design)
    supplies = supply_names(read_ports("liberty", args.ports)[2]) if args.ports else set()
    failures = []
    for path in args.lib:
        pins = liberty_pins(path, args.design)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports) - supplies)
        if missing:
            failures.append(f"{path}: {len(missing)} netlist ports have no pin: {', '.join(missing[:10])}")
        if extra:
            failures.append(f"{path}: {len(extra)} pins are no netlist port: {', '.join(extra[:10])}")
        for name in sorted(set(ports) & set(pins)):
            if pins[name] != ports[name]:
                failures.append(f"{path}: pin {name} is {pins[name]}, the netlist port {ports[name]}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        stop("liberty", f"the Liberty views do not match {args.netlist}")
    print(f"views_check liberty: PASS {len(args.lib)} views of {args.design}, "
          f"{len(ports)} pins as in {args.netlist}")


# ----------------------------------------------------------------------------
# GDS against the abstract
# ----------------------------------------------------------------------------

def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def check_gds(args):
    try:
        import klayout.db as kdb
    except ImportError as error:
        stop("gds", f"klayout's Python module is missing: {error}")
    design, size, _ = read_ports("gds", args.ports)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop("gds", f"cannot read {args.gds}: {error}")

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        stop("gds", f"{args.gds} has the top cells {tops}, not {design} alone")
    top = layout.top_cell()
    box = top.bbox().to_dtype(layout.dbu)
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or \
            abs(box.right - size[0]) > 0.001 or abs(box.top - size[1]) > 0.001:
        failures.append(f"the top cell spans {box}, the die 0,0 to {size[0]:g},{size[1]:g}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if unexpected:
        failures.append(f"{len(unexpected)} cells are empty: {', '.join(unexpected[:10])}")

    if args.block:
        block = layout.cell(args.block)
        if block is None or block.is_empty():
            failures.append(f"the block {args.block} is missing or empty")
        else:
            placed = sum(instance.size() for instance in top.each_inst()
                         if instance.cell_index == block.cell_index())
            if placed != args.block_count:
                failures.append(f"{args.block} is placed {placed} times, not {args.block_count}")
            own = kdb.Layout()
            own.read(args.block_gds)
            source = own.cell(args.block)
            if source is None:
                failures.append(f"{args.block_gds} has no cell {args.block}")
            else:
                if shape_counts(layout, block) != shape_counts(own, source):
                    failures.append(f"the shapes of {args.block} differ from those in {args.block_gds}")
                if block.child_instances() != source.child_instances():
                    failures.append(f"{args.block} has {block.child_instances()} instances, "
                                    f"{source.child_instances()} in {args.block_gds}")
                if block.bbox().to_dtype(layout.dbu) != source.bbox().to_dtype(own.dbu):
                    failures.append(f"{args.block} spans {block.bbox().to_dtype(layout.dbu)}, "
                                    f"{source.bbox().to_dtype(own.dbu)} in {args.block_gds}")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        stop("gds", f"{args.gds} does not match the abstract of {design}")
    note = f", empty as allowed: {', '.join(sorted(empty))}" if empty else ""
    merged = f", {args.block} placed {args.block_count} times as in {args.block_gds}" if args.block else ""
    print(f"views_check gds: PASS {args.gds}, {design} {size[0]:g} x {size[1]:g} um{merged}{note}")


# ----------------------------------------------------------------------------
# Modes against the sign-off configuration
# ----------------------------------------------------------------------------

def check_modes(args):
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop("modes", f"cannot read {args.config}: {error}")
    configured = {mode["name"]: list(mode.get("sdc", [])) for mode in config.get("mode", [])}
    given = {}
    for entry in args.mode:
        name, _, files = entry.partition("=")
        given[name] = files.split(",") if files else []
    if configured != given:
        stop("modes", f"{args.config} reads the modes {configured}, the views {given}")
    print(f"views_check modes: PASS {', '.join(f'{name} from {sdc}' for name, sdc in given.items())}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views held to the database and netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--ports", required=True)
    lef.set_defaults(run=check_lef)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--lib", required=True, nargs="+")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--design", required=True)
    liberty.add_argument("--ports")
    liberty.set_defaults(run=check_liberty)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--ports", required=True)
    gds.add_argument("--allow-empty", default="")
    gds.add_argument("--block")
    gds.add_argument("--block-gds")
    gds.add_argument("--block-count", type=int, default=0)
    gds.set_defaults(run=check_gds)

    modes = commands.add_parser("modes")
    modes.add_argument("--config", required=True)
    modes.add_argument("--mode", required=True, nargs="+")
    modes.set_defaults(run=check_modes)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
