#!/usr/bin/env python3
"""Finds the logic that a functional ECO must bring into the routed database.

Compares two flat netlists that synthesis wrote with the same settings (the released RTL's and the
patched RTL's). Every endpoint (a register's or clock gate's input, a macro input, an output port)
is a function of registers, macros, ports and constants. Synthesis maps much unchanged logic anew
after a small change, so an endpoint whose cone differs in structure is simulated in both netlists
on the same random values of those leaves, with the cells' Liberty functions, and counts as changed
only where some value differs. Equality on random values proves nothing: the sign-off's equivalence
check of the patched database against the patched netlist is the proof. The changed endpoints and
the new registers are written, with the patched netlist's gates that drive them, to a JSON file
that eco/patch_database.tcl reads.
"""

import argparse
import gzip
import hashlib
import json
import pathlib
import re
import sys

import numpy

STD_OUTPUTS = {"Y", "QN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")
CONSTANT = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}
TOKEN = re.compile(r"\\\S+\s|\\\S+$|[^\s]")


PATTERN_WORDS = 64
SEED = 11


class NetlistError(Exception):
    pass


def liberty_functions(paths):
    """Output functions of the cells in Liberty files, as Python expressions of their pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            start = cell.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, flags=re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function and "direction : output" in pin.group(2).replace('"', ""):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


def macro_outputs(lef_paths):
    """Output pins of each macro in the LEF files."""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def bits(expression, widths):
    """The nets of a connection: a name, a bit of a bus, a constant or a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", expression[1:-1])]
        result = []
        for part in parts:
            result.extend(bits(part, widths))
        return result
    if expression in CONSTANT:
        return [expression]
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not match:
        raise NetlistError(f"unread connection: {expression}")
    name = net_name(match.group(1))
    if match.group(2) is None:
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name} [{i}]" for i in range(high, low + step, step)]
        return [name]
    if match.group(4) is None:
        return [f"{name} [{match.group(3)}]"]
    high, low = int(match.group(3)), int(match.group(5))
    step = -1 if high >= low else 1
    return [f"{name} [{i}]" for i in range(high, low + step, step)]


