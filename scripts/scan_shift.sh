#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh    Gate-level scan shift through every chain
# ==============================================================================

set -u -o pipefail

cd "$(dirname "$0")/.."

levels="acl_bank acl_top"
bank_netlist=build/acl_bank/results/6_final.v
top_netlist=build/acl_top/results/6_final.v
top_db=""
seconds=900
out=build/scan_sim

verdict() {
  echo "SCAN_SHIFT $1"
  [ "$1" = PASS ] || [[ "$1" == PASS:* ]]
  exit $?
}

usage="--levels LIST, --bank-netlist FILE, --top-netlist FILE, --top-db FILE, --seconds N, --out DIR"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || verdict "FAIL: $1 needs a value ($usage)"
  case "$1" in
    --levels)       levels=$2;       shift 2 ;;
    --bank-netlist) bank_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2;  shift 2 ;;
    --top-db)       top_db=$2;       shift 2 ;;
    --seconds)      seconds=$2;      shift 2 ;;
    --out)          out=$2;          shift 2 ;;
    *)              verdict "FAIL: unknown option $1 ($usage)" ;;
  esac
done

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

for level in $levels; do
  case "$level" in
    acl_bank|acl_top) ;;
    *) verdict "FAIL: unknown level $level" ;;
  esac
done
[ -n "$levels" ] || verdict "FAIL: no level named"

tools="verilator yosys python3 timeout"
[ -n "$top_db" ] && tools="$tools openroad"
for tool in $tools; do
  command -v "$tool" > /dev/null || verdict "FAIL: $tool not found"
done

# The top is simulated with the bank's netlist in each of its eight banks.
[ -f "$bank_netlist" ] || verdict "FAIL: $bank_netlist not found"
if [[ " $levels " == *" acl_top "* ]]; then
  if [ -n "$top_db" ]; then
    [ -f "$top_db" ] || verdict "FAIL: $top_db not found"
  else
    [ -f "$top_netlist" ] || verdict "FAIL: $top_netlist not found"
  fi
fi

macro_models="rtl/models/fakeram_256x128.v rtl/models/fakeram7_128x64.v"
for model in $macro_models tb/acl_scan_tb.sv; do
  [ -f "$model" ] || verdict "FAIL: $model not found"
done

liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=""
for vt in LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$liberty_dir/asap7sc7p5t_$group" ] || verdict "FAIL: $liberty_dir/asap7sc7p5t_$group not found"
    liberty="$liberty $liberty_dir/asap7sc7p5t_$group"
  done
done

mkdir -p "$out"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Cells are built from their Liberty functions. read_liberty skips every cell
# that it cannot model, so a missing cell stops the build instead of
# simulating wrongly.
rm -rf "$out/cells"
mkdir -p "$out/cells"
read_commands=""
for file in $liberty; do
  read_commands="$read_commands read_liberty -ignore_miss_func $file;"
done
if ! timeout "$seconds" yosys -q -l "$out/cells/yosys.log" \
       -p "$read_commands write_verilog -noattr $out/cells/cells.v" > /dev/null 2>&1; then
  verdict "FAIL: cell models not written, see $out/cells/yosys.log"
fi
[ -s "$out/cells/cells.v" ] || verdict "FAIL: no cell model written, see $out/cells/yosys.log"

# The clock gates are a state table in Liberty, which read_liberty skips, so
# they are written here from that table: the latch is open while CLK is low
# and holds ENA or SE. Every gate of the kit has the same table.
gate_table='statetable("CLKENASE","IQ"){table:"LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"'
tables=$(for file in $liberty; do
           zcat -f "$file" | tr -d ' \\\n' | grep -o 'statetable([^)]*){table:"[^"]*"'
         done | sort -u)
[ "$tables" = "$gate_table" ] || verdict "FAIL: a kit state table differs from the clock gate modelled"

gates=$(for file in $liberty; do
          zcat -f "$file" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p'
        done | sort -u)
[ -n "$gates" ] || verdict "FAIL: no clock gate in the kit's Liberty"
for gate in $gates; do
  cat << MODEL
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

