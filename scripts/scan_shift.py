#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist, and the check of a shift simulation against it."""

import argparse
import gzip
import json
import re
import sys

CHAINS = 12
PATTERN_BITS = 256
SPARE_PREFIX = "spare_g"


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    """Parse a Liberty function into a nested tuple tree."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "&"), ("op", "*")):
                take()
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                pass
            else:
                return node
            node = ("and", node, parse_unary())

    def parse_unary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function '{text}'")
        elif kind in ("name", "const"):
            node = (kind, value)
        else:
            raise ValueError(f"cannot parse function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "name":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Liberty cells

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
CELL_ITEM = re.compile(
    r"^[ \t]*(?:(pin|ff|latch)[ \t]*\(([^)]*)\)"
    r"|(direction|function|next_state|data_in|enable)[ \t]*:[ \t]*\"?([^\";]*))",
    re.M)


def read_liberty(paths, wanted):
    """Pins, directions, functions and storage of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = {"pins": {}, "ff": None, "latch": None}
            group = None
            for match in CELL_ITEM.finditer(text, start, end):
                if match.group(1) == "pin":
                    group = {"direction": None, "function": None}
                    cell["pins"][match.group(2).strip().strip('"')] = group
                elif match.group(1) in ("ff", "latch"):
                    variables = [v.strip().strip('"') for v in match.group(2).split(",")]
                    group = {"state": variables[0], "inverse": variables[1]}
                    cell[match.group(1)] = group
                elif group is not None:
                    group[match.group(3)] = match.group(4).strip()
            cells[name] = cell
    return cells


def inputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]


def output_of(cell, pin, values):
    """Value of an output pin, given its inputs and any state variables."""
    return evaluate(parse_function(cell["pins"][pin]["function"]), values)


# Netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, symbol in NETLIST_TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif name:
            yield ("id", name)
        elif number:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.assigns = {}
        self.instances = {}
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        self.position = 0
        self.tokens = tokens
        found = False
        try:
            while self.position < len(tokens):
                if tokens[self.position] == ("id", "module"):
                    name = tokens[self.position + 1][1]
                    self.skip_to(";")
                    if name == top:
                        self.read_body()
                        found = True
                    else:
                        self.skip_to_word("endmodule")
                else:
                    self.position += 1
        except IndexError:
            raise ValueError(f"{path} ends inside a statement") from None
        if not found:
            raise ValueError(f"module {top} not found in {path}")
        del self.tokens

    def next(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, symbol):
        token = self.next()
        if token != ("sym", symbol):
            raise ValueError(f"expected '{symbol}', found '{token[1]}'")

    def skip_to(self, symbol):
        while self.next() != ("sym", symbol):
            pass

    def skip_to_word(self, word):
        while self.next() != ("id", word):
            pass

    def read_range(self):
        if self.tokens[self.position] != ("sym", "["):
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return (high, low)

    def read_net(self):
        """One net bit, or a constant (None)."""
        kind, value = self.next()
        if kind == "num":
            return None
        if kind != "id":
            raise ValueError(f"expected a net, found '{value}'")
        if self.tokens[self.position] == ("sym", "["):
            self.next()
            index = self.next()[1]
            self.expect("]")
            return f"{value}[{index}]"
        return value

    def read_expression(self):
        if self.tokens[self.position] == ("sym", ")"):
            return []
        if self.tokens[self.position] == ("sym", "{"):
            self.next()
            bits = [self.read_net()]
            while self.next() == ("sym", ","):
                bits.append(self.read_net())
            return bits
        return [self.read_net()]

    def read_body(self):
        while True:
            kind, word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bounds = self.read_range()
                while True:
                    name = self.next()[1]
                    if word != "wire":
                        self.ports[name] = (word, bounds)
                    if self.next() == ("sym", ";"):
                        break
            elif word == "assign":
                target = self.read_net()
                self.expect("=")
                source = self.read_net()
                self.expect(";")
                self.assigns[target] = source
            elif kind == "id":
                master = word
                if self.tokens[self.position] == ("sym", "#"):
                    raise ValueError(f"parameterised instance of {master} is not expected")
                name = self.next()[1]
                self.expect("(")
                pins = {}
                while self.tokens[self.position] != ("sym", ")"):
                    self.expect(".")
                    pin = self.next()[1]
                    self.expect("(")
                    pins[pin] = self.read_expression()
                    self.expect(")")
                    if self.tokens[self.position] == ("sym", ","):
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (master, pins)
            else:
                raise ValueError(f"unexpected '{word}' in module body")

    def port_bits(self, direction):
        bits = []
        for name, (kind, bounds) in self.ports.items():
            if kind != direction:
                continue
            if bounds is None:
                bits.append(name)
            else:
                high, low = bounds
                step = 1 if high >= low else -1
                bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
        return bits