def read_netlist(path, top):
    """Cells (name: type, pins) and ports of the top module of a flat netlist."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise NetlistError(f"{path} has no module {top}")
    body = match.group(1)
    header, _, body = body.partition(";")
    widths = {}
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, flags=re.S)
        if declaration:
            width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
            for name in declaration.group(5).split(","):
                name = net_name(name)
                widths[name] = width
                if declaration.group(1) != "wire":
                    ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            raise NetlistError(f"unexpected assign in {path}: {statement[:80]}")
        instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise NetlistError(f"unread statement in {path}: {statement[:80]}")
        cell_type, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S)*?)\)\s*(?:,|$)", connections, flags=re.S):
            nets = bits(expression, widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                count = len(nets)
                for i, net in enumerate(nets):
                    pins[f"{pin}[{count - 1 - i}]"] = net
        cells[name] = (cell_type, pins)
    port_bits = {}
    for name, direction in ports.items():
        for bit in bits(name if not name.startswith("\\") else name, widths):
            port_bits[bit] = direction
    return cells, port_bits


class Netlist:
    def __init__(self, path, top, outputs):
        self.cells, self.ports = read_netlist(path, top)
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(cell_type, pin):
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_output(self, cell_type, pin):
        if "ASAP7" in cell_type:
            return pin in STD_OUTPUTS
        if cell_type not in self.outputs:
            raise NetlistError(f"no LEF for the macro {cell_type}")
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs[cell_type]

    def combinational(self, name):
        cell_type = self.cells[name][0]
        return "ASAP7" in cell_type and not SEQUENTIAL.match(cell_type) and not cell_type.startswith("TIE")

    def leaf(self, net):
        """What a net is, if no gate of a cone drives it."""
        if net in CONSTANT:
            return {"kind": "const", "value": CONSTANT[net]}
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return {"kind": "port", "name": net}
            raise NetlistError(f"net {net} has no driver")
        name, pin = self.driver[net]
        cell_type = self.cells[name][0]
        if cell_type.startswith("TIEHI"):
            return {"kind": "const", "value": 1}
        if cell_type.startswith("TIELO"):
            return {"kind": "const", "value": 0}
        if self.combinational(name):
            return None
        kind = "macro" if "ASAP7" not in cell_type else "reg"
        return {"kind": kind, "inst": name, "pin": pin}

    def signature(self, net):
        """Hash of the cone behind a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(json.dumps(leaf, sort_keys=True).encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            cell_type, pins = self.cells[name]
            inputs = [(pin, pins[pin]) for pin in sorted(pins) if pin != out_pin]
            waiting = [input_net for _, input_net in inputs if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = json.dumps([cell_type, out_pin, [(pin, self.memo[input_net]) for pin, input_net in inputs]])
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def simulate(self, net, functions, values):
        """Values of a net on the random leaf values (numpy words), computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                key = json.dumps(leaf, sort_keys=True)
                if leaf["kind"] == "const":
                    values[current] = numpy.full(PATTERN_WORDS, ~numpy.uint64(0) if leaf["value"] else 0, dtype=numpy.uint64)
                else:
                    seed = int(hashlib.sha1((str(SEED) + key).encode()).hexdigest()[:15], 16)
                    generator = numpy.random.default_rng(seed)
                    values[current] = generator.integers(0, 2**64, PATTERN_WORDS, dtype=numpy.uint64, endpoint=False)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            cell_type, pins = self.cells[name]
            waiting = [input_net for pin, input_net in pins.items() if pin != out_pin and input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            expression = functions.get(cell_type, {}).get(out_pin)
            if expression is None:
                raise NetlistError(f"no Liberty function for {cell_type}/{out_pin}")
            scope = {pin: values[input_net] for pin, input_net in pins.items() if pin != out_pin}
            values[current] = eval(expression, {"__builtins__": {}}, scope)
            stack.pop()
        return values[net]

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port bit."""
        found = {}
        for name, (cell_type, pins) in self.cells.items():
            if self.combinational(name) or cell_type.startswith("TIE"):
                continue
            for pin, net in pins.items():
                if not self.is_output(cell_type, pin):
                    found[f"{name}/{pin}"] = net
        for bit, direction in self.ports.items():
            if direction == "output":
                found[f"port:{bit}"] = bit
        return found

    def cone(self, nets):
        """Gates that drive the nets, up to leaves."""
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, out_pin = self.driver[net]
            gates.add(name)
            for pin, input_net in self.cells[name][1].items():
                if pin != out_pin:
                    stack.append(input_net)
        return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="released netlist")
    parser.add_argument("--new", required=True, help="patched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the netlists' cells")
    parser.add_argument("--out", required=True, help="JSON file to write")
    args = parser.parse_args()

    outputs = macro_outputs(args.lef)
    old = Netlist(args.old, args.top, outputs)
    new = Netlist(args.new, args.top, outputs)
    sys.setrecursionlimit(10000)

    old_registers = {name for name, (cell_type, _) in old.cells.items() if SEQUENTIAL.match(cell_type)}
    new_registers = {name for name, (cell_type, _) in new.cells.items() if SEQUENTIAL.match(cell_type)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in sorted(new_registers & old_registers):
        if old.cells[name][0] != new.cells[name][0]:
            raise NetlistError(f"register {name} changed its cell from {old.cells[name][0]} to {new.cells[name][0]}")
    old_macros = {name for name in old.cells if "ASAP7" not in old.cells[name][0]}
    new_macros = {name for name in new.cells if "ASAP7" not in new.cells[name][0]}
    if old_macros != new_macros:
        raise NetlistError("the macros differ: " + " ".join(sorted(old_macros ^ new_macros)))

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    functions = liberty_functions(args.liberty)
    changed = []
    restructured = 0
    old_values = {}
    new_values = {}
    for endpoint, net in sorted(new_endpoints.items()):
        inst = endpoint.split("/")[0]
        if inst in added:
            continue
        if endpoint not in old_endpoints:
            raise NetlistError(f"endpoint {endpoint} is new on an old cell")
        if new.signature(net) == old.signature(old_endpoints[endpoint]):
            continue
        restructured += 1
        if endpoint.endswith("/CLK") or endpoint.endswith("/clk"):
            changed.append(endpoint)
            continue
        if not numpy.array_equal(new.simulate(net, functions, new_values),
                                 old.simulate(old_endpoints[endpoint], functions, old_values)):
            changed.append(endpoint)
    lost = sorted(set(old_endpoints) - set(new_endpoints) - {f"{name}/{pin}" for name in removed
                                                            for pin in old.cells[name][1]})
    if lost:
        raise NetlistError("endpoints lost on cells that stay: " + " ".join(lost[:10]))

    # The gates to copy: the cones of the changed endpoints and of the new registers' inputs
    targets = {}
    for endpoint in changed:
        targets[endpoint] = new_endpoints[endpoint]
    for name in added:
        cell_type, pins = new.cells[name]
        for pin, net in pins.items():
            if not new.is_output(cell_type, pin):
                targets[f"{name}/{pin}"] = net
    gates = new.cone(targets.values())
    leaves = {}
    for name in gates:
        cell_type, pins = new.cells[name]
        for pin, net in pins.items():
            if not new.is_output(cell_type, pin):
                leaf = new.leaf(net)
                if leaf is not None:
                    leaves[net] = leaf
    for net in targets.values():
        leaf = new.leaf(net)
        if leaf is not None:
            leaves[net] = leaf

    result = {
        "added_registers": [{"name": name, "type": new.cells[name][0], "pins": new.cells[name][1]} for name in added],
        "removed_registers": removed,
        "changed_endpoints": {endpoint: new_endpoints[endpoint] for endpoint in changed},
        "new_register_pins": {endpoint: net for endpoint, net in targets.items() if endpoint not in changed},
        "gates": [{"name": name, "type": new.cells[name][0], "pins": new.cells[name][1]} for name in sorted(gates)],
        "leaves": leaves,
    }
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    print(f"cone_diff: {restructured} endpoints with cones of another structure, of which {len(changed)} differ "
          f"on {PATTERN_WORDS * 64} random values")
    print(f"cone_diff: {len(added)} registers added, {len(removed)} removed, {len(changed)} endpoints changed, "
          f"{len(gates)} gates to copy, {len(leaves)} leaf nets")
    for endpoint in changed:
        print(f"cone_diff: changed {endpoint}")
    for name in added:
        print(f"cone_diff: added {name} ({new.cells[name][0]})")
    for name in removed:
        print(f"cone_diff: removed {name}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"cone_diff: FAIL {error}")
        sys.exit(1)
