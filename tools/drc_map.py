#!/usr/bin/env python3
"""Where the detailed router's violations lie: reads its DRC report (-output_drc) and counts
markers by type and layer, then by tile of TILE um, and prints the densest tiles.

usage: tools/drc_map.py REPORT [--tile UM] [--top N]
Fails on a report with no marker or on a line it cannot read."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=10.0)
parser.add_argument("--top", type=int, default=25)
args = parser.parse_args()

markers = []
kind = None
bbox = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
with open(args.report) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("srcs:") or text.startswith("comment:"):
            continue
        elif text.startswith("bbox"):
            found = bbox.match(text)
            if not found or kind is None:
                sys.exit(f"drc_map: line {number} not read: {text}")
            x1, y1, x2, y2 = map(float, found.groups()[:4])
            markers.append((kind, found.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
        else:
            sys.exit(f"drc_map: line {number} not read: {text}")
if not markers:
    sys.exit("drc_map: no marker in the report")

print(f"{len(markers)} markers in {args.report}")
by_kind = collections.Counter((k, l) for k, l, _, _ in markers)
for (k, l), n in by_kind.most_common(12):
    print(f"  {n:7d}  {k:20s} {l}")

tiles = collections.Counter()
tile_layers = collections.defaultdict(collections.Counter)
for k, l, x, y in markers:
    key = (int(x // args.tile), int(y // args.tile))
    tiles[key] += 1
    tile_layers[key][l] += 1
print(f"{len(tiles)} tiles of {args.tile:g} um hold markers; the densest:")
for (tx, ty), n in tiles.most_common(args.top):
    layers = ", ".join(f"{l} {c}" for l, c in tile_layers[(tx, ty)].most_common(3))
    print(f"  x {tx * args.tile:6.0f}-{(tx + 1) * args.tile:<6.0f} y {ty * args.tile:6.0f}-{(ty + 1) * args.tile:<6.0f} {n:6d}  ({layers})")
# share of markers in the densest tenth of the tiles
counts = sorted(tiles.values(), reverse=True)
tenth = max(1, len(counts) // 10)
print(f"the densest {tenth} tiles hold {sum(counts[:tenth]) / len(markers):.0%} of the markers")
# columns: markers by x band, to set against the macro columns
columns = collections.Counter(int(x // args.tile) for _, _, x, _ in markers)
print("markers by x band:")
print("  " + " ".join(f"{c * args.tile:.0f}:{columns[c]}" for c in sorted(columns)))
rows = collections.Counter(int(y // args.tile) for _, _, _, y in markers)
print("markers by y band:")
print("  " + " ".join(f"{r * args.tile:.0f}:{rows[r]}" for r in sorted(rows)))
