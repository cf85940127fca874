#!/usr/bin/env python3
"""Groups the global router's congestion report by 100 um tile and names the busiest nets."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
entries = text.split("violation type: ")[1:]
if not entries and "violation" in text:
    sys.exit("congestion report: no entry could be read")
tiles = collections.Counter()
nets = collections.defaultdict(collections.Counter)
for entry in entries:
    kind = entry.split("\n")[0].split()[0]
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", entry)
    if not box:
        sys.exit("congestion report: an entry has no box")
    tile = (kind, int(float(box.group(1)) // 100) * 100, int(float(box.group(2)) // 100) * 100)
    tiles[tile] += 1
    for name in re.findall(r"net:(\S+)", entry):
        name = re.sub(r"\\\[\d+\\\]", "[*]", name)
        if re.match(r"(net|_)\d", name):
            name = "(unnamed)"
        nets[tile][name] += 1
print(f"gcells over capacity: {len(entries)}")
for tile, count in tiles.most_common(int(sys.argv[2]) if len(sys.argv) > 2 else 12):
    names = ", ".join(f"{name} {n}" for name, n in nets[tile].most_common(4))
    print(f"{tile[0]:<10} x {tile[1]:>4} y {tile[2]:>4}: {count:>3}  {names}")
