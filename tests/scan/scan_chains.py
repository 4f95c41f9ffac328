#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def log(message):
    print(f"scan chains: {message}", flush=True)


def fail(message):
    log(message)
    print("SCAN CHAINS FAIL", flush=True)
    sys.exit(1)


def base_cell(name):
    return SUFFIX.sub("", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}
        self.drivers = {}
        self.flops = []
        self.pins_by_name = {}
        self.doubled = set()


# Read port directions from the cell models, one module at a time
def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            cell = base_cell(match.group(1))
            pins = directions.setdefault(cell, {})
            for kind, names in re.findall(r"\b(input|output|inout)\b((?:(?!\binput\b|\boutput\b|\binout\b)[^;)])*)", match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", names)):
                    if name not in ("wire", "logic", "reg"):
                        pins[name] = kind
    return directions


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        bounds = [int(t) for t in tokens[position + 1:close] if t != ":"]
        return (bounds[0], bounds[-1]), close + 1
    return None, position


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    width = int(size) if size else 32
    if base == "b":
        text = digits.replace("_", "")
    else:
        text = format(int(digits.replace("_", ""), {"h": 16, "d": 10, "o": 8}[base]), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text]


# Expand one connection expression into net bits, most significant first
def expand(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token in ("{", "("):
                depth += 1
            elif token in ("}", ")"):
                depth -= 1
            if token == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in expand(module, part)]
    if re.match(r"^\d*'", tokens[0]):
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) > 1 and tokens[1] == "[":
        bounds = [int(t) for t in tokens[2:tokens.index("]")] if t != ":"]
        return [f"{name}[{i}]" for i in bits_of(bounds[0], bounds[-1])]
    if name in module.ranges:
        return [f"{name}[{i}]" for i in bits_of(*module.ranges[name])]
    return [name]


