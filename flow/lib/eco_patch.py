#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py
# Functional ECO patch from two netlists
# ==========================================================================

"""Writes the Tcl patch that turns the base netlist into the new one.

Usage: eco_patch.py BASE.json NEW.json TOP PREFIX PATCH.tcl REPORT LIBERTY...

Both netlists are simulated with the same random values on their ports
and on the outputs of registers and macros, which are matched by name. A
register is changed when its D input's values differ from the base's. The
cone of every new or changed register is taken whole from the new
netlist, down to registers, macros and ports. Gates are not shared with
the base's by their simulated values, since two nets can differ only
under a full address decode that random values never hit: a cone that
shared such a net failed the sign-off equivalence check on the release
level's registers. Base gates that no longer drive anything are removed.
The sign-off equivalence check proves the result.
"""

import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CELL = re.compile(r"^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)_ASAP7_75t_(L|SL|R)$")
SYMMETRIC = ("AND", "NAND", "OR", "NOR", "XOR", "XNOR")


def function_of(cell_type):
    match = CELL.match(cell_type)
    return match.group(1) if match else cell_type


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF"))


def is_buffer(cell_type):
    return function_of(cell_type) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_inverter(cell_type):
    return function_of(cell_type) == "INV"


def is_tie(cell_type):
    return function_of(cell_type) in ("TIEHI", "TIELO")


