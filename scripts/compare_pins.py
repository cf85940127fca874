#!/usr/bin/env python3
"""Compares the size and the pins of two LEF abstracts of one macro."""
import re
import sys


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"compare_pins: cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": [], "antenna": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0].startswith("ANTENNA"):
            pins[pin]["antenna"].append(" ".join(words))
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            values = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(values) != 4 or layer is None:
                sys.exit(f"compare_pins: {path} line {number}: cannot read '{line.strip()}'")
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in values)))
        elif in_port:
            sys.exit(f"compare_pins: {path} line {number}: unknown port statement '{line.strip()}'")
    if size is None or not pins:
        sys.exit(f"compare_pins: {path} has no macro size or no pins")
    return size, pins


if len(sys.argv) != 3:
    sys.exit("usage: compare_pins.py REFERENCE.lef NEW.lef")
reference_size, reference = read_lef(sys.argv[1])
new_size, new = read_lef(sys.argv[2])

faults = []
if reference_size != new_size:
    faults.append(f"size {new_size} against {reference_size}")
for name in sorted(set(reference) | set(new)):
    if name not in new:
        faults.append(f"pin {name} is missing")
        continue
    if name not in reference:
        faults.append(f"pin {name} is new")
        continue
    for key in ("direction", "use"):
        if reference[name][key] != new[name][key]:
            faults.append(f"pin {name}: {key} {new[name][key]} against {reference[name][key]}")
    if sorted(reference[name]["shapes"]) != sorted(new[name]["shapes"]):
        faults.append(f"pin {name}: shapes differ")
antenna = sum(reference[name]["antenna"] != new[name]["antenna"] for name in set(reference) & set(new))
shapes = sum(len(pin["shapes"]) for pin in new.values())

print(f"compare_pins: {len(new)} pins, {shapes} shapes, size {new_size[0]} x {new_size[1]}; "
      f"antenna figures differ on {antenna} pins")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print("compare_pins: names, directions, uses, layers and shapes equal")
