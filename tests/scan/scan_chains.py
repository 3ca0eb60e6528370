#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist, writes the shift testbench and checks what it recorded."""

import argparse
import json
import pathlib
import random
import re
import sys

import numpy

EXTRA_CYCLES = 256
SEED = 1
MINIMUM_COMPARED = 64
FAULT_KINDS = ("skip", "tie", "clock")

# Chains by level: clock, head port, tail port and the tile that the chain passes
LEVELS = {
    "smx_tile": {
        "chains": [("clk", "scan_in", "scan_out", None)],
        "held": {"scan_en": 1, "rst_n": 1},
    },
    "spadefish_smx": {
        "chains": [("clk", f"scan_in[{i}]", f"scan_out[{i}]", f"u_tile{i}") for i in range(8)]
        + [("reg_clk", "scan_in[8]", "scan_out[8]", None)],
        "held": {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "reg_rst_n": 1},
    },
}
TILE = "smx_tile"

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CONSTANT = re.compile(r"^\d*'[bh]")


class ChainError(Exception):
    pass


# Cell models

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def port_directions(text):
    """Pin directions of every module in a Verilog source, with ANSI or plain headers."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        pins = {}
        direction = None
        for token in TOKEN.findall(match.group(2)):
            if token in ("input", "output", "inout"):
                direction = token
            elif token in (";", ")"):
                direction = None
            elif direction and token not in ("wire", "reg", "logic", "signed", ",") and token[0] != "[":
                pins[token] = direction
        modules[match.group(1)] = pins
    return modules


# Netlist

PIN = re.compile(r"\.(\w+)\s*\(")


def connections(body, offset):
    """Pin -> (expression, start, end), the offsets counted in the whole file."""
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return pins
        index = match.end()
        depth = 1
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = (body[match.end():index - 1].strip(), offset + match.end(), offset + index - 1)
        position = index


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = strip_comments(pathlib.Path(path).read_text())
        modules = re.findall(r"^\s*module\s+(\S+)", self.text, flags=re.M)
        if len(modules) != 1:
            raise ChainError(f"{path} holds {len(modules)} modules, expected one")
        self.module = modules[0]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}
        self.wires = set()
        self.name_spans = {}
        for match in re.finditer(r"[^;]*;", self.text):
            statement = match.group(0)
            words = statement.split(None, 1)
            keyword = words[0] if words else ""
            if keyword in ("input", "output", "inout"):
                declared = re.match(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;", statement)
                name = declared.group(4)
                if declared.group(1):
                    high, low = int(declared.group(2)), int(declared.group(3))
                    self.widths[name] = (high, low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.widths[name] = None
                    self.ports[name] = keyword
            elif keyword == "assign":
                lhs, rhs = statement.strip()[len("assign"):-1].split("=", 1)
                self.assigns[lhs.strip()] = rhs.strip()
            elif keyword == "wire":
                self.wires.add(re.match(r"\s*wire\s*(\[[^\]]*\])?\s*([^\s;]+)", statement).group(2))
            elif keyword in ("", "module", "endmodule"):
                continue
            else:
                instance = re.match(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\(", statement)
                if not instance:
                    raise ChainError(f"{path}: cannot read '{statement.strip()[:80]}'")
                body = statement[instance.end():]
                self.name_spans[instance.group(2)] = (match.start() + instance.start(2), match.start() + instance.end(2))
                self.instances[instance.group(2)] = (
                    instance.group(1), connections(body, match.start() + instance.end()))

    def renamed_text(self):
        """The text with every instance that shares its name with a net renamed, and those names."""
        clashes = sorted((self.wires | set(self.widths)) & set(self.instances), key=lambda name: self.name_spans[name])
        text = self.text
        for name in reversed(clashes):
            start, end = self.name_spans[name]
            text = text[:start] + name + "_instance" + text[end:]
        return text, clashes

    def drivers(self, directions):
        """Net -> its drivers, each (instance, pin); a port or an assign has instance None."""
        drivers = {}
        for name, direction in self.ports.items():
            if direction == "input":
                drivers.setdefault(name, []).append((None, "port"))
        for lhs, rhs in self.assigns.items():
            drivers.setdefault(lhs, []).append((None, rhs))
        for name, (master, pins) in self.instances.items():
            model = directions.get(master)
            if model is None:
                raise ChainError(f"no model for cell {master} ({name})")
            for pin, (expression, _, _) in pins.items():
                if model.get(pin) == "output":
                    drivers.setdefault(expression, []).append((name, pin))
        return drivers


# Tracing

def scan_output(pins):
    if "SI" not in pins:
        return None
    return "QN" if "QN" in pins else "Q" if "Q" in pins else None


class Tracer:
    def __init__(self, netlist, directions, tiles):
        self.netlist = netlist
        self.directions = directions
        self.tiles = tiles
        self.drivers = netlist.drivers(directions)

    def is_element(self, master):
        return master in self.tiles or scan_output(self.directions.get(master, {})) is not None

    def elements(self):
        return {name for name, (master, _) in self.netlist.instances.items() if self.is_element(master)}

    def back(self, net, stop=frozenset()):
        """Walks back from a net through buffers, inverters, scan flops and tiles.

        Returns the elements passed (head first), the inversions on the way and the end:
        a port name, or an element of stop. Raises ChainError where the walk leaves the chain."""
        passed = []
        parity = 0
        seen = set()
        while True:
            if CONSTANT.match(net):
                raise self.broken(f"tied to {net} ahead of {passed[-1] if passed else 'the port'}", passed)
            if net in seen:
                raise self.broken(f"runs in a loop at net {net}", passed)
            seen.add(net)
            sources = self.drivers.get(net, [])
            if len(sources) != 1:
                raise self.broken(f"net {net} has {len(sources) or 'no'} drivers", passed)
            instance, pin = sources[0]
            if instance is None:
                if pin == "port":
                    passed.reverse()
                    return passed, parity, net
                net = pin
                continue
            if instance in stop:
                passed.reverse()
                return passed, parity, instance
            master, pins = self.netlist.instances[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                parity ^= bool(INVERTER.match(master))
                net = pins["A"][0]
            elif master in self.tiles and pin == "scan_out":
                parity ^= self.tiles[master][1]
                passed.append(instance)
                net = pins["scan_in"][0]
            elif self.is_element(master) and pin == scan_output(self.directions[master]):
                parity ^= pin == "QN"
                passed.append(instance)
                if "SI" not in pins:
                    raise self.broken(f"scan input of {instance} is open", passed)
                net = pins["SI"][0]
            else:
                raise self.broken(f"net {net} is driven by {master} {instance}/{pin}", passed)

    @staticmethod
    def broken(message, passed):
        error = ChainError(message)
        error.passed = passed[::-1]
        return error

    def length(self, elements):
        return sum(self.tiles[master][0] if master in self.tiles else 1
                   for master in (self.netlist.instances[name][0] for name in elements))


def trace_chains(netlist, directions, tiles, level):
    tracer = Tracer(netlist, directions, tiles)
    chains = []
    for number, (clock, head, tail, tile) in enumerate(LEVELS[level]["chains"]):
        bit = re.search(r"\[(\d+)\]$", head)
        chain = {"number": number, "clock": clock, "head": head, "tail": tail, "bit": int(bit.group(1)) if bit else 0,
                 "problems": [], "elements": []}
        chains.append(chain)
        missing = [port for port in (head, tail) if port not in netlist.ports]
        if missing:
            chain["problems"].append(f"port {missing[0]} is missing")
            continue
        try:
            elements, parity, end = tracer.back(tail)
        except ChainError as error:
            chain["problems"].append(f"broken, {error}")
            chain["elements"] = error.passed
            continue
        if end != head:
            chain["problems"].append(f"reaches port {end}, not {head}")
            continue
        chain.update(elements=elements, parity=int(parity), length=tracer.length(elements))
        passed = [name for name in elements if netlist.instances[name][0] in tiles]
        if tile is not None and passed != [tile]:
            chain["problems"].append(f"passes {', '.join(passed) or 'no tile'} instead of {tile}")

    # Every scan flop and tile on exactly one chain
    owner = {}
    for chain in chains:
        for name in chain["elements"]:
            if name in owner:
                chain["problems"].append(f"{name} is on chain {owner[name]} too")
            owner[name] = chain["number"]
    heads = {chain["head"]: chain for chain in chains}
    unchained = []
    for name in sorted(tracer.elements() - set(owner)):
        # A stray flop is charged to the chain that its scan input comes from
        pins = netlist.instances[name][1]
        try:
            _, _, end = tracer.back(pins["SI"][0] if "SI" in pins else pins["scan_in"][0], frozenset(owner))
        except ChainError:
            end = None
        if end in owner:
            chains[owner[end]].setdefault("branches", []).append(name)
        elif end in heads:
            heads[end].setdefault("dead ends", []).append(name)
        else:
            unchained.append(name)
    for chain in chains:
        for kind, text in (("branches", "branching off it"), ("dead ends", f"leading from {chain['head']} to nowhere")):
            names = chain.get(kind, [])
            if names:
                chain["problems"].append(f"{count(names)} {text} ({listing(names)})")
    return chains, unchained, tracer


def count(names):
    return f"{len(names)} scan flop{'' if len(names) == 1 else 's'}"


def listing(names):
    return ", ".join(names[:2]) + (", ..." if len(names) > 2 else "")


def tile_chain(path, directions):
    """Length and inversion of the tile's single chain, for the top's trace."""
    tile = Netlist(path)
    if tile.module != TILE:
        raise ChainError(f"{path} holds module {tile.module}, not {TILE}")
    chains, unchained, _ = trace_chains(tile, directions, {}, TILE)
    chain = chains[0]
    if chain["problems"] or unchained:
        raise ChainError(f"tile netlist: {'; '.join(chain['problems'] + [f'{len(unchained)} flops on no chain'])}")
    pins = {re.sub(r"\[\d+\]$", "", name): direction for name, direction in tile.ports.items()}
    return (chain["length"], chain["parity"]), pins


# Fault

def break_link(netlist, kind, chain):
    """Text of the netlist with one link broken in the middle of the chain's own flops."""
    own = [name for name in chain["elements"] if scan_output(netlist.instances[name][1])]
    if len(own) < 3:
        raise ChainError(f"chain {chain['number']} has too few flops of its own for a fault")
    index = len(own) // 2
    target = own[index]
    pins = netlist.instances[target][1]
    if kind == "skip":
        earlier = netlist.instances[own[index - 2]][1]
        pin, net = "SI", earlier[scan_output(earlier)][0]
        description = f"scan input of {target} taken from {own[index - 2]}, two flops earlier"
    elif kind == "tie":
        pin, net = "SI", "1'b0"
        description = f"scan input of {target} tied low"
    else:
        pin, net = "CLK", "1'b0"
        description = f"clock of {target} tied low"
    _, start, end = pins[pin]
    return netlist.text[:start] + net + netlist.text[end:], description


