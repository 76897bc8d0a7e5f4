import argparse
import bisect
import collections
import os
import re
import sys

import klayout.db as db

from drawing import Drawing

parser = argparse.ArgumentParser()
parser.add_argument("guide_file")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the macros")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion_map: {message}")


for path in [args.guide_file, args.def_file, *args.lef]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")


# ASAP7 preferred directions of the signal routing layers
DIRECTIONS = {
    "horizontal": ("M2", "M4", "M6"),
    "vertical": ("M3", "M5", "M7"),
}
ROUTING_LAYERS = {layer: direction for direction, layers in DIRECTIONS.items() for layer in layers}

# Shares are binned in tenths, and the last bin holds every gcell at or over capacity
SCALE = [0xFFFFFF, 0xE8F1FA, 0xC6DBEF, 0x9ECAE1, 0xC7E9C0, 0xFFF3A0, 0xFED976, 0xFEB24C, 0xFD8D3C, 0xE31A1C, 0x67000D]
FULL = len(SCALE) - 1


# MACRO SIZES AND OBSTRUCTIONS
sizes = {}
obstructions = {}
for path in args.lef:
    with open(path) as lef:
        master = size = None
        block = in_obstruction = False
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                master, size, block, rectangles = words[1], None, False, []
            elif master is None:
                continue
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words == ["OBS"]:
                in_obstruction = True
            elif in_obstruction and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obstruction and words[:1] == ["RECT"]:
                rectangles.append((layer, *(float(word) for word in words[1:5])))
            elif in_obstruction and words == ["END"]:
                in_obstruction = False
            elif words == ["END", master]:
                if block and size:
                    sizes[master] = size
                    obstructions[master] = rectangles
                master = None
if not sizes:
    fail("no block macro in the LEF files")


# DEF
units_per_micron = None
die = None
design = ""
tracks = collections.defaultdict(set)
macros = {}
blockages = collections.defaultdict(list)
orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as def_file:
    in_components = False
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS" or words[0] == "SPECIALNETS":
            break
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:2] == ["UNITS", "DISTANCE"]:
            units_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "TRACKS":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            for layer in words[words.index("LAYER") + 1:words.index(";")]:
                tracks[layer, words[1]].update(range(start, start + count * step, step))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            match = component_pattern.match(line.strip())
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                rotation = db.DTrans(orientations[orient])
                outline = rotation * db.DBox(0, 0, *sizes[master])
                place = db.DTrans(int(x) / units_per_micron - outline.left, int(y) / units_per_micron - outline.bottom)
                box = place * outline
                macros[name.replace("\\", "")] = tuple(round(value * units_per_micron)
                                                       for value in (box.left, box.bottom, box.right, box.top))
                for layer, *rectangle in obstructions[master]:
                    box = place * rotation * db.DBox(*rectangle)
                    blockages[layer].append(tuple(round(value * units_per_micron)
                                                  for value in (box.left, box.bottom, box.right, box.top)))
if units_per_micron is None or die is None:
    fail(f"{args.def_file} has no UNITS or DIEAREA")
def_layers = {layer for layer, _ in tracks}
for layer, direction in ROUTING_LAYERS.items():
    if not tracks[layer, "Y" if direction == "horizontal" else "X"]:
        fail(f"{args.def_file} has no {'Y' if direction == 'horizontal' else 'X'} tracks on {layer}")
if not macros:
    fail(f"{args.def_file} places no macro of the LEF files")


def micron(value):
    return value / units_per_micron


