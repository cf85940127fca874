#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.01


class CannotRun(Exception):
    pass


def read_tech_lef(path):
    layers = []
    kinds = {}
    limits = {}
    vias = {}
    block = None
    via_layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            words[0] = words[0].upper()
            if words[0] == "VIARULE" and block is None:
                block = ("VIARULE", words[1])
            elif words[0] == "LAYER" and len(words) == 2 and block is None:
                block = ("LAYER", words[1])
                layers.append(words[1])
            elif words[0] == "VIA" and len(words) in (2, 3) and block is None:
                block = ("VIA", words[1])
                vias[words[1]] = {"cuts": defaultdict(int), "reach": [0.0, 0.0]}
            elif words[0] == "END" and block is not None and words[1:] == [block[1]]:
                block = None
                via_layer = None
            elif block and block[0] == "LAYER" and words[0] == "TYPE":
                kinds[block[1]] = words[1]
            elif block and block[0] == "LAYER" and words[0] == "DCCURRENTDENSITY":
                match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
                if not match:
                    raise CannotRun(f"{path}:{number}: current density not understood: {line}")
                limits[block[1]] = float(match.group(1))
            elif block and block[0] == "VIA" and words[0] == "LAYER":
                via_layer = words[1]
            elif block and block[0] == "VIA" and words[0] == "RECT" and via_layer:
                numbers = [float(value) for value in words[1:5]]
                via = vias[block[1]]
                if kinds.get(via_layer) == "CUT":
                    via["cuts"][via_layer] += 1
                via["reach"][0] = max(via["reach"][0], *(abs(value) for value in numbers[0::2]))
                via["reach"][1] = max(via["reach"][1], *(abs(value) for value in numbers[1::2]))
    if not limits:
        raise CannotRun(f"{path} gives no DCCURRENTDENSITY")
    return layers, kinds, limits, vias


def def_statements(path, section):
    statements = []
    inside = False
    words = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(rf"\s*{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(rf"\s*END\s+{section}\b", line):
                return statements
            for word in line.split("#")[0].split():
                if word == ";":
                    statements.append(words)
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    statements.append(words)
                    words = []
                else:
                    words.append(word)
    if inside:
        raise CannotRun(f"{path}: section {section} has no end")
    return statements


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise CannotRun(f"{path} gives no UNITS DISTANCE MICRONS")


class Via:
    def __init__(self, cut_layer, cuts, half_x, half_y):
        self.cut_layer = cut_layer
        self.cuts = cuts
        self.half_x = half_x
        self.half_y = half_y


def read_def_vias(path, units, lef_vias, kinds):
    vias = {}
    for words in def_statements(path, "VIAS"):
        if words[0] != "-":
            raise CannotRun(f"{path}: via statement not understood: {' '.join(words[:6])}")
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CannotRun(f"{path}: via {name} not understood at {words[index]}")
            key = words[index + 1]
            index += 2
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            values = words[start:index]
            if key == "RECT":
                rects.append(values)
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                fields[key] = values
            else:
                raise CannotRun(f"{path}: via {name} has {key}, which this check does not read")
        if "VIARULE" in fields:
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            cut_x, cut_y = (int(value) / units for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) / units for value in fields["CUTSPACING"])
            enclosure = [int(value) / units for value in fields["ENCLOSURE"]]
            cut_layer = fields["LAYERS"][1]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
            vias[name] = Via(cut_layer, rows * columns, half_x, half_y)
        elif rects:
            counts = defaultdict(int)
            reach_x = reach_y = 0.0
            for values in rects:
                layer = values[0]
                numbers = [int(value) / units for value in values if re.fullmatch(r"-?\d+", value)]
                if len(numbers) != 4:
                    raise CannotRun(f"{path}: via {name} rectangle not understood")
                if kinds.get(layer) == "CUT":
                    counts[layer] += 1
                reach_x = max(reach_x, *(abs(value) for value in numbers[0::2]))
                reach_y = max(reach_y, *(abs(value) for value in numbers[1::2]))
            if len(counts) != 1:
                raise CannotRun(f"{path}: via {name} has cuts on {len(counts)} layers")
            (cut_layer, cuts), = counts.items()
            vias[name] = Via(cut_layer, cuts, reach_x, reach_y)
        else:
            raise CannotRun(f"{path}: via {name} is neither generated nor drawn")
    for name, via in lef_vias.items():
        if name not in vias and len(via["cuts"]) == 1:
            (cut_layer, cuts), = via["cuts"].items()
            vias[name] = Via(cut_layer, cuts, *via["reach"])
    return vias