# Testbench

def testbench(netlist, phases, held):
    clocks = list(dict.fromkeys(phase["clock"] for phase in phases))
    width = netlist.widths["scan_in"]
    bits = 1 if width is None else max(width) + 1
    vector = "" if width is None else f" [{bits - 1}:0]"

    lines = ["`timescale 1ns / 1ps", "", "module scan_tb;", ""]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [f"  logic{vector} scan_in = '0;", f"  wire{vector} scan_out;", "  integer out_file;"]
    lines += [f"  logic{vector} stimulus{number} [0:{phase['cycles'] - 1}];" for number, phase in enumerate(phases)]
    lines.append("")

    ports = []
    for name, span in netlist.widths.items():
        direction = netlist.ports[name if span is None else f"{name}[{span[1]}]"]
        if name in clocks or name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in held:
            value = f"1'b{held[name]}"
        else:
            value = "'0"
        ports.append(f"    .{name}({value})")
    lines += [f"  {netlist.module} dut (", ",\n".join(ports), "  );", ""]

    # Sample the chain ends, then drive the next bit ahead of the edge
    lines += ["  initial begin", '    out_file = $fopen("scan_out.txt", "w");']
    for number, phase in enumerate(phases):
        lines += [
            f'    $readmemb("stimulus{number}.mem", stimulus{number});',
            f"    for (int k = 0; k < {phase['cycles']}; k++) begin",
            '      #1 $fwrite(out_file, "%b\\n", scan_out);',
            f"      #1 scan_in = stimulus{number}[k];",
            f"      #3 {phase['clock']} = 1'b1;",
            f"      #5 {phase['clock']} = 1'b0;",
            "    end",
        ]
    lines += ["    $fclose(out_file);", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), bits