# GUIDES
guides = []
net = None
with open(args.guide_file) as guide_file:
    for number, line in enumerate(guide_file, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            boxes = []
        elif words == ["("]:
            if net is None:
                fail(f"{args.guide_file}:{number}: box list without a net name")
        elif words == [")"]:
            guides.append((net, boxes))
            net = None
        elif len(words) == 5 and net is not None:
            layer = words[4]
            if layer not in def_layers:
                fail(f"{args.guide_file}:{number}: layer {layer} of net {net} is not in {args.def_file}")
            try:
                box = tuple(int(word) for word in words[:4])
            except ValueError:
                fail(f"{args.guide_file}:{number}: unreadable box: {line.strip()}")
            boxes.append((layer, box))
        else:
            fail(f"{args.guide_file}:{number}: unreadable line: {line.strip()}")
if net is not None:
    fail(f"{args.guide_file}: net {net} is not closed")
if not guides:
    fail(f"{args.guide_file} holds no net")
routed = [box for _, boxes in guides for layer, box in boxes if layer in ROUTING_LAYERS]
if not routed:
    fail(f"{args.guide_file} holds no guide box on {' '.join(sorted(ROUTING_LAYERS))}")


# GCELL GRID
# Most boxes are one gcell wide, so the commonest short side is the gcell size. The last column
# and row take the remainder of the die, as in the router's grid.
gcell = collections.Counter(min(box[2] - box[0], box[3] - box[1]) for box in routed).most_common(1)[0][0]
if gcell <= 0:
    fail(f"{args.guide_file} has boxes of no width")
columns = (die[2] - die[0]) // gcell
rows = (die[3] - die[1]) // gcell
if columns == 0 or rows == 0:
    fail(f"gcell size {gcell} does not fit the die")
x_edges = [die[0] + index * gcell for index in range(columns)] + [die[2]]
y_edges = [die[1] + index * gcell for index in range(rows)] + [die[3]]
x_index = {edge: index for index, edge in enumerate(x_edges)}
y_index = {edge: index for index, edge in enumerate(y_edges)}

for _, boxes in guides:
    for layer, box in boxes:
        if box[0] not in x_index or box[2] not in x_index or box[1] not in y_index or box[3] not in y_index:
            fail(f"guide box {' '.join(map(str, box))} {layer} is off the {gcell} grid of the die")


# DEMAND AND CAPACITY
# A net counts once in a gcell per layer, however many of its boxes overlap there.
demand = {direction: [[0] * columns for _ in range(rows)] for direction in DIRECTIONS}
for _, boxes in guides:
    used = set()
    for layer, box in boxes:
        if layer not in ROUTING_LAYERS:
            continue
        for row in range(y_index[box[1]], y_index[box[3]]):
            for column in range(x_index[box[0]], x_index[box[2]]):
                used.add((layer, row, column))
    for layer, row, column in used:
        demand[ROUTING_LAYERS[layer]][row][column] += 1


# A track counts in a gcell for the part of its length that no macro obstruction covers. The
# macros block M2 to M4 over their whole area, and the grid alone would show the gcells over
# them as nearly empty.
def free_tracks(layer, row, column):
    horizontal = ROUTING_LAYERS[layer] == "horizontal"
    low, high = (y_edges[row], y_edges[row + 1]) if horizontal else (x_edges[column], x_edges[column + 1])
    start, end = (x_edges[column], x_edges[column + 1]) if horizontal else (y_edges[row], y_edges[row + 1])
    positions = tracks[layer, "Y" if horizontal else "X"]
    positions = positions[bisect.bisect_left(positions, low):bisect.bisect_left(positions, high)]
    covering = []
    for box in blockages[layer]:
        across = (box[1], box[3]) if horizontal else (box[0], box[2])
        along = (max(start, box[0 if horizontal else 1]), min(end, box[2 if horizontal else 3]))
        if along[0] < along[1] and across[0] < high and across[1] >= low:
            covering.append((across, along))
    if not covering:
        return len(positions)
    total = 0.0
    for position in positions:
        spans = sorted(along for across, along in covering if across[0] <= position <= across[1])
        blocked = 0
        reach = start
        for left, right in spans:
            left = max(left, reach)
            if right > left:
                blocked += right - left
                reach = right
        total += 1 - blocked / (end - start)
    return total


tracks = {key: sorted(positions) for key, positions in tracks.items()}
capacity = {direction: [[sum(free_tracks(layer, row, column) for layer in layers) for column in range(columns)]
                        for row in range(rows)] for direction, layers in DIRECTIONS.items()}


def ratio(used, available):
    if available > 0:
        return used / available
    return float("inf") if used else 0.0


share = {direction: [[ratio(demand[direction][row][column], capacity[direction][row][column])
                      for column in range(columns)] for row in range(rows)] for direction in DIRECTIONS}
worse = [[max(share[direction][row][column] for direction in DIRECTIONS) for column in range(columns)]
         for row in range(rows)]


# SUMMARY
def gcell_box(row, column):
    return (micron(x_edges[column]), micron(y_edges[row]), micron(x_edges[column + 1]), micron(y_edges[row + 1]))


print(f"gcells: {columns} x {rows}, {micron(gcell):.3f} um, last column {micron(x_edges[-1] - x_edges[-2]):.3f} um, "
      f"last row {micron(y_edges[-1] - y_edges[-2]):.3f} um")
print(f"nets: {len(guides)}, guide boxes on {' '.join(sorted(ROUTING_LAYERS))}: {len(routed)}")
print(f"{'direction':11} {'layers':9} {'>=90%':>6} {'>=100%':>6} {'worst':>7} {'nets':>5} {'tracks':>6}  worst gcell (um)")
for direction, grid in [*share.items(), ("either", worse)]:
    cells = [(grid[row][column], row, column) for row in range(rows) for column in range(columns)]
    value, row, column = max(cells)
    high = sum(1 for cell in cells if cell[0] >= 0.9)
    over = sum(1 for cell in cells if cell[0] >= 1.0)
    if direction == "either":
        direction = max(DIRECTIONS, key=lambda name: share[name][row][column])
        label = "either"
    else:
        label = direction
    found = "({:.2f}, {:.2f}) - ({:.2f}, {:.2f})".format(*gcell_box(row, column))
    print(f"{label:11} {' '.join(DIRECTIONS[direction]):9} {high:6} {over:6} {100 * value:6.1f}% "
          f"{demand[direction][row][column]:5} {capacity[direction][row][column]:6.1f}  {found}")


# DRAWING
drawing = Drawing("congestion", 1.0 / units_per_micron)
layout = drawing.layout
top = drawing.top
shapes = drawing.shapes
text = drawing.text


die_um = tuple(micron(value) for value in die)
die_height = die_um[3] - die_um[1]
size = 0.022 * die_height

shapes("die", 0xFFFFFF, 0x111111, 2).insert(db.DBox(*die_um))
for level, colour in enumerate(SCALE):
    shapes(f"level {level}", colour)
shapes("over", None, 0x000000, 2)
shapes("macro", None, 0x111111, 3)
shapes("text", 0x111111)

for row in range(rows):
    for column in range(columns):
        level = min(FULL, int(10 * worse[row][column]))
        if level:
            shapes(f"level {level}").insert(db.Box(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]))