# Chain trace

def scan_flop_input(cell):
    """Inversion from SI to the state variable of a scan flop, with SE held at 1."""
    tree = parse_function(cell["ff"]["next_state"])
    pins = inputs_of(cell)
    others = [pin for pin in pins if pin not in ("SE", "SI")]
    results = set()
    for scan_bit in (0, 1):
        for pattern in range(1 << len(others)):
            values = {pin: (pattern >> bit) & 1 for bit, pin in enumerate(others)}
            values.update(SE=1, SI=scan_bit)
            results.add((scan_bit, evaluate(tree, values)))
    if len(results) != 2 or {state for _, state in results} != {0, 1}:
        raise ValueError("next state with SE high is not a function of SI alone")
    return dict(results)


def stage_inversion(cell, pin, state_of_input):
    """1 when the output pin inverts the stage's data input."""
    storage = cell["ff"] or cell["latch"]
    outputs = []
    for data in (0, 1):
        state = state_of_input[data]
        outputs.append(output_of(cell, pin, {storage["state"]: state, storage["inverse"]: 1 - state}))
    if outputs[0] == outputs[1]:
        raise ValueError(f"pin {pin} does not follow the stored bit")
    return outputs[0]


def trace_chains(netlist, cells):
    drivers = {}
    for port in netlist.port_bits("input"):
        drivers[port] = ("port", port)
    for target, source in netlist.assigns.items():
        drivers[target] = ("assign", source)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, bits in pins.items():
            if cell is None or cell["pins"].get(pin, {}).get("direction") != "output":
                continue
            for bit in bits:
                if bit is not None:
                    drivers[bit] = ("cell", name, pin)

    chains = []
    for chain in range(CHAINS):
        stages = []
        inversions = 0
        net = f"scan_out[{chain}]"
        error = None
        source = None
        visited = set()
        while error is None:
            if net in visited:
                error = f"loop through net {net}"
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                error = f"net {net} has no driver"
            elif driver[0] == "port":
                source = net
                break
            elif driver[0] == "assign":
                if driver[1] is None:
                    error = f"net {net} is tied to a constant"
                net = driver[1]
            else:
                name, pin = driver[1], driver[2]
                master, pins = netlist.instances[name]
                cell = cells.get(master)
                if cell is None:
                    error = f"net {net} is driven by {master} {name}, which is not a library cell"
                    break
                try:
                    if cell["ff"] and "SI" in cell["pins"] and "SE" in cell["pins"]:
                        inversions += stage_inversion(cell, pin, scan_flop_input(cell))
                        stages.append((name, "flop"))
                        data_pin = "SI"
                    elif cell["ff"]:
                        raise ValueError("flop without a scan input")
                    elif cell["latch"]:
                        data_pin = cell["latch"]["data_in"]
                        if data_pin not in cell["pins"]:
                            raise ValueError("latch data is not a single pin")
                        inversions += stage_inversion(cell, pin, {0: 0, 1: 1})
                        stages.append((name, "latch"))
                    else:
                        inputs = inputs_of(cell)
                        if len(inputs) != 1 or not cell["pins"][pin].get("function"):
                            raise ValueError("not a buffer or an inverter")
                        data_pin = inputs[0]
                        values = [output_of(cell, pin, {data_pin: bit}) for bit in (0, 1)]
                        if values[0] == values[1]:
                            raise ValueError("output does not follow the input")
                        inversions += values[0]
                except ValueError as problem:
                    error = f"{master} {name}: {problem}"
                    break
                bits = pins.get(data_pin) or [None]
                if bits[0] is None:
                    error = f"{master} {name} pin {data_pin} is unconnected or tied"
                net = bits[0]
        stages.reverse()
        chains.append({
            "chain": chain,
            "source": source,
            "error": error,
            "length": sum(kind == "flop" for _, kind in stages),
            "inversions": inversions,
            "stages": [name for name, _ in stages],
            "latches": [name for name, kind in stages if kind == "latch"],
        })
    return chains