# Commands

def prepare(arguments):
    work = pathlib.Path(arguments.work)
    directions = {}
    for model in arguments.models:
        directions.update(port_directions(strip_comments(pathlib.Path(model).read_text())))

    tiles = {}
    if arguments.level != TILE:
        if not arguments.tile:
            raise ChainError(f"{arguments.level} needs the tile netlist")
        tiles[TILE], directions[TILE] = tile_chain(arguments.tile, directions)

    netlist = Netlist(arguments.netlist)
    if netlist.module != arguments.level:
        raise ChainError(f"{arguments.netlist} holds module {netlist.module}, not {arguments.level}")
    for port in ("scan_in", "scan_out"):
        if port not in netlist.widths:
            raise ChainError(f"{arguments.netlist} has no port {port}")
    chains, unchained, tracer = trace_chains(netlist, directions, tiles, arguments.level)

    # The broken copy is traced afresh, so the check judges the copy as it stands
    fault = None
    simulated = arguments.netlist
    if arguments.fault:
        if chains[0]["problems"]:
            raise ChainError("chain 0 is broken already, so there is no link to break")
        text, fault = break_link(netlist, arguments.fault, chains[0])
        simulated = str(work / f"{netlist.module}_fault.v")
        pathlib.Path(simulated).write_text(text)
        netlist = Netlist(simulated)
        chains, unchained, tracer = trace_chains(netlist, directions, tiles, arguments.level)
        print(f"fault: {fault}")

    # Verilator refuses an instance named like a net, so such an instance is renamed in a copy
    text, clashes = netlist.renamed_text()
    if clashes:
        simulated = str(work / f"{netlist.module}_simulated.v")
        pathlib.Path(simulated).write_text(text)
        listed = ", ".join(clashes[:4]) + (", ..." if len(clashes) > 4 else "")
        print(f"note: {len(clashes)} instances share their names with nets and are renamed for simulation ({listed})")
    (work / "simulated.txt").write_text(simulated + "\n")

    # One phase a clock, each long enough for its longest chain; the other clock stays low
    # A broken chain has failed already and is only shifted to tell what its end does.
    everything = tracer.length(tracer.elements())
    phases = []
    for clock in dict.fromkeys(chain["clock"] for chain in chains):
        members = [chain for chain in chains if chain["clock"] == clock and chain["head"] in netlist.ports]
        lengths = [chain["length"] for chain in members if "length" in chain]
        if members:
            phases.append({"clock": clock, "chains": [chain["number"] for chain in members],
                           "cycles": max(lengths or [everything]) + EXTRA_CYCLES})

    text, bits = testbench(netlist, phases, LEVELS[arguments.level]["held"])
    (work / "scan_tb.sv").write_text(text)

    generator = random.Random(SEED)
    for index, phase in enumerate(phases):
        rows = numpy.zeros((phase["cycles"], bits), dtype=numpy.uint8)
        phase["stimulus"] = {}
        for number in phase["chains"]:
            bit = chains[number]["bit"]
            rows[:, bit] = [generator.getrandbits(1) for _ in range(phase["cycles"])]
            phase["stimulus"][number] = "".join(map(str, rows[:, bit]))
        with open(work / f"stimulus{index}.mem", "w") as handle:
            for row in rows:
                handle.write("".join(map(str, row[::-1])) + "\n")

    for chain in chains:
        chain.pop("elements")
    state = {"bits": bits, "phases": phases, "chains": chains, "unchained": unchained}
    (work / "state.json").write_text(json.dumps(state))
    return 0


