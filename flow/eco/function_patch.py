#!/usr/bin/env python3
"""Functional patch of the routed top: the fan-in cones of the new and changed registers, taken from the
netlist of the patched RTL, written as a list of cells and connections for function_eco.tcl."""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--new", required=True, help="netlist of the patched RTL")
parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
parser.add_argument("--liberty", action="append", required=True, help="Liberty files that give the pin directions")
parser.add_argument("--changed", action="append", default=[], help="registers of both netlists whose cones change")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Output pins of every cell
outputs = {}
for path in args.liberty:
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs.setdefault(cell, set())
            continue
        match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = match.group(2)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin and match.group(1) == "output":
            outputs[cell].add(pin)


def read_netlist(path):
    """Cells as {name: (master, {pin bit: net})}, with the module's inputs."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs = set()
    widths = {}
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        name = plain(match.group(4))
        if match.group(1):
            for bit in range(int(match.group(3)), int(match.group(2)) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(,|$)", connections, re.S):
            pin_name, value = pin.group(1), pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [plain(part) for part in re.split(r"\s*,\s*", value.strip("{} \n")) if part.strip()]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin_name}[{index}]"] = net
            else:
                pins[pin_name] = plain(value)
        cells[name] = (master, pins)
    return cells, inputs


new_cells, new_inputs = read_netlist(args.new)
old_cells, _ = read_netlist(args.old)


def is_register(master):
    return re.match(r"sg13g2_s?dfr", master) is not None


def is_macro(master):
    return not master.startswith("sg13g2_")


def pin_is_output(master, pin):
    return pin.split("[")[0] in outputs.get(master, set())


if any(master not in outputs for master, _ in new_cells.values()):
    missing = sorted({master for master, _ in new_cells.values() if master not in outputs})
    sys.exit(f"function patch: no Liberty for {' '.join(missing)}")

# Driver of every net of the patched netlist
driver = {}
for name, (master, pins) in new_cells.items():
    for pin, net in pins.items():
        if pin_is_output(master, pin):
            driver[net] = (name, pin)

registers = {name for name, (master, _) in new_cells.items() if is_register(master)}
old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
added = sorted(registers - old_registers)
changed = sorted(name for name in registers & old_registers if any(fnmatch.fnmatchcase(name, pattern)
                                                                    for pattern in args.changed))
if not added:
    sys.exit("function patch: the patched netlist adds no register")
if len(changed) < len(args.changed):
    sys.exit(f"function patch: the changed registers {args.changed} match only {changed}")

# The cones, from each target's D back to registers, macro outputs and ports
cone = []
seen = set()
leaves = {}


def source(net):
    """How function_eco.tcl finds a net: a new net, or an existing one by its driver."""
    if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
        sys.exit(f"function patch: constant {net} in a cone")
    if net in driver:
        name, pin = driver[net]
        master = new_cells[name][0]
        if is_register(master):
            kind = "new" if name in added else "register"
            leaves[net] = (kind, name, pin)
            return f"{kind}\t{name}\t{pin}"
        if is_macro(master):
            leaves[net] = ("macro", name, pin)
            return f"macro\t{name}\t{pin}"
        walk(name)
        return f"net\t{net}"
    if net in new_inputs:
        leaves[net] = ("port", net, "")
        return f"port\t{net}"
    sys.exit(f"function patch: net {net} has no driver")


connections = []


def walk(name):
    if name in seen:
        return
    seen.add(name)
    master, pins = new_cells[name]
    cone.append((name, master))
    for pin, net in sorted(pins.items()):
        if pin_is_output(master, pin):
            connections.append((name, pin, f"net\t{net}"))
        else:
            connections.append((name, pin, source(net)))


targets = []
for name in added + changed:
    master, pins = new_cells[name]
    targets.append((name, master, source(pins["D"])))
for name in added:
    reset = new_cells[name][1].get("RESET_B")
    if reset is None:
        sys.exit(f"function patch: new register {name} has no reset pin")

with open(args.output, "w") as file:
    print("# generated by flow/eco/function_patch.py", file=file)
    print(f"# patched netlist {args.new}, frozen netlist {args.old}", file=file)
    for name in added:
        print(f"register\t{name}\t{new_cells[name][0]}", file=file)
    for name in changed:
        print(f"changed\t{name}\t{new_cells[name][0]}", file=file)
    for name, master in cone:
        print(f"cell\t{name}\t{master}", file=file)
    for name, pin, net in connections:
        print(f"pin\t{name}\t{pin}\t{net}", file=file)
    for name, master, net in targets:
        print(f"data\t{name}\tD\t{net}", file=file)

kinds = {}
for kind, _, _ in leaves.values():
    kinds[kind] = kinds.get(kind, 0) + 1
print(f"function patch: {len(added)} new registers, {len(changed)} changed, {len(cone)} cells in their cones; "
      f"leaves: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