MODEL
done > "$out/cells/clock_gates.v"

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Follows every chain from scan_in to scan_out through SI and QN, buffers and
# inverters, and through the bank chains at the top. Writes the lengths,
# polarities and clocks for the bench, and fails on a broken, forked, looped,
# unbalanced or mixed-clock chain and on a flop that no chain reaches.
cat > "$out/trace_chains.py" << 'PYTHON'
import re
import sys

level, header, report, *sources = sys.argv[1:]

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<string>"[^"\n]*")
  | \\(?P<escaped>\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=#@<>!~&|^+\-*/?%])
""", re.VERBOSE | re.DOTALL)

SKIPPED = {"wire", "reg", "logic", "integer", "always", "always_ff", "always_comb", "always_latch",
           "initial", "final", "if", "else", "begin", "end", "for", "genvar", "parameter",
           "localparam", "function", "task", "generate", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST = re.compile(r"u_sync\w*\.meta\b")


class TraceError(Exception):
    pass


def tokens(text, source):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != "space":
            yield match.lastgroup, match.group(match.lastgroup)
    if position != len(text):
        raise TraceError(f"{source}: cannot read '{text[position:position + 40]}'")


def statements(stream):
    statement = []
    for token in stream:
        statement.append(token)
        if token in (("symbol", ";"), ("name", "endmodule")):
            yield statement
            statement = []
    if statement:
        yield statement


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_range(items, at):
    if at < len(items) and items[at] == ("symbol", "["):
        return (int(items[at + 1][1]), int(items[at + 3][1])), at + 5
    return None, at


def bit_names(name, bits):
    if not bits:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Ports of every module, and instances and assigns of the netlists
def parse(source, netlist):
    modules = {}
    module = None
    for statement in statements(tokens(open(source).read(), source)):
        words = [value for _, value in statement]
        if words[0] == "module":
            module = Module(words[1])
            modules[module.name] = module
            continue
        if words[-1] == "endmodule":
            module = None
            continue
        if module is None:
            continue
        head = words[0]
        if head in ("input", "output", "inout"):
            at = 1
            while words[at] in ("wire", "reg", "logic", "signed"):
                at += 1
            bits, at = read_range(statement, at)
            for kind, value in statement[at:]:
                if kind in ("name", "escaped"):
                    module.ports[value] = (head, bits)
                    if bits:
                        module.ranges[value] = bits
        elif not netlist:
            continue
        elif head == "wire":
            bits, at = read_range(statement, 1)
            for kind, value in statement[at:]:
                if bits and kind in ("name", "escaped"):
                    module.ranges[value] = bits
        elif head == "assign":
            equal = words.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:-1]))
        elif head in SKIPPED:
            continue
        elif len(statement) > 3 and statement[0][0] in ("name", "escaped") \
                and statement[1][0] in ("name", "escaped") and statement[2] == ("symbol", "("):
            module.instances.append((words[0], words[1], connections(statement[3:-2], source)))
        else:
            raise TraceError(f"{source}: cannot read '{' '.join(words[:8])}'")
    return modules


def connections(items, source):
    pins = {}
    at = 0
    while at < len(items):
        if items[at] == ("symbol", ","):
            at += 1
            continue
        if items[at] != ("symbol", ".") or items[at + 2] != ("symbol", "("):
            raise TraceError(f"{source}: a connection that is not by name, near {items[at:at + 4]}")
        depth = 1
        end = at + 3
        while depth:
            depth += {("symbol", "("): 1, ("symbol", ")"): -1}.get(items[end], 0)
            end += 1
        pins[items[at + 1][1]] = items[at + 3:end - 1]
        at = end
    return pins


# Bits of an expression, most significant first
def expand(items, module, source):
    bits = []
    items = [item for item in items if item not in (("symbol", "{"), ("symbol", "}"))]
    at = 0
    while at < len(items):
        kind, value = items[at]
        if items[at] == ("symbol", ","):
            at += 1
        elif kind == "constant":
            width, digits = value.split("'")
            if digits[0] not in "bB":
                raise TraceError(f"{source}: constant {value} is not binary")
            pattern = digits[1:].replace("_", "")
            bits.extend("constant_" + bit for bit in pattern.rjust(int(width or len(pattern)), "0"))
            at += 1
        elif kind not in ("name", "escaped"):
            raise TraceError(f"{source}: cannot read a connection near '{value}'")
        elif at + 1 < len(items) and items[at + 1] == ("symbol", "["):
            if items[at + 3] == ("symbol", ":"):
                bits.extend(bit_names(value, (int(items[at + 2][1]), int(items[at + 4][1]))))
                at += 6
            else:
                bits.append(f"{value}[{items[at + 2][1]}]")
                at += 4
        else:
            bits.extend(bit_names(value, module.ranges.get(value)))
            at += 1
    return bits


class Netlist:
    def __init__(self, module, library, source):
        self.alias = {}
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        self.outputs = {}
        self.ports = module.ports
        for left, right in module.assigns:
            for target, value in zip(expand(left, module, source), expand(right, module, source)):
                self.join(target, value)
        for cell, name, pins in module.instances:
            if cell not in library:
                raise TraceError(f"{source}: no model of cell {cell} ({name})")
            nets = {}
            for pin, items in pins.items():
                if pin not in library[cell].ports:
                    raise TraceError(f"{source}: {cell} has no pin {pin} ({name})")
                direction, bits = library[cell].ports[pin]
                names = bit_names(pin, bits)
                values = expand(items, module, source)
                if values and len(values) != len(names):
                    raise TraceError(f"{source}: {name}.{pin} joins {len(values)} bits to {len(names)}")
                for bit, value in zip(names, values):
                    nets[bit] = value
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(self.find(value), []).append((name, bit))
            self.cells[name] = (cell, nets)
        for port, (direction, bits) in module.ports.items():
            for bit in bit_names(port, bits):
                table = self.outputs if direction == "output" else self.drivers
                table.setdefault(self.find(bit), []).append(("", bit) if table is self.drivers else bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def net(self, name, pin):
        return self.find(self.cells[name][1].get(pin, f"unconnected {name}.{pin}"))

    # The port that clocks a pin, through the tree and the clock gates
    def clock_root(self, net):
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers of {net}"
            name, pin = drivers[0]
            if not name:
                return pin
            cell = self.cells[name][0]
            if REPEATER.match(cell):
                net = self.net(name, "A")
            elif CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            else:
                return f"logic ({cell} {name})"
        return f"a loop at {net}"

    # Scan inputs and outputs that a net reaches through buffers and inverters
    def next_links(self, net, parity, banks):
        found = []
        seen = set()
        queue = [(net, parity)]
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, parity))
                elif cell in banks and pin.startswith("scan_in["):
                    found.append(("bank", (name, pin), parity))
                elif REPEATER.match(cell) and pin == "A":
                    queue.append((self.net(name, "Y"), parity ^ bool(INVERTER.match(cell))))
        return found


def index_of(bit):
    return int(bit[bit.index("[") + 1:-1])


def trace(netlist, banks):
    chains = []
    on_chain = {}
    bank_links = {}
    for port in reversed(bit_names("scan_in", netlist.ports["scan_in"][1])):
        chain = index_of(port)
        net = netlist.find(port)
        parity = 0
        flops = []
        segments = []
        clocks = set()
        last = port
        while True:
            links = netlist.next_links(net, parity, banks)
            if not links:
                raise TraceError(f"chain {chain} is broken after {last}: no scan input reads {net}")
            if len(links) > 1:
                targets = ", ".join(str(link[1]) for link in links[:4])
                raise TraceError(f"chain {chain} forks after {last} into {targets}")
            kind, target, parity = links[0]
            if kind == "port":
                if index_of(target) != chain:
                    raise TraceError(f"chain {chain} from {port} ends at {target}")
                break
            if kind == "flop":
                if target in on_chain:
                    raise TraceError(f"chain {chain} reaches {target} of chain {on_chain[target]} again")
                on_chain[target] = chain
                flops.append(target)
                clocks.add(netlist.clock_root(netlist.net(target, "CLK")))
                parity ^= 1
                net = netlist.net(target, "QN")
                last = target
                continue
            name, pin = target
            link = index_of(pin)
            if (name, link) in bank_links:
                raise TraceError(f"chain {chain} passes {name} chain {link} again")
            bank_links[(name, link)] = chain
            length, invert, clock = banks[netlist.cells[name][0]][link]
            segments.append((name, link, length))
            clocks.add(netlist.clock_root(netlist.net(name, clock)))
            parity ^= invert
            net = netlist.net(name, f"scan_out[{link}]")
            last = f"{name}.scan_out[{link}]"
        chains.append({"flops": flops, "segments": segments, "clocks": clocks,
                       "length": len(flops) + sum(segment[2] for segment in segments),
                       "invert": parity})

    # Full scan, one clock a chain
    stray = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell) and name not in on_chain]
    if stray:
        raise TraceError(f"{len(stray)} scan flops are on no chain, {stray[0]} first")
    plain = [name for name, (cell, _) in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    if plain:
        raise TraceError(f"{len(plain)} flops or latches have no scan input, {plain[0]} first")
    for chain, entry in enumerate(chains):
        if len(entry["clocks"]) != 1:
            raise TraceError(f"chain {chain} mixes clocks: {', '.join(sorted(entry['clocks']))}")
        if entry["flops"] and SYNC_FIRST.search(entry["flops"][-1]):
            raise TraceError(f"chain {chain} ends on a synchronizer's first stage, {entry['flops'][-1]}")
    return chains


def clock_of(entry):
    return next(iter(entry["clocks"]))


# Four bank chains balanced to within one flop
def check_bank(chains):
    lengths = [entry["length"] for entry in chains]
    if len(chains) != 4:
        raise TraceError(f"the bank has {len(chains)} chains, 4 expected")
    if max(lengths) - min(lengths) > 1:
        raise TraceError(f"bank chain lengths {lengths} differ by more than one flop")
    for chain, entry in enumerate(chains):
        if clock_of(entry) != "clk":
            raise TraceError(f"bank chain {chain} is clocked from {clock_of(entry)}, not clk")


# Chain j through the four chains of u_bankj and a balanced share of the top,
# and chain 8 on reg_clk alone
def check_top(chains, bank_chains):
    if len(chains) != 9:
        raise TraceError(f"the top has {len(chains)} chains, 9 expected")
    for chain, entry in enumerate(chains[:8]):
        links = sorted((name, link) for name, link, _ in entry["segments"])
        if links != [(f"u_bank{chain}", link) for link in range(bank_chains)]:
            raise TraceError(f"chain {chain} passes {links}, not the {bank_chains} chains of u_bank{chain}")
        if clock_of(entry) != "clk":
            raise TraceError(f"chain {chain} is clocked from {clock_of(entry)}, not clk")
    shares = [len(entry["flops"]) for entry in chains[:8]]
    if max(shares) - min(shares) > 1:
        raise TraceError(f"the top's flops on chains 0 to 7, {shares}, differ by more than one")
    if chains[8]["segments"] or clock_of(chains[8]) != "reg_clk":
        raise TraceError("chain 8 must hold the reg_clk flops alone")


def main():
    library = {}
    netlists = {}
    for source in sources:
        kind, path = source.split("=", 1)
        modules = parse(path, kind == "netlist")
        library.update(modules)
        if kind == "netlist":
            netlists.update({name: (module, path) for name, module in modules.items()})
    for name in ("acl_bank", level):
        if name not in netlists:
            raise TraceError(f"no module {name} in the netlists")

    banks = {}
    if level == "acl_top":
        module, path = netlists["acl_bank"]
        bank_trace = trace(Netlist(module, library, path), {})
        check_bank(bank_trace)
        banks["acl_bank"] = [(entry["length"], entry["invert"], "clk") for entry in bank_trace]
    module, path = netlists[level]
    chains = trace(Netlist(module, library, path), banks)
    if level == "acl_bank":
        check_bank(chains)
    else:
        check_top(chains, len(banks["acl_bank"]))

    def values(key):
        return ", ".join(str(int(key(entry))) for entry in chains)

    with open(header, "w") as out:
        out.write(f"// Written by scripts/scan_shift.sh from {path}\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % values(lambda entry: entry["length"]))
        out.write("localparam bit INVERT [CHAINS] = '{%s};\n" % values(lambda entry: entry["invert"]))
        out.write("localparam bit ON_REG_CLK [CHAINS] = '{%s};\n"
                  % values(lambda entry: clock_of(entry) == "reg_clk"))
    with open(report, "w") as out:
        for chain, entry in enumerate(chains):
            line = (f"chain {chain}: {entry['length']} flops, "
                    f"{'inverting' if entry['invert'] else 'true'}, {clock_of(entry)}")
            if entry["segments"]:
                parts = ", ".join(f"{name} chain {link} ({length})" for name, link, length in entry["segments"])
                line += f", {parts}, then {len(entry['flops'])} flops of the top"
            out.write(line + "\n")


try:
    main()
except (TraceError, OSError, KeyError, IndexError, ValueError) as error:
    print(f"TRACE FAIL: {error}")
    sys.exit(1)
PYTHON

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

summary=""
for level in $levels; do
  start=$SECONDS
  work=$out/$level
  rm -rf "$work"
  mkdir -p "$work"

  netlists="netlist=$bank_netlist"
  sources="$bank_netlist"
  define=""
  if [ "$level" = acl_top ]; then
    netlist=$top_netlist
    # Before the top is routed, its netlist is written from a placed
    # database, without the tap and filler cells as at the final stage.
    if [ -n "$top_db" ]; then
      netlist=$work/acl_top.v
      cat > "$work/write_netlist.tcl" << 'TCL'
read_db $::env(SCAN_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
TCL
      SCAN_DB=$top_db SCAN_NETLIST=$netlist timeout "$seconds" \
        openroad -no_splash -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
      [ -s "$netlist" ] || verdict "FAIL: no netlist written from $top_db, see $work/write_netlist.log"
    fi
    netlists="$netlists netlist=$netlist"
    sources="$sources $netlist"
    define="-DACL_SCAN_TOP"
  fi

  # Trace
  models="model=$out/cells/cells.v model=$out/cells/clock_gates.v"
  for model in $macro_models; do
    models="$models model=$model"
  done
  # shellcheck disable=SC2086
  timeout "$seconds" python3 "$out/trace_chains.py" "$level" "$work/scan_chains.svh" "$work/chains.txt" \
    $models $netlists > "$work/trace.log" 2>&1
  status=$?
  [ $status -eq 124 ] && verdict "FAIL: $level chain trace took over $seconds s"
  if [ $status -ne 0 ]; then
    reason=$(grep -m 1 "^TRACE FAIL: " "$work/trace.log" || tail -1 "$work/trace.log")
    verdict "FAIL: $level ${reason#TRACE FAIL: }"
  fi
  sed "s/^/$level /" "$work/chains.txt"

  # Build
  # shellcheck disable=SC2086
  if ! timeout "$seconds" verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         --timescale 1ns/1ps --top-module acl_scan_tb $define -I"$work" --Mdir "$work/obj" -o scan_bench \
         "$out/cells/cells.v" "$out/cells/clock_gates.v" $macro_models $sources tb/acl_scan_tb.sv \
         > "$work/build.log" 2>&1; then
    grep -m 3 "%Error" "$work/build.log"
    verdict "FAIL: $level build error or time-out, see $work/build.log"
  fi

  # Shift
  timeout "$seconds" "$work/obj/scan_bench" > "$work/run.log" 2>&1
  status=$?
  [ $status -eq 124 ] && verdict "FAIL: $level shift took over $seconds s"
  grep -E "^SCAN chain [0-9]+: scan_out|[1-9][0-9]* wrong$" "$work/run.log" | sed "s/^SCAN /$level /"
  line=$(grep -m 1 -E "^SCAN (PASS|FAIL)" "$work/run.log")
  [ -n "$line" ] || verdict "FAIL: $level gave no verdict (exit $status), see $work/run.log"
  [ $status -eq 0 ] || verdict "FAIL: $level exit $status, see $work/run.log"
  [[ "$line" == "SCAN PASS"* ]] || verdict "FAIL: $level ${line#SCAN FAIL: }"

  echo "$level passed in $((SECONDS - start)) s"
  summary="$summary, $level ${line#SCAN PASS: }"
done

verdict "PASS: ${summary#, }"
