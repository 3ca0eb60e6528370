# Static IR drop of the top, layer by layer from a bump to a macro's supply pins, with an IR map
# Usage: openroad -python -exit scripts/ir_trace.py IR_FOLDER NET [INSTANCE] [OUT_STEM]
# IR_FOLDER is the ir/ folder of a sign-off run; the macro defaults to the check's worst one.

import csv
import heapq
import math
import os
import re
import statistics
import struct
import sys
import zlib

import numpy
import odb


class InputError(Exception):
    pass


def fail(message):
    print(f"ir_trace: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_rows(path, header):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first != header:
            raise InputError(f"{path}: header {first} is not {header}")
        count = 0
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{line}: {len(row)} fields, not {len(header)}")
            count += 1
            yield line, row
        if count == 0:
            raise InputError(f"{path} has no rows")


# Sign-off's model of the run
# The per-square and per-cut resistances and the feed boxes are read back from the script that
# the ir check wrote next to its results, since M8 and M9 have no values in the kit.
def read_model(folder, net):
    path = os.path.join(folder, f"{net}.tcl")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read()
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
    if not volts or not ohms or not sources:
        raise InputError(f"{path}: no supply, resistances or feed points")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    resistance = {words[i]: number(words[i + 1], path) for i in range(0, len(words) - 1, 2)}
    boxes = [(layer, *[int(v) for v in box]) for layer, *box in sources]
    return number(volts.group(1), path), resistance, boxes


LAYERS = ["M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = {("M4", "M5"): "V4", ("M5", "M6"): "V5", ("M6", "M7"): "V6", ("M7", "M8"): "V7",
        ("M8", "M9"): "V8"}


def read_currents(path):
    edges = []
    for line, row in read_rows(path, ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                      "Node1 Layer", "Node1 X location", "Node1 Y location",
                                      "Current"]):
        where = f"{path}:{line}"
        current = number(row[6], where)
        x0, y0, x1, y1 = (number(row[i], where) for i in (1, 2, 4, 5))
        if row[0] not in LAYERS or row[3] not in LAYERS:
            continue
        edges.append(((row[0], x0, y0), (row[3], x1, y1), abs(current)))
    if not edges:
        raise InputError(f"{path} has no segment on M4 to M9")
    return edges


def read_voltages(path):
    voltages = []
    for line, row in read_rows(path, ["Instance", "Terminal", "Layer", "X location",
                                      "Y location", "Voltage"]):
        where = f"{path}:{line}"
        voltages.append((row[0].replace("\\", ""), number(row[3], where), number(row[4], where),
                         number(row[5], where)))
    return voltages


# Shapes of the net on M4 to M9
def read_layout(path, net_name):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        raise InputError(f"{path} has no net {net_name}")
    wires = {layer: [] for layer in LAYERS}
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                if pair in VIAS:
                    cuts = sum(1 for shape in via.getBoxes()
                               if shape.getTechLayer().getRoutingLevel() == 0)
                    vias.append((VIAS[pair], rect, cuts))
            elif box.getTechLayer().getName() in wires:
                wires[box.getTechLayer().getName()].append(rect)

    # The check turns the net's pins into wires before it solves
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in wires:
                    wires[box.getTechLayer().getName()].append(
                        [box.xMin() / units, box.yMin() / units, box.xMax() / units,
                         box.yMax() / units])

    macros = {}
    centres = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        bbox = inst.getBBox()
        name = inst.getName().replace("\\", "")
        macros[name] = [bbox.xMin() / units, bbox.yMin() / units, bbox.xMax() / units,
                        bbox.yMax() / units]
        centres[name] = []
        orient = inst.getOrient()
        if orient not in ("R0", "MY", "MX", "R180"):
            raise InputError(f"{inst.getName()} is turned {orient}, which the trace does not map")
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None or layer.getName() not in wires:
                        continue
                    x0 = bbox.xMax() - geometry.xMax() if flip_x else bbox.xMin() + geometry.xMin()
                    x1 = bbox.xMax() - geometry.xMin() if flip_x else bbox.xMin() + geometry.xMax()
                    y0 = bbox.yMax() - geometry.yMax() if flip_y else bbox.yMin() + geometry.yMin()
                    y1 = bbox.yMax() - geometry.yMin() if flip_y else bbox.yMin() + geometry.yMax()
                    wires[layer.getName()].append([x0 / units, y0 / units, x1 / units, y1 / units])
                    centres[name].append((layer.getName(), (x0 + x1) / 2 / units,
                                          (y0 + y1) / 2 / units))
    die = block.getDieArea()
    return wires, vias, macros, centres, [die.xMin() / units, die.yMin() / units,
                                          die.xMax() / units, die.yMax() / units], units