class Shapes:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, payload=None):
        x1, y1, x2, y2 = box
        entry = (x1, y1, x2, y2, payload)
        for bx in range(math.floor(x1 / BUCKET_UM), math.floor(x2 / BUCKET_UM) + 1):
            for by in range(math.floor(y1 / BUCKET_UM), math.floor(y2 / BUCKET_UM) + 1):
                self.buckets[layer, bx, by].append(entry)

    def near(self, layer, x1, y1, x2, y2):
        found = {}
        for bx in range(math.floor(x1 / BUCKET_UM), math.floor(x2 / BUCKET_UM) + 1):
            for by in range(math.floor(y1 / BUCKET_UM), math.floor(y2 / BUCKET_UM) + 1):
                for entry in self.buckets.get((layer, bx, by), ()):
                    found[id(entry)] = entry
        return found.values()


def read_net_geometry(path, net, units, vias, supply_pins):
    wires = Shapes()
    placed_vias = Shapes()
    statements = [words for words in def_statements(path, "SPECIALNETS") if words[:2] == ["-", net]]
    if len(statements) != 1:
        raise CannotRun(f"{path} has {len(statements)} special nets named {net}")
    words = statements[0]
    pin_names = set()
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 1] == "*":
            pin_names.add(words[index + 2])
        index += 4

    def number(word):
        if not re.fullmatch(r"-?\d+", word):
            raise CannotRun(f"{path}: net {net}: {word} is not a coordinate")
        return int(word) / units

    layer = None
    width = 0.0
    last = None
    routed = False
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            routed = True
            layer, width, last = words[index + 2], number(words[index + 3]), None
            index += 4
        elif word == "NEW":
            layer, width, last = words[index + 1], number(words[index + 2]), None
            index += 3
        elif word == "+" and words[index + 1] == "SHAPE" and routed:
            index += 3
        elif word == "+" and words[index + 1] in ("STYLE", "MASK") and routed:
            index += 3
        elif word == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            if words[index + 3] != "(" or words[index + 6:index + 8] != [")", "("] or words[index + 10] != ")":
                raise CannotRun(f"{path}: net {net}: rectangle not understood")
            x1, y1 = number(words[index + 4]), number(words[index + 5])
            x2, y2 = number(words[index + 8]), number(words[index + 9])
            wires.add(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), width)
            index += 11
        elif word == "+" and words[index + 1] == "USE":
            index += 3
        elif word == "(" and layer is not None:
            closing = words.index(")", index)
            point = words[index + 1:closing]
            if len(point) not in (2, 3):
                raise CannotRun(f"{path}: net {net}: point not understood: {' '.join(point)}")
            x = last[0] if point[0] == "*" else number(point[0])
            y = last[1] if point[1] == "*" else number(point[1])
            if last is not None:
                x1, y1 = last
                if x1 != x and y1 != y:
                    raise CannotRun(f"{path}: net {net}: a diagonal wire on {layer}")
                half = width / 2
                if y1 == y:
                    wires.add(layer, (min(x1, x) - half, y - half, max(x1, x) + half, y + half), width)
                else:
                    wires.add(layer, (x - half, min(y1, y) - half, x + half, max(y1, y) + half), width)
            last = (x, y)
            index = closing + 1
        elif layer is not None and word in vias:
            if last is None:
                raise CannotRun(f"{path}: net {net}: via {word} without a place")
            via = vias[word]
            repeat_x = repeat_y = 1
            step_x = step_y = 0.0
            index += 1
            if index < len(words) and words[index] == "DO":
                repeat_x, repeat_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = number(words[index + 5]), number(words[index + 6])
                index += 7
            for column in range(repeat_x):
                for row in range(repeat_y):
                    x = last[0] + column * step_x
                    y = last[1] + row * step_y
                    placed_vias.add(via.cut_layer, (x - via.half_x, y - via.half_y, x + via.half_x, y + via.half_y),
                                    (x, y, word, via.cuts))
        else:
            raise CannotRun(f"{path}: net {net}: not understood at '{word}' (word {index})")

    # supply pins of the cells and macros that the net joins by name
    for instance, (pin, pin_layer, box) in supply_pins:
        if pin in pin_names:
            wires.add(pin_layer, box, None)
    return wires, placed_vias