# A gcell over capacity is a few pixels wide, so it is also ringed to be seen at full view.
ring = 2 * gcell
for row in range(rows):
    for column in range(columns):
        if worse[row][column] >= 1.0:
            centre_x = (x_edges[column] + x_edges[column + 1]) // 2
            centre_y = (y_edges[row] + y_edges[row + 1]) // 2
            shapes("over").insert(db.Box(centre_x - ring, centre_y - ring, centre_x + ring, centre_y + ring))

for name, box in sorted(macros.items()):
    outline = tuple(micron(value) for value in box)
    shapes("macro").insert(db.DBox(*outline))
    match = re.fullmatch(r"g_lane\[(\d+)\]\.u_lane\.u_(\w+?)\.u_macro", name)
    label = f"{match.group(2).replace('_', ' ')} {match.group(1)}" if match else name
    tall = outline[3] - outline[1] > 2 * (outline[2] - outline[0])
    text(label, (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2, size, "center", rotate=tall)


# LEGEND
swatch = 2.6 * size
legend_y = die_um[1] - 2.2 * size
x = die_um[0]
x += text("Share of tracks", x, legend_y, size) + size
for level, colour in enumerate(SCALE):
    shapes(f"level {level}").insert(db.DBox(x, legend_y - size / 2, x + swatch, legend_y + size / 2))
    text(f"{10 * level}%" if level == FULL else f"{10 * level}", x, legend_y - 1.4 * size, 0.8 * size, "center")
    x += swatch
shapes("over").insert(db.DBox(x + 2 * size, legend_y - size / 2, x + 3 * size, legend_y + size / 2))
text("At or over 100%", x + 3.6 * size, legend_y, size)
text("Demand is the nets of the first global route per gcell and layer. Each gcell shows the worse of "
     "horizontal (M2 M4 M6) and vertical (M3 M5 M7) demand over the tracks that no macro blocks.",
     die_um[0], legend_y - 3.2 * size, 0.8 * size)
title = args.title or f"{design} first global route"
text(title, die_um[0], die_um[3] + 1.6 * size, 1.3 * size)
text(f"Gcells {columns} x {rows}, die {die_um[2] - die_um[0]:.2f} x {die_height:.2f} um",
     die_um[2], die_um[3] + 1.6 * size, size, "right")


# RENDER
height = drawing.save(args.png_file, args.width, 0.02 * (die_um[2] - die_um[0]))
print(f"wrote {args.png_file}, {args.width} x {height} pixels")