def inside(rect, x, y, slack=1e-3):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


class Buckets:
    def __init__(self, rects, size=10.0):
        self.size = size
        self.cells = {}
        for index, rect in enumerate(rects):
            for i in range(int(rect[0] // size), int(rect[2] // size) + 1):
                for j in range(int(rect[1] // size), int(rect[3] // size) + 1):
                    self.cells.setdefault((i, j), []).append(index)

    def near(self, x, y):
        return self.cells.get((int(x // self.size), int(y // self.size)), [])


# Resistance of each segment
# A wire segment counts its length along its longer side over the width of the shape across it.
# The solver merges the cuts of a via array into a few node pairs, and the files do not say how
# many went to each, so we share the array's cuts evenly among the pairs that lie on it.
def resistances(edges, wires, vias, ohms):
    wire_index = {layer: Buckets(rects) for layer, rects in wires.items()}
    # The solver moves merged nodes by up to half its node pitch, off the array at times
    reach = 1.0
    via_index = Buckets([[rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach]
                         for _, rect, _ in vias])
    pairs_on_via = [0] * len(vias)
    via_of_edge = {}
    for number_, (a, b, _) in enumerate(edges):
        if a[0] == b[0]:
            continue
        name = VIAS[tuple(sorted((a[0], b[0]), key=LAYERS.index))]
        x, y = (a[1] + b[1]) / 2, (a[2] + b[2]) / 2
        nearest = None
        for index in via_index.near(x, y):
            kind, rect, _ = vias[index]
            if kind != name:
                continue
            distance = math.hypot(max(rect[0] - x, 0, x - rect[2]),
                                  max(rect[1] - y, 0, y - rect[3]))
            if distance <= reach and (nearest is None or distance < nearest[0]):
                nearest = (distance, index)
        if nearest:
            pairs_on_via[nearest[1]] += 1
            via_of_edge[number_] = nearest[1]
    result = []
    unmatched = 0
    for number_, (a, b, _) in enumerate(edges):
        if a[0] != b[0]:
            name = VIAS[tuple(sorted((a[0], b[0]), key=LAYERS.index))]
            index = via_of_edge.get(number_)
            if index is None:
                unmatched += 1
                cuts = 1
            else:
                cuts = max(vias[index][2] / pairs_on_via[index], 1e-9)
            result.append((name, ohms[name] / cuts))
            continue
        layer = a[0]
        across_x = abs(b[1] - a[1]) > abs(b[2] - a[2])
        length = max(abs(b[1] - a[1]), abs(b[2] - a[2]))
        width = 0.0
        for index in wire_index[layer].near((a[1] + b[1]) / 2, (a[2] + b[2]) / 2):
            rect = wires[layer][index]
            if inside(rect, a[1], a[2]) and inside(rect, b[1], b[2]):
                width = max(width, rect[3] - rect[1] if across_x else rect[2] - rect[0])
        if width == 0.0:
            unmatched += 1
            width = min((rect[3] - rect[1] if across_x else rect[2] - rect[0])
                        for rect in wires[layer]) if wires[layer] else 1.0
        result.append((layer, ohms[layer] * length / width))
    return result, unmatched


# Drop at each node
# The files give each segment's current but not its direction. Current runs downhill, so the drop
# at a node is the least sum of |I| R over the paths from any feed point, which Dijkstra finds.
def drops(edges, weights, feeds):
    neighbours = {}
    for number_, (a, b, current) in enumerate(edges):
        step = current * weights[number_][1]
        neighbours.setdefault(a, []).append((b, step, number_))
        neighbours.setdefault(b, []).append((a, step, number_))
    drop = {}
    before = {}
    queue = []
    for node in neighbours:
        if node[0] == "M9" and any(inside(box, node[1], node[2]) for box in feeds):
            drop[node] = 0.0
            queue.append((0.0, node))
    if not queue:
        raise InputError("no M9 node lies on a feed point")
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, step, number_ in neighbours[node]:
            if value + step < drop.get(other, math.inf):
                drop[other] = value + step
                before[other] = (node, number_)
                heapq.heappush(queue, (value + step, other))
    return drop, before


def trace(node, drop, before, edges, weights):
    parts = {}
    path = [node]
    while node in before:
        previous, number_ = before[node]
        name, ohms = weights[number_]
        current = edges[number_][2]
        part = parts.setdefault(name, [0.0, 0.0, 0, 0.0])
        part[0] += current * ohms
        part[1] = max(part[1], current)
        part[2] += 1
        if name in LAYERS:
            part[3] += max(abs(node[1] - previous[1]), abs(node[2] - previous[2]))
        node = previous
        path.append(node)
    return parts, path[::-1]


# IR map
FONT = {
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c", ".": "00 00 00 00 00 0c 0c", " ": "00 00 00 00 00 00 00",
    "m": "00 00 1a 15 15 11 11", "V": "11 11 11 11 11 0a 04", "%": "18 19 02 04 08 13 03",
    "D": "1e 11 11 11 11 11 1e", "S": "0f 10 10 0e 01 01 1e", "-": "00 00 00 1f 00 00 00",
}


def glyph(char):
    return [int(row, 16) for row in FONT[char].split()]


def write_text(image, x, y, text, colour, scale=2):
    for char in text:
        for row, bits in enumerate(glyph(char)):
            for column in range(5):
                if bits & (1 << (4 - column)):
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def colour_scale(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 200)), (0.6, (90, 200, 60)),
             (0.8, (250, 210, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return [round(c0[i] + t * (c1[i] - c0[i])) for i in range(3)]
    return list(stops[-1][1])


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, net, supply, die, cells, drop, macros, feeds, route, limit, checked):
    scale = 2.0
    width = int(math.ceil((die[2] - die[0]) * scale))
    height = int(math.ceil((die[3] - die[1]) * scale))
    worst = numpy.full((height, width), numpy.nan)

    def put(x, y, value):
        column = min(max(int((x - die[0]) * scale), 0), width - 1)
        row = min(max(height - 1 - int((y - die[1]) * scale), 0), height - 1)
        if not value <= worst[row, column]:
            worst[row, column] = value

    for x, y, value in cells:
        put(x, y, value)
    for node, value in drop.items():
        if node[0] in ("M4", "M5"):
            put(node[1], node[2], value)

    # Fill pixels without a node
    for _ in range(64):
        empty = numpy.isnan(worst)
        if not empty.any():
            break
        padded = numpy.pad(worst, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.nanmax(numpy.where(numpy.isnan(around), -numpy.inf, around), axis=0)
        filled[numpy.isinf(filled)] = numpy.nan
        worst = numpy.where(empty, filled, worst)
    worst = numpy.nan_to_num(worst, nan=0.0)

    # The rebuilt drops inside the macros run a little high, so the scale ends at the check's worst
    top = max(limit, checked)
    margin = 150
    image = numpy.zeros((height + 40, width + margin, 3), dtype=numpy.uint8)
    image[:] = (255, 255, 255)
    palette = numpy.array([colour_scale(i / 255) for i in range(256)], dtype=numpy.uint8)
    image[:height, :width] = palette[numpy.clip((worst / top * 255).astype(int), 0, 255)]

    def box(rect, colour, fill=False):
        x0 = int((rect[0] - die[0]) * scale)
        x1 = min(int((rect[2] - die[0]) * scale), width - 1)
        y0 = height - 1 - min(int((rect[3] - die[1]) * scale), height - 1)
        y1 = height - 1 - int((rect[1] - die[1]) * scale)
        if fill:
            image[y0:y1 + 1, x0:x1 + 1] = colour
        else:
            image[y0:y1 + 1, [x0, x1]] = colour
            image[[y0, y1], x0:x1 + 1] = colour

    for rect in macros.values():
        box(rect, (255, 255, 255))
    for rect in feeds:
        box([rect[0] - 0.5, rect[1] - 0.5, rect[2] + 0.5, rect[3] + 0.5], (0, 0, 0), fill=True)
    for node, after in zip(route, route[1:]):
        box([min(node[1], after[1]) - 0.6, min(node[2], after[2]) - 0.6,
             max(node[1], after[1]) + 0.6, max(node[2], after[2]) + 0.6], (255, 0, 255), fill=True)

    # Colour bar, with the limit marked
    bar_x = width + 20
    for row in range(height):
        image[row, bar_x:bar_x + 24] = palette[int(255 * (1 - row / (height - 1)))]
    limit_row = int((1 - limit / top) * (height - 1))
    image[limit_row:limit_row + 2, bar_x - 4:bar_x + 28] = (0, 0, 0)
    write_text(image, bar_x + 30, 0, f"{top * 1e3:.1f}", (0, 0, 0))
    if limit_row > 20:
        write_text(image, bar_x + 30, limit_row - 7, f"{limit * 1e3:.1f}", (0, 0, 0))
    write_text(image, bar_x + 30, height - 14, "0 mV", (0, 0, 0))
    write_text(image, 8, height + 12, f"{net} {checked / supply * 100:.2f} %", (0, 0, 0))
    write_png(path, image)


def main():
    if len(sys.argv) < 3:
        fail("usage: openroad -python -exit scripts/ir_trace.py IR_FOLDER NET [INSTANCE] "
             "[OUT_STEM]")
    folder, net = sys.argv[1], sys.argv[2]
    target = sys.argv[3] if len(sys.argv) > 3 and sys.argv[3] else None
    stem = sys.argv[4] if len(sys.argv) > 4 else f"{net}_trace"

    # Inputs
    supply, ohms, sources = read_model(folder, net)
    voltages = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
    edges = read_currents(os.path.join(folder, f"{net}.current.csv"))
    wires, vias, macros, centres, die, units = read_layout(
        os.path.join(folder, "..", "layout", "final.odb"), net)
    feeds = [[x0 / units, y0 / units, x1 / units, y1 / units] for _, x0, y0, x1, y1 in sources]

    # Drops, counted upward on either rail
    ideal = 0.0 if statistics.median(value for *_, value in voltages) < supply / 2 else supply
    cells = [(x, y, abs(ideal - value)) for _, x, y, value in voltages]
    reported = {}
    for name, _, _, value in voltages:
        if name in macros:
            reported[name] = max(reported.get(name, 0.0), abs(ideal - value))
    if target is None:
        if not reported:
            raise InputError(f"{net}.voltage.csv names no macro")
        target = max(reported, key=reported.get)
    if target not in macros:
        raise InputError(f"{target} is not a macro of the layout")

    # Trace
    weights, unmatched = resistances(edges, wires, vias, ohms)
    drop, before = drops(edges, weights, feeds)

    # The solver ties the middle of every supply pin of a macro to one node that draws its
    # current, so all of them sit at the same voltage. We trace the median of them, since the
    # spread among them is only the error of the shared via cuts.
    pins = sorted((node for node in drop if any(
        node[0] == layer and abs(node[1] - x) < 0.01 and abs(node[2] - y) < 0.01
        for layer, x, y in centres[target])), key=drop.get)
    if not pins:
        raise InputError(f"no node of {net} lies on the middle of a pin of {target}")
    pin_node = pins[len(pins) // 2]
    parts, route = trace(pin_node, drop, before, edges, weights)

    # Report and map
    limit = float(os.environ.get("IR_LIMIT_PCT", "2.7")) / 100 * supply
    lines = [f"{net} from the feed point at ({route[0][1]:.3f}, {route[0][2]:.3f}) to {target} "
             f"M4 ({pin_node[1]:.3f}, {pin_node[2]:.3f})",
             f"{'part':6}{'mV':>8}{'% of supply':>13}{'sum mV':>9}{'segments':>10}"
             f"{'length um':>11}{'peak mA':>9}"]
    total = 0.0
    for name in ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4"]:
        value, peak, count, length = parts.get(name, [0.0, 0.0, 0, 0.0])
        total += value
        lines.append(f"{name:6}{value * 1e3:8.2f}{value / supply * 100:13.2f}{total * 1e3:9.2f}"
                     f"{count:10d}{length:11.1f}{peak * 1e3:9.2f}")
    lines.append(f"traced {total * 1e3:.2f} mV ({total / supply * 100:.2f}%); the ir check gives "
                 f"{reported.get(target, float('nan')) * 1e3:.2f} mV at {target} and "
                 f"{max(value for _, _, value in cells) * 1e3:.2f} mV at worst")
    if unmatched:
        lines.append(f"{unmatched} of {len(edges)} segments matched no shape and took the "
                     "layer's narrowest width or one cut")
    open(stem + ".txt", "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    draw_map(stem + ".png", net, supply, die, cells, drop, macros, feeds, route, limit,
             max(value for _, _, value in cells))
    print(f"wrote {stem}.txt and {stem}.png")


try:
    main()
except InputError as error:
    fail(str(error))