def read_supply_pins(path, units, cell_lefs):
    masters = {}
    for lef in cell_lefs:
        name = None
        pin = None
        layer = None
        use = None
        with open(lef) as stream:
            for line in stream:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": []}
                elif words[0] == "SIZE" and name:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and name:
                    pin, use = words[1], None
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and use in ("POWER", "GROUND"):
                    masters[name]["pins"].append((pin, layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and pin and words[1:] == [pin]:
                    pin = None
    pins = []
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 3 or words[2] not in masters:
            continue
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not match:
            raise CannotRun(f"{path}: {words[1]} is not placed")
        x0, y0 = int(match.group(2)) / units, int(match.group(3)) / units
        orient = match.group(4)
        width, height = masters[words[2]]["size"]
        for pin, layer, (x1, y1, x2, y2) in masters[words[2]]["pins"]:
            if orient == "N":
                box = (x1, y1, x2, y2)
            elif orient == "FS":
                box = (x1, height - y2, x2, height - y1)
            elif orient == "FN":
                box = (width - x2, y1, width - x1, y2)
            elif orient == "S":
                box = (width - x2, height - y2, width - x1, height - y1)
            else:
                raise CannotRun(f"{path}: {words[1]} is turned ({orient})")
            pins.append((words[1], (pin, layer, (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]))))
    return pins


def wire_width(wires, layer, x1, y1, x2, y2):
    """The narrowest metal width along a straight segment, from the shapes that cover it, or None."""
    horizontal = y1 == y2
    if horizontal:
        across, start, end = y1, min(x1, x2), max(x1, x2)
    else:
        across, start, end = x1, min(y1, y2), max(y1, y2)
    pieces = []
    for bx1, by1, bx2, by2, _ in wires.near(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)):
        if horizontal:
            low, high, span_low, span_high, width = by1, by2, bx1, bx2, by2 - by1
        else:
            low, high, span_low, span_high, width = bx1, bx2, by1, by2, bx2 - bx1
        if low - TOLERANCE_UM <= across <= high + TOLERANCE_UM and span_high >= start - TOLERANCE_UM \
                and span_low <= end + TOLERANCE_UM:
            pieces.append((span_low, span_high, width))
    if not pieces:
        return None
    if start == end:
        return max(width for low, high, width in pieces if low - TOLERANCE_UM <= start <= high + TOLERANCE_UM)

    # Sweep the segment, taking the widest shape at each stretch and the narrowest stretch overall.
    cuts = sorted({start, end} | {value for low, high, _ in pieces for value in (low, high) if start < value < end})
    narrowest = math.inf
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2
        widths = [width for low, high, width in pieces if low - TOLERANCE_UM <= middle <= high + TOLERANCE_UM]
        if not widths:
            return None
        narrowest = min(narrowest, max(widths))
    return narrowest


def diagonal_width(wires, layer, x0, y0, x1, y1):
    """A slanted segment joins nodes inside a pin. Each end takes the widest shape around it, and
    the segment the narrower end, measured across the shape's short side."""
    widths = []
    for x, y in ((x0, y0), (x1, y1)):
        around = [min(bx2 - bx1, by2 - by1) for bx1, by1, bx2, by2, _ in wires.near(layer, x, y, x, y)
                  if bx1 - TOLERANCE_UM <= x <= bx2 + TOLERANCE_UM and by1 - TOLERANCE_UM <= y <= by2 + TOLERANCE_UM]
        if not around:
            return None
        widths.append(max(around))
    return min(widths)