def parse_netlist(path, modules):
    with open(path) as handle:
        lines = [line for line in handle if not re.match(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_[A-Z]+ \S+ \(\);", line)]
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", "".join(lines), flags=re.S)
    module = None
    for statement in split_statements(TOKEN.findall(text)):
        if not statement:
            continue
        while statement and statement[0] == "endmodule":
            statement = statement[1:]
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if keyword in ("input", "output", "inout", "wire"):
            bounds, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.directions[name] = keyword
            continue
        if keyword == "assign":
            equals = statement.index("=")
            left = expand(module, statement[1:equals])
            right = expand(module, statement[equals + 1:])
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(f"{path}: cannot read the statement '{' '.join(statement[:6])} ...' in {module.name}")
        cell, name = statement[0], statement[1]
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                token = statement[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = expand(module, statement[position + 3:end])
            position = end + 1
        module.instances.append((cell, name, connections))
        module.pins_by_name[name] = connections
    if module is None:
        fail(f"no module in {path}")


# Index each module's net drivers once every module is known
def index_drivers(modules, directions):
    for module in modules.values():
        for cell, name, connections in module.instances:
            child = modules.get(cell)
            if child is not None:
                for pin, nets in connections.items():
                    if child.directions.get(pin) != "output":
                        continue
                    pin_bits = [f"{pin}[{i}]" for i in bits_of(*child.ranges[pin])] if pin in child.ranges else [pin]
                    for pin_bit, net in zip(pin_bits, nets):
                        add_driver(module, net, (cell, name, pin_bit))
                continue
            pins = directions.get(base_cell(cell))
            if pins is None:
                fail(f"{module.name}: no model for cell {cell} ({name})")
            if "SI" in pins and "SE" in pins:
                module.flops.append(name)
            for pin, nets in connections.items():
                if pins.get(pin) == "output":
                    for net in nets:
                        add_driver(module, net, (cell, name, pin))
        for net in module.aliases:
            if net in module.drivers:
                module.doubled.add(net)


def add_driver(module, net, driver):
    if net in module.drivers:
        module.doubled.add(net)
    module.drivers[net] = driver


def connection_bit(modules, cell, connections, pin_bit):
    child = modules[cell]
    match = re.match(r"^(.*)\[(\d+)\]$", pin_bit)
    if match and match.group(1) in child.ranges:
        pin, index = match.group(1), int(match.group(2))
        order = bits_of(*child.ranges[pin])
        return connections.get(pin, [None] * len(order))[order.index(index)]
    nets = connections.get(pin_bit, [None])
    return nets[0]


# Walk one chain backwards from an output port bit to the input port bit that feeds it
def walk(modules, directions, module, net, cache):
    key = (module.name, net)
    if key in cache:
        return cache[key]
    flops = []
    inverted = 0
    seen = set()
    if not module.instances and not module.aliases:
        cache[key] = (None, flops, inverted, f"{module.name} is an empty box")
        return cache[key]
    while True:
        if net in seen:
            result = (None, flops, inverted, f"loop at net {net} in {module.name}")
            break
        seen.add(net)
        if net in module.doubled:
            result = (None, flops, inverted, f"net {net} in {module.name} has more than one driver")
            break
        if net in module.aliases:
            net = module.aliases[net]
            continue
        port = re.sub(r"\[\d+\]$", "", net)
        if module.directions.get(port) == "input":
            result = (net, flops, inverted, None)
            break
        if net is None or net.startswith("1'b"):
            result = (None, flops, inverted, f"scan path tied to {net or 'nothing'} in {module.name}")
            break
        driver = module.drivers.get(net)
        if driver is None:
            result = (None, flops, inverted, f"net {net} in {module.name} has no driver")
            break
        cell, name, pin = driver
        if cell in modules:
            connections = module.pins_by_name[name]
            start, inner, inner_inverted, error = walk(modules, directions, modules[cell], pin, cache)
            flops.extend(f"{name}/{flop}" for flop in inner)
            inverted ^= inner_inverted
            if error:
                result = (None, flops, inverted, f"{name}: {error}")
                break
            net = connection_bit(modules, cell, connections, start)
            continue
        base = base_cell(cell)
        pins = directions[base]
        if "SI" in pins and "SE" in pins:
            flops.append(name)
            inverted ^= 1 if pin == "QN" else 0
            net = instance_pin(module, name, "SI")
        elif PASS_THROUGH.match(base):
            net = instance_pin(module, name, "A")
        elif INVERTER.match(base):
            inverted ^= 1
            net = instance_pin(module, name, "A")
        else:
            result = (None, flops, inverted, f"scan path driven by {cell} {name}.{pin} in {module.name}")
            break
    cache[key] = result
    return result


def instance_pin(module, name, pin):
    nets = module.pins_by_name[name].get(pin)
    return nets[0] if nets else None


# Count scan flops through the hierarchy
def all_flops(modules, module, prefix=""):
    names = [prefix + flop for flop in module.flops]
    for cell, name, _ in module.instances:
        if cell in modules:
            names.extend(all_flops(modules, modules[cell], f"{prefix}{name}/"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    directions = read_models(args.models)
    modules = {}
    for path in args.netlists:
        log(f"reading {path}")
        parse_netlist(path, modules)
    if args.top not in modules:
        fail(f"module {args.top} not found")
    index_drivers(modules, directions)
    top = modules[args.top]
    for name in ("scan_in", "scan_out"):
        if name not in top.ranges:
            fail(f"{args.top} has no {name} bus")

    # Report the hierarchy that is simulated
    for cell, name, _ in top.instances:
        if cell in modules:
            child = modules[cell]
            state = f"{len(all_flops(modules, child))} scan flops" if child.instances else "empty box"
            log(f"{name} is {cell}, {state}")

    # Trace each chain
    cache = {}
    lengths = {}
    parities = {}
    owners = {}
    errors = 0
    rows = []
    members = []
    for chain in range(args.first, args.last + 1):
        start, flops, inverted, error = walk(modules, directions, top, f"scan_out[{chain}]", cache)
        members.extend(f"{chain} {position} {flop}" for position, flop in enumerate(reversed(flops), 1))
        if error is None and start != f"scan_in[{chain}]":
            error = f"starts at {start}"
        for flop in flops:
            owners.setdefault(flop, []).append(chain)
        groups = {}
        for flop in flops:
            group = flop.split("/")[0] if "/" in flop else args.top
            groups[group] = groups.get(group, 0) + 1
        route = ", ".join(f"{count} in {group}" for group, count in groups.items()) or "no flops"
        holder = max(groups, key=groups.get) if groups else "none"
        if error:
            errors += 1
            lengths[chain] = 0
            parities[chain] = 0
            log(f"chain {chain}: FAIL, {error} after {len(flops)} flops ({route})")
            rows.append(f"{chain} {holder} FAIL {len(flops)} {error}")
        else:
            lengths[chain] = len(flops)
            parities[chain] = inverted
            log(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'non-inverting'} ({route})")
            rows.append(f"{chain} {holder} {len(flops)} {inverted} {route}")

    # Check that every scan flop sits on exactly one traced chain
    expected = all_flops(modules, top)
    shared = [flop for flop, chains in owners.items() if len(chains) > 1]
    missing = [flop for flop in expected if flop not in owners]
    for flop in shared[:10]:
        log(f"{flop} on chains {owners[flop]}")
    for flop in missing[:10]:
        log(f"{flop} on no traced chain")
    errors += len(shared) + len(missing)
    total = sum(lengths.values())
    log(f"{total} flops on chains {args.first} to {args.last}, {len(expected)} scan flops in the netlist, "
        f"{len(shared)} on two chains, {len(missing)} on none")

    with open(f"{args.out}/chains.txt", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(f"{args.out}/chains.flops", "w") as handle:
        handle.write("\n".join(members) + "\n")
    with open(f"{args.out}/expected_length.hex", "w") as handle:
        handle.write("".join(f"{lengths[c]:x}\n" for c in range(args.first, args.last + 1)))
    with open(f"{args.out}/expected_parity.hex", "w") as handle:
        handle.write("".join(f"{parities[c]:x}\n" for c in range(args.first, args.last + 1)))
    with open(f"{args.out}/chains.env", "w") as handle:
        handle.write(f"netlist_flops={len(expected)}\nlongest={max(lengths.values())}\ntrace_errors={errors}\n")
    if errors:
        print(f"SCAN CHAINS FAIL ({errors})", flush=True)
        sys.exit(1)
    print("SCAN CHAINS PASS", flush=True)


if __name__ == "__main__":
    main()