def read_chain_list(path):
    """Instance names per chain from the stitching report."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.strip():
                chains[current].append(line.strip().replace("\\", ""))
    return chains


# Commands

def prepare(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    masters = {master for master, _ in netlist.instances.values()}
    cells = read_liberty(arguments.liberty, masters)

    modelled = set()
    for path in arguments.models:
        with open(path) as handle:
            modelled.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", handle.read(), re.M))

    # Physical cells (taps, fillers) have no pins and no Liberty view, so they
    # get empty modules to let the netlist elaborate.
    physical = sorted(master for master in masters - modelled - set(cells)
                      if all(not pins for m, pins in netlist.instances.values() if m == master))
    with open(arguments.physical, "w") as handle:
        for master in physical:
            handle.write(f"module {master};\nendmodule\n")
    missing = sorted(masters - modelled - set(physical))
    if missing:
        print("scan_shift: no simulation model for " + ", ".join(missing))
        return 1

    chains = trace_chains(netlist, cells)
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if master in cells and cells[master]["ff"] and "SI" in cells[master]["pins"]}
    chained = {name for chain in chains for name in chain["stages"]}
    # Spare flops are plain flops left off the chains on purpose
    spare_flops = {name for name, (master, _) in netlist.instances.items()
                   if master in cells and cells[master]["ff"] and name.startswith(SPARE_PREFIX)}
    longest = max([chain["length"] for chain in chains] + [len(scan_flops) // CHAINS + 1])
    result = {
        "netlist": arguments.netlist,
        "scan_flops": len(scan_flops),
        "unchained": sorted(scan_flops - chained)[:20],
        "unchained_count": len(scan_flops - chained),
        "spare_flops": len(spare_flops),
        "spare_flops_chained": sorted(spare_flops & chained),
        "cycles": longest + PATTERN_BITS,
        "chains": chains,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"scan_shift: traced {len(chained)} stages over {CHAINS} chains, "
          f"{len(scan_flops)} scan flops, {len(spare_flops)} spare flops, {result['cycles']} shift cycles")
    return 0


def measure(driven, seen):
    """First delay at which the driven stream appears at the output, and its polarity."""
    cycles = len(driven)
    for delay in range(cycles - PATTERN_BITS + 1):
        window = seen[delay:]
        for polarity in (0, 1):
            if all(bit == expected ^ polarity for bit, expected in zip(window, driven)):
                return delay, polarity
    return None, None


def check(arguments):
    with open(arguments.trace) as handle:
        trace = json.load(handle)
    listed = read_chain_list(arguments.scan_chains) if arguments.scan_chains else None

    driven = [[] for _ in range(CHAINS)]
    seen = [[] for _ in range(CHAINS)]
    with open(arguments.capture) as handle:
        for line in handle:
            inputs, outputs = line.split()
            for chain in range(CHAINS):
                driven[chain].append(int(inputs[CHAINS - 1 - chain]))
                bit = outputs[CHAINS - 1 - chain]
                seen[chain].append(int(bit) if bit in "01" else -1)
    if len(driven[0]) != trace["cycles"]:
        print(f"scan_shift: capture holds {len(driven[0])} cycles, {trace['cycles']} expected")
        print("SCAN FAIL")
        return 1

    latches = {name for chain in trace["chains"] for name in chain["latches"]}
    failures = 0
    for chain in trace["chains"]:
        index = chain["chain"]
        problems = []
        inverted = chain["inversions"] % 2
        delay, polarity = measure(driven[index], seen[index])
        if chain["error"]:
            problems.append("trace: " + chain["error"])
        elif chain["source"] != f"scan_in[{index}]":
            problems.append(f"fed from {chain['source']}")
        if delay is None:
            problems.append("pattern never appears")
        elif delay != chain["length"] or polarity != inverted:
            problems.append(f"pattern appears after {delay} cycles"
                            f"{', inverted' if polarity else ''}")
        text = f"chain {index:2d}  length {chain['length']:4d}  inverting stages {chain['inversions']:4d}"
        text += f"  inverted {'yes' if inverted else 'no '}"
        text += f"  measured {delay if delay is not None else '-':>4}"
        if listed is not None:
            names = listed.get(index, [])
            flops = [name for name in names if name not in latches]
            text += f"  listed {len(flops):4d}"
            if names != chain["stages"]:
                mismatch = next((position for position, pair in enumerate(zip(names, chain["stages"]))
                                 if pair[0] != pair[1]), min(len(names), len(chain["stages"])))
                problems.append(f"netlist order differs from the stitching report at stage {mismatch}")
        text += "  PASS" if not problems else "  FAIL (" + "; ".join(problems) + ")"
        print(text)
        failures += bool(problems)

    if "spare_flops" not in trace:
        print("scan_shift: the trace does not count the spare flops")
        failures += 1
    elif trace["spare_flops_chained"]:
        print(f"{len(trace['spare_flops_chained'])} spare flops are on a chain, e.g. "
              + ", ".join(trace["spare_flops_chained"][:5]))
        failures += 1
    else:
        print(f"{trace['spare_flops']} spare flops, none on a chain")
    if trace["unchained_count"]:
        print(f"{trace['unchained_count']} scan flops are on no chain, e.g. " + ", ".join(trace["unchained"][:5]))
        failures += 1
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="trace the chains and list the models")
    command.add_argument("netlist")
    command.add_argument("--top", default="sbd_top")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--physical", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="check a shift capture against the trace")
    command.add_argument("trace")
    command.add_argument("capture")
    command.add_argument("--scan-chains")

    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print(f"scan_shift: {problem}")
        if arguments.command == "check":
            print("SCAN FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
