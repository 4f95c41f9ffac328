#!/usr/bin/env python3
"""Cell models and netlists for the idle-ratio simulation"""

import argparse
import gzip
import re
import sys


def fail(message):
    sys.exit(f"idle_ratio: FAIL, {message}")


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} unreadable: {error}")


def verilog_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_groups(text):
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def pins_of(body):
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
        block = body[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        function = re.search(r"\n\s*(?:state_)?function\s*:\s*\"([^\"]+)\"", block)
        pins[name] = (direction.group(1) if direction else None, function.group(1) if function else None)
    return pins


def model(name, body):
    pins = pins_of(body)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    if not outputs:
        return None
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]


    # Dump the outputs only, since the analysis takes every other activity from the drivers
    lines.append("  /*verilator tracing_off*/")
    lines += [f"  input wire {pin};" for pin in inputs]
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
    latch = re.search(r"\blatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if flop:
        state, state_inverse, group = flop.groups()
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group))
        lines += [f"  reg {state};", f"  wire {state_inverse} = ~{state};"]
        clock = verilog_expression(attributes["clocked_on"])
        events = [f"posedge {clock}"] if re.fullmatch(r"\w+", clock) else [f"posedge ({clock})"]
        clear = verilog_expression(attributes.get("clear", ""))
        preset = verilog_expression(attributes.get("preset", ""))
        if clear:
            events.append(f"posedge ({clear})")
        if preset:
            events.append(f"posedge ({preset})")
        lines.append(f"  always @({' or '.join(events)})")
        branch = "    if"
        if clear:
            lines.append(f"{branch} ({clear}) {state} <= 1'b0;")
            branch = "    else if"
        if preset:
            lines.append(f"{branch} ({preset}) {state} <= 1'b1;")
            branch = "    else if"
        update = f"{state} <= {verilog_expression(attributes['next_state'])};"
        lines.append(f"    else {update}" if branch != "    if" else f"    {update}")
    elif latch:
        state, state_inverse, group = latch.groups()
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group))
        lines += [f"  reg {state};", f"  wire {state_inverse} = ~{state};"]
        lines.append(f"  always @* if ({verilog_expression(attributes['enable'])}) "
                     f"{state} = {verilog_expression(attributes['data_in'])};")
    elif gate:
        if gate.group(1) != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            fail(f"clock gate {name} of kind {gate.group(1)} has no model")
        lines += ["  reg IQ;", "  always @* if (!CLK) IQ = ENA | SE;"]
    lines.append("  /*verilator tracing_on*/")
    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            fail(f"output {name}/{pin} has no function")
        lines.append(f"  output wire {pin};")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def simulation_netlist(source, target):
    """Copy a netlist without taps, fill and decap, dumping its ports and cells and not its nets"""
    physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\);\s*$")
    declaration = re.compile(r"^\s*(input|output|inout|wire)\b|^\s*$")
    state = "header"
    dropped = 0
    try:
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                if physical.match(line):
                    dropped += 1
                    continue
                if state == "header" and line.rstrip().endswith(");"):
                    writer.write(line)
                    state = "ports"
                    continue
                if state == "ports" and re.match(r"^\s*wire\b", line):
                    writer.write(" /*verilator tracing_off*/\n")
                    state = "declarations"
                elif state == "ports" and not declaration.match(line):
                    state = "body"
                if state == "declarations" and not declaration.match(line):
                    writer.write(" /*verilator tracing_on*/\n")
                    state = "body"
                if line.startswith("endmodule"):
                    state = "header"
                writer.write(line)
    except OSError as error:
        fail(f"{source} unreadable: {error}")
    print(f"idle_ratio: {target} written without {dropped} taps, fill and decap")


def bench_scope(path):
    """Keep the bench's own scope of a SAIF file, which OpenSTA needs as the only top scope

    Bits of a bus are written with escaped brackets, which OpenSTA doesn't match to the pins of a bus.
    The activity of the design's ports goes to a list of its own, because OpenSTA takes no port from a SAIF file.
    """
    kept = []
    ports = []
    keep = True
    found = False
    duration = None
    record = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    try:
        with open(path) as reader:
            for line in reader:
                line = line.replace("\\[", "[").replace("\\]", "]")
                if line.startswith("(TIMESCALE ") and line.strip() != "(TIMESCALE 1ps)":
                    fail(f"{path} has {line.strip()}, not 1ps")
                if line.startswith("(DURATION "):
                    duration = int(line.split()[1].rstrip(")"))
                if line.startswith(" (INSTANCE "):
                    keep = line.split()[1] == "mbin_tb"
                    found = found or keep
                elif line.startswith(")"):
                    keep = True
                if not keep:
                    continue
                kept.append(line)

                # Take the nets of the design's own scope, four levels in
                match = record.match(line)
                if match and line.startswith("    (") and not line.startswith("     "):
                    ports.append(match.groups())
    except OSError as error:
        fail(f"{path} unreadable: {error}")
    if not found:
        fail(f"{path} has no mbin_tb scope")
    if not duration:
        fail(f"{path} has no duration")
    with open(path, "w") as writer:
        writer.writelines(kept)
    with open(path + ".ports", "w") as writer:
        for name, low, high, toggles in ports:
            writer.write(f"{name} {int(toggles) / duration:.9g} {int(high) / duration:.6f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models_parser = commands.add_parser("models", help="cell models from Liberty")
    models_parser.add_argument("--cells", required=True, help="file of the cell names to model, one a line")
    models_parser.add_argument("--out", required=True)
    models_parser.add_argument("libs", nargs="+")
    netlist_parser = commands.add_parser("netlist", help="netlist copy for simulation")
    netlist_parser.add_argument("source")
    netlist_parser.add_argument("target")
    saif_parser = commands.add_parser("saif", help="keep the bench's scope of SAIF files")
    saif_parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.command == "netlist":
        simulation_netlist(args.source, args.target)
        return
    if args.command == "saif":
        for path in args.files:
            bench_scope(path)
        return

    # Collect the cells that the netlists use
    wanted = set(open(args.cells).read().split())
    models = {}
    for path in args.libs:
        for name, body in cell_groups(read_text(path)):
            if name in wanted and name not in models:
                text = model(name, body)
                if text is not None:
                    models[name] = text

    # Allow only cells without logic to go unmodelled
    missing = sorted(name for name in wanted - set(models) if not re.match(r"(TAPCELL|FILLER|DECAP)", name))
    if missing:
        fail(f"no model for {len(missing)} cells, first {missing[0]}")
    with open(args.out, "w") as handle:
        handle.write("// Cell models, generated by scripts/idle_ratio.py from the kit's Liberty\n\n")
        handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"idle_ratio: {len(models)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