def check_net(csv_path, net, def_path, layers, kinds, limits, vias, supply_pins, units):
    wires, placed_vias = read_net_geometry(def_path, net, units, vias, supply_pins)
    cut_between = {}
    for index, layer in enumerate(layers):
        if kinds.get(layer) == "CUT" and 0 < index < len(layers) - 1:
            cut_between[layers[index - 1], layers[index + 1]] = layer

    worst = {}
    over = defaultdict(int)
    rows = defaultdict(int)
    with open(csv_path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CannotRun(f"{csv_path}: header not understood: {header}")
        for line, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (float(value) for value in (row[1], row[2], row[4], row[5]))
                amperes = float(row[6])
            except ValueError:
                raise CannotRun(f"{csv_path}:{line}: row not understood: {','.join(row)}")
            milliamperes = abs(amperes) * 1000.0
            if layer0 == layer1:
                if layer0 not in limits:
                    raise CannotRun(f"{csv_path}:{line}: {layer0} has no current limit")
                if x0 != x1 and y0 != y1:
                    width = diagonal_width(wires, layer0, x0, y0, x1, y1)
                else:
                    width = wire_width(wires, layer0, x0, y0, x1, y1)
                if width is None:
                    raise CannotRun(f"{csv_path}:{line}: the segment lies on no wire or pin of {net} on {layer0}")
                key = layer0
                limit = limits[layer0] * width
                place = f"{width:.2f} um wide from ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
            else:
                cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                if cut is None:
                    raise CannotRun(f"{csv_path}:{line}: no cut layer joins {layer0} and {layer1}")
                if cut not in limits:
                    raise CannotRun(f"{csv_path}:{line}: {cut} has no current limit")
                found = None
                for bx1, by1, bx2, by2, (vx, vy, name, cuts) in placed_vias.near(
                        cut, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
                    if any(bx1 - TOLERANCE_UM <= x <= bx2 + TOLERANCE_UM and by1 - TOLERANCE_UM <= y <= by2 + TOLERANCE_UM
                           for x, y in ((x0, y0), (x1, y1))):
                        distance = min(math.hypot(vx - x, vy - y) for x, y in ((x0, y0), (x1, y1)))
                        if found is None or distance < found[0]:
                            found = (distance, name, cuts, vx, vy)
                if found is None:
                    raise CannotRun(f"{csv_path}:{line}: no via of {net} on {cut} at ({x1:.3f}, {y1:.3f})")
                _, name, cuts, vx, vy = found
                key = cut
                limit = limits[cut] * cuts
                place = f"{cuts} cuts of {name} at ({vx:.3f}, {vy:.3f})"
            ratio = milliamperes / limit
            rows[key] += 1
            if ratio > 1.0:
                over[key] += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, milliamperes, limit, place)
    if not rows:
        raise CannotRun(f"{csv_path} holds no segment")
    return rows, worst, over


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cells-lef", action="append", default=[],
                        help="LEF of cells or macros whose supply pins join the grid")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the currents were solved on")
    parser.add_argument("currents", nargs="*", help="NET.current.csv, one a supply net, currents in amperes")
    arguments = parser.parse_args()

    failed = False
    try:
        if not arguments.currents:
            raise CannotRun("no current file given")
        for path in [arguments.lef, arguments.def_path, *arguments.cells_lef, *arguments.currents]:
            if not os.path.isfile(path):
                raise CannotRun(f"cannot read {path}")
        layers, kinds, limits, lef_vias = read_tech_lef(arguments.lef)
        units = def_units(arguments.def_path)
        vias = read_def_vias(arguments.def_path, units, lef_vias, kinds)
        supply_pins = read_supply_pins(arguments.def_path, units, arguments.cells_lef)
        print(f"{'net':<6} {'layer':<10} {'segments':>9} {'over':>6} {'worst mA':>10} {'limit mA':>9} {'use %':>7}  where")
        for path in arguments.currents:
            name = os.path.basename(path)
            if not name.endswith(".current.csv"):
                raise CannotRun(f"{path} is not named NET.current.csv")
            net = name[:-len(".current.csv")]
            rows, worst, over = check_net(path, net, arguments.def_path, layers, kinds, limits, vias, supply_pins, units)
            for layer in layers:
                if layer not in rows:
                    continue
                ratio, milliamperes, limit, place = worst[layer]
                print(f"{net:<6} {layer:<10} {rows[layer]:>9} {over[layer]:>6} {milliamperes:>10.4f} {limit:>9.3f} "
                      f"{100 * ratio:>7.2f}  {place}")
                if over[layer]:
                    failed = True
                    print(f"MISS {net}: {over[layer]} segments of {layer} over the LEF's DC current density")
    except CannotRun as error:
        print(f"grid_em: cannot run: {error}")
        return 2
    except (OSError, IndexError, KeyError, ValueError) as error:
        print(f"grid_em: cannot run: {type(error).__name__}: {error}")
        return 2
    if failed:
        print("grid_em: FAIL")
        return 1
    print("grid_em: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