def explain(inputs, outputs):
    """The delay and inversion that scan_out follows exactly, if there is one."""
    driven = numpy.array([bit in "01" for bit in outputs])
    sent = numpy.array([int(bit) for bit in inputs], dtype=numpy.int8)
    seen = numpy.array([int(bit) if bit in "01" else -1 for bit in outputs], dtype=numpy.int8)
    for lag in range(len(outputs) - MINIMUM_COMPARED + 1):
        if not driven[lag:].all():
            continue
        difference = seen[lag:] ^ sent[:len(outputs) - lag]
        if (difference == 0).all() or (difference == 1).all():
            inverted = " inverted" if difference[0] else ""
            return f"scan_out repeats scan_in {lag} cycles later{inverted}"
    if not driven[-MINIMUM_COMPARED:].all():
        return "scan_out is unknown"
    if (seen[-MINIMUM_COMPARED:] == seen[-1]).all():
        return f"scan_out stays at {seen[-1]}"
    return "scan_out follows no delay of scan_in"


def check(arguments):
    work = pathlib.Path(arguments.work)
    state = json.loads((work / "state.json").read_text())
    rows = (work / "scan_out.txt").read_text().split()
    bits = state["bits"]

    recorded = {}
    offset = 0
    for phase in state["phases"]:
        phase_rows = rows[offset:offset + phase["cycles"]]
        offset += phase["cycles"]
        for number in phase["chains"]:
            bit = state["chains"][number]["bit"]
            outputs = "".join(row[bits - 1 - bit] if len(row) == bits else "?" for row in phase_rows)
            recorded[number] = (phase["stimulus"][str(number)], outputs.ljust(phase["cycles"], "?"))

    passed = failed = 0
    print(f"{'chain':<6}{'clock':<9}{'flops':>6}  result")
    for chain in state["chains"]:
        number = chain["number"]
        problems = list(chain["problems"])
        length = chain.get("length")
        inputs, outputs = recorded.get(number, ("", ""))
        if not outputs:
            problems.append("not shifted")
        elif length is None:
            problems.append(explain(inputs, outputs))
        else:
            expected = "".join(str(int(bit) ^ chain["parity"]) for bit in inputs[:len(inputs) - length])
            wrong = [k for k, (want, got) in enumerate(zip(expected, outputs[length:]), start=length) if want != got]
            if len(expected) < MINIMUM_COMPARED:
                problems.append(f"only {len(expected)} bits came through")
            elif wrong:
                problems.append(f"{len(wrong)} of {len(expected)} bits wrong from cycle {wrong[0]}, "
                                + explain(inputs, outputs))
        flops = "-" if length is None else length
        if problems:
            failed += 1
            print(f"{number:<6}{chain['clock']:<9}{flops:>6}  FAIL {'; '.join(problems)}")
        else:
            passed += 1
            polarity = "inverted" if chain["parity"] else "true"
            print(f"{number:<6}{chain['clock']:<9}{flops:>6}  pass ({len(inputs) - length} bits, {polarity})")
    if state["unchained"]:
        failed += 1
        names = state["unchained"]
        print(f"{'-':<6}{'-':<9}{len(names):>6}  FAIL {count(names)} on no chain ({listing(names)})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--work", required=True)
    setup.add_argument("--level", required=True, choices=sorted(LEVELS))
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--tile")
    setup.add_argument("--fault", choices=FAULT_KINDS)
    setup.add_argument("--models", nargs="+", required=True)
    result = commands.add_parser("check")
    result.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (ChainError, OSError) as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