def plain(name):
    """Instance name with the hierarchy separator and escapes of both tools
    made alike."""
    return name.lstrip("\\").replace("/", ".")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            data = json.load(handle)
        module = data["modules"][top]
        self.cells = {}
        self.real = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = {}
        self.names = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                self.port_of[bit] = label
                if info["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.loads[bit].append(("port", label))
        for name, info in module["netnames"].items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    label = name if len(info["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or self.names[bit].startswith("$"):
                        self.names[bit] = label
        for real, info in module["cells"].items():
            name = plain(real)
            self.real[name] = real
            directions = info.get("port_directions", {})
            pins = {}
            for pin, bits in info["connections"].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[label] = bit
                    if directions.get(pin) == "output":
                        directions[label] = "output"
                        if isinstance(bit, int):
                            self.driver[bit] = (name, label)
                    else:
                        self.loads[bit].append((name, label))
            self.cells[name] = {"type": info["type"], "pins": pins, "directions": directions}

    def inputs(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, way in cell["directions"].items() if way == "input")

    def outputs(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, way in cell["directions"].items() if way == "output")

    def registers(self):
        return {name for name, cell in self.cells.items() if is_register(cell["type"])}


class Functions:
    """Output functions of the kit's cells, from their Liberty"""

    def __init__(self, liberty_paths):
        self.table = {}
        for path in liberty_paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
                name = cell_match.group(1)
                body_end = text.find("\n  cell (", cell_match.end())
                body = text[cell_match.end(): body_end if body_end > 0 else len(text)]
                for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    self.table[(name, pin)] = compile(expression, name, "eval")

    def evaluate(self, cell_type, pin, values, mask):
        return eval(self.table[(cell_type, pin)], {}, values) & mask


class Simulation:
    """Values of every net under the same random values of the leaves:
    ports, register and macro outputs, matched by name across netlists"""

    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def leaf(self, label):
        seed = hashlib.sha256(label.encode()).digest()
        return random.Random(seed).getrandbits(self.width)

    def run(self, netlist):
        values = {}

        def value(bit):
            if bit in values:
                return values[bit]
            if bit in ("0", "x", "z"):
                return 0
            if bit == "1":
                return self.mask
            driver = netlist.driver.get(bit)
            if driver is None:
                result = self.leaf("undriven " + netlist.names.get(bit, str(bit)))
            elif driver[0] == "port":
                result = self.leaf("port " + driver[1])
            else:
                name, pin = driver
                kind = netlist.cells[name]["type"]
                if (kind, pin) in self.functions.table and not is_register(kind) and function_of(kind) != "ICG":
                    inputs = {}
                    for input_pin in netlist.inputs(name):
                        inputs[input_pin] = value(netlist.cells[name]["pins"][input_pin])
                    result = self.functions.evaluate(kind, pin, inputs, self.mask)
                else:
                    result = self.leaf(f"cell {name} {pin}")
            values[bit] = result
            return result

        for bit in list(netlist.driver) + list(netlist.loads):
            if isinstance(bit, int):
                value(bit)
        return values



def main():
    base_path, new_path, top, prefix, patch_path, report_path = sys.argv[1:7]
    base = Netlist(base_path, top)
    new = Netlist(new_path, top)
    simulation = Simulation(Functions(sys.argv[7:]), 4096)
    base_values = simulation.run(base)
    new_values = simulation.run(new)

    # Base nets by their values
    base_nets = defaultdict(list)
    for bit, result in base_values.items():
        base_nets[result].append(bit)

    # New and changed registers
    base_registers = base.registers()
    new_registers = sorted(new.registers())
    added = [name for name in new_registers if name not in base_registers]
    changed = []
    for name in new_registers:
        if name in added:
            continue
        if new_values[new.cells[name]["pins"]["D"]] != base_values[base.cells[name]["pins"]["D"]]:
            changed.append(name)
    removed_registers = sorted(base_registers - set(new_registers))

    # Cones of the new and changed registers, down to logic the base has
    created = {}
    leaves = {}
    ties = []
    order = []

    def net_name(bit):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", new.names.get(bit, f"n{bit}")).strip("_")

    def source(bit):
        """The base nets (candidates) or the created net for a new bit"""
        if bit in ("0", "1", "x", "z"):
            return ("tie", "1" if bit == "1" else "0")
        key = new_values[bit]
        driver = new.driver.get(bit)
        leaf = driver is None or driver[0] == "port"
        if not leaf:
            kind = new.cells[driver[0]]["type"]
            leaf = (kind, driver[1]) not in simulation.functions.table or is_register(kind)
        if key in base_nets and leaf:
            leaves[bit] = key
            return ("base", key)
        if leaf and driver is not None and driver[0] == "port":
            raise SystemExit(f"eco_patch: port {driver[1]} is not in the base")
        name, pin = driver
        kind = new.cells[name]["type"]
        if is_tie(kind):
            return ("tie", "1" if function_of(kind) == "TIEHI" else "0")
        if name not in created:
            if not (is_register(kind) or CELL.match(kind)):
                raise SystemExit(f"eco_patch: {name} ({kind}) drives new logic but is not in the base")
            created[name] = None
            for input_pin in new.inputs(name):
                if is_register(kind) and input_pin not in ("D",):
                    continue
                source(new.cells[name]["pins"][input_pin])
            order.append(name)
        return ("net", net_name(bit))

    for name in added + changed:
        source(new.cells[name]["pins"]["D"])
    for name in added:
        if name not in created:
            created[name] = None
            order.append(name)

    # Base cells left with nothing to drive once the changed registers'
    # inputs move to the new cones
    moved_pins = {(name, "D") for name in changed}
    dead = set()
    grew = True
    while grew:
        grew = False
        for name, cell in base.cells.items():
            if name in dead or is_register(cell["type"]) or not CELL.match(cell["type"]):
                continue
            if function_of(cell["type"]) in ("ICG", "TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2"):
                continue
            outputs = [cell["pins"][pin] for pin in base.outputs(name) if isinstance(cell["pins"].get(pin), int)]
            if not any(base.loads[bit] for bit in outputs):
                continue
            used = False
            for bit in outputs:
                for load in base.loads[bit]:
                    if load[0] == "port" or (load[0] not in dead and load not in moved_pins):
                        used = True
            if not used:
                dead.add(name)
                grew = True

    # Names of created cells and nets, unique among themselves and against
    # every base name, since a netlist cannot hold a cell and a net of one
    # name
    created_cells = [name if name in added else prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_") for name in order]
    created_nets = [net_name(new.cells[name]["pins"][pin]) for name in order for pin in new.outputs(name)
                    if isinstance(new.cells[name]["pins"].get(pin), int)]
    taken = set(base.real.values()) | {plain(name) for name in base.real} | set(base.names.values())
    seen = set()
    for label in created_cells + created_nets:
        if label in seen or label in taken:
            raise SystemExit(f"eco_patch: the name {label} is taken")
        seen.add(label)

    # Patch
    with open(patch_path, "w") as patch:
        patch.write("# Functional ECO patch, written by flow/lib/eco_patch.py\n\n")
        patch.write("# Registers added\n")
        for name in order:
            if name in added:
                patch.write(f"eco_register {{{name}}} {new.cells[name]['type']}\n")
        patch.write("\n# Gates added\n")
        for name in order:
            if name not in added and name not in changed:
                patch.write(f"eco_cell {prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')} {new.cells[name]['type']}\n")
        patch.write("\n# Nets of the new cells\n")
        for name in order:
            cell = new.cells[name]
            for pin in new.outputs(name):
                bit = cell["pins"].get(pin)
                if isinstance(bit, int):
                    patch.write(f"eco_net {net_name(bit)}\n")
        patch.write("\n# Connections\n")
        for name in order:
            cell = new.cells[name]
            target = name if name in added else prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
            for pin in sorted(cell["pins"]):
                bit = cell["pins"][pin]
                if is_register(cell["type"]) and pin == "CLK":
                    key = new_values[bit]
                    patch.write(f"eco_clock {{{target}}} {pin} {{{describe(base, base_nets.get(key, []))}}}\n")
                    continue
                if pin in new.outputs(name):
                    if isinstance(bit, int):
                        patch.write(f"eco_connect {{{target}}} {pin} {net_name(bit)}\n")
                    continue
                write_input(patch, target, pin, source(bit), base, base_nets)
        patch.write("\n# Changed registers take their new inputs\n")
        for name in changed:
            bit = new.cells[name]["pins"]["D"]
            write_input(patch, base.real[name], "D", source(bit), base, base_nets, rewire=True)
        patch.write("\n# Base cells that drive nothing now\n")
        for name in sorted(dead):
            patch.write(f"eco_remove {{{base.real[name]}}}\n")

    with open(report_path, "w") as report:
        report.write(f"Registers added    {len(added)}\n")
        report.write(f"Registers changed  {len(changed)}\n")
        report.write(f"Registers removed  {len(removed_registers)}\n")
        report.write(f"Gates added        {len(order) - len(added)}\n")
        report.write(f"Base cells removed {len(dead)}\n\n")
        for name in added:
            report.write(f"added    {name}\n")
        for name in changed:
            report.write(f"changed  {name}\n")
        for name in removed_registers:
            report.write(f"removed  {name}\n")
        for name in sorted(dead):
            report.write(f"dead     {name} {base.cells[name]['type']}\n")
    print(open(report_path).read().split("\n\n")[0])
    if removed_registers:
        raise SystemExit("eco_patch: the new netlist lacks base registers: " + " ".join(removed_registers))


def describe(base, bits):
    return " ".join("{" + base.names.get(bit, str(bit)) + "}" for bit in bits)


def write_input(patch, target, pin, origin, base, base_nets, rewire=False):
    verb = "eco_rewire" if rewire else "eco_connect"
    if origin[0] == "tie":
        patch.write(f"eco_tie {{{target}}} {pin} {origin[1]}\n")
    elif origin[0] == "base":
        patch.write(f"{verb}_nearest {{{target}}} {pin} {{{describe(base, base_nets[origin[1]])}}}\n")
    else:
        patch.write(f"{verb} {{{target}}} {pin} {origin[1]}\n")


if __name__ == "__main__":
    main()
