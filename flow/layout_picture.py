import argparse
import collections
import os
import re
import sys

import klayout.db as db

from drawing import Drawing

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1300)
parser.add_argument("--used-spares", help="list of spare cells that a fix uses, drawn apart")
parser.add_argument("--max-other", type=float, default=1.0, help="percent of cells allowed outside every unit")
args = parser.parse_args()


def fail(message):
    sys.exit(f"layout_picture: {message}")


# UNITS AND PORT GROUPS
UNITS = [
    ("west", "West: fill FIFO, dispatch, market data stage 1", 0xF28E2B),
    ("lane0", "Lane 0", 0x4E79A7),
    ("lane1", "Lane 1", 0x59A14F),
    ("lane2", "Lane 2", 0xB07AA1),
    ("lane3", "Lane 3", 0xE15759),
    ("east", "East: requote out, market data stage 2", 0x4FB6B0),
    ("ring", "Ring, configuration, reset syncs", 0xEDC948),
    ("spare", "Spare cells", 0x00E5FF),
    ("spare_used", "Spare cells used by a metal-only fix", 0x64DD17),
    ("clock", "Clock tree", 0x3A3A3A),
    ("other", "No unit", 0xFF00FF),
]
UNIT_NAMES = [unit for unit, _, _ in UNITS]

UNIT_PATTERNS = [
    (r"spare_", "spare"),
    (r"g_lane\[(\d)\]\.", None),
    (r"u_md_pipe\.(stage1_|u_gate_stage1\.)", "west"),
    (r"(u_fill_fifo|u_dispatch)\.", "west"),
    (r"(u_md_pipe|u_requote_out)\.", "east"),
    (r"(u_ring_node|u_config_cdc|u_config_unit|u_core_rst\w*|u_ring_rst\w*)\.", "ring"),
]

PORT_GROUPS = [
    ("fill", "Fill", r"fill_", 0xA0522D, "west"),
    ("md_in", "Market data in", r"md_in_", 0x1F3C88, None),
    ("md_out", "Market data out", r"md_out_", 0x0B7A75, "east"),
    ("requote", "Requote", r"rq_", 0xC51B7D, "east"),
    ("ring", "Ring", r"ring_(in|out)_", 0x9A7400, "ring"),
    ("control", "Clock, reset, scan", r"(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_)", 0x111111, None),
]

MACROS = {}
for lane in range(4):
    MACROS[f"g_lane[{lane}].u_lane.u_row_store.u_macro"] = (f"ROW STORE {lane}", f"lane{lane}")
    MACROS[f"g_lane[{lane}].u_lane.u_bank.u_macro"] = (f"BANK {lane}", f"lane{lane}")

USED_SPARES = set()
if args.used_spares:
    with open(args.used_spares) as used:
        for line in used:
            fields = line.split("#")[0].split()
            if fields:
                USED_SPARES.add(fields[0])

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
REPAIR = re.compile(r"(hold|rebuffer|input|output|load_slew|port_hold|scan_out_buffer)\d")


def named_unit(name):
    if name in USED_SPARES:
        return "spare_used"
    for pattern, unit in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return unit or f"lane{match.group(1)}"
    return None


def port_group(name):
    for group, _, pattern, _, _ in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    return None


# LEF MASTERS
sizes = {}
outputs = collections.defaultdict(set)
for path in args.lef:
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None

if not sizes:
    fail("no MACRO found in the LEF files")


# DEF SECTIONS
def statements(lines, section):
    inside = False
    found = False
    text = []
    for line in lines:
        words = line.split()
        if not inside:
            if words and words[0] == section:
                inside = found = True
            continue
        if words[:2] == ["END", section]:
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if not found:
        fail(f"{args.def_file} has no {section} section")


with open(args.def_file) as def_file:
    lines = def_file.read().splitlines()

units_per_micron = 1000.0
design = ""
die = None
rows = []
for line in lines:
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        break
    if words[:2] == ["UNITS", "DISTANCE"]:
        units_per_micron = float(words[3])
    elif words[:1] == ["DIEAREA"]:
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif words[:1] == ["DESIGN"]:
        design = words[1]
    elif words[:1] == ["ROW"]:
        rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
if die is None:
    fail(f"{args.def_file} has no DIEAREA")
if not rows:
    fail(f"{args.def_file} has no ROW")


def micron(value):
    return float(value) / units_per_micron


def edge_of(x, y):
    return min((x - die[0], "W"), (die[2] - x, "E"), (y - die[1], "S"), (die[3] - y, "N"))[1]


die = tuple(micron(value) for value in die)


component_pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
cells = {}
macros = {}
masters = {}
for text in statements(lines, "COMPONENTS"):
    match = component_pattern.search(text)
    if not match:
        if "UNPLACED" in text:
            fail(f"unplaced component: {text.split()[1]}")
        fail(f"unparsed component: {text[:120]}")
    name, master, _, x, y, orient = match.groups()
    if master not in sizes:
        fail(f"master {master} of {name} is in none of the LEF files")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (micron(x), micron(y), micron(x) + width, micron(y) + height)
    plain = name.replace("\\", "")
    if plain in MACROS:
        macros[plain] = box
        masters[name] = master
    elif not PHYSICAL.match(master):
        cells[name] = (plain, master, box)
        masters[name] = master
if not cells:
    fail("COMPONENTS holds no standard cells")
missing = sorted(set(MACROS) - set(macros))
if missing:
    fail("macro missing: " + ", ".join(missing))

pin_pattern = re.compile(r"-\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pins = []
pin_direction = {}
for text in statements(lines, "PINS"):
    match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", text)
    if match:
        pin_direction[match.group(1)] = match.group(2)
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
        continue
    match = pin_pattern.search(text)
    if not match:
        fail(f"unplaced or unparsed pin: {text[:120]}")
    name = match.group(1)
    group = port_group(name)
    if group is None:
        fail(f"pin {name} is in no port group")
    pins.append((name, group, micron(match.group(3)), micron(match.group(4))))
if not pins:
    fail("PINS holds no signal pins")


# CONNECTIVITY
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
loads = collections.defaultdict(list)
drivers = collections.defaultdict(list)
clock_driven = set()
for text in statements(lines, "NETS"):
    ends, _, attributes = text.partition(" + ")
    sources, sinks = [], []
    for instance, pin in connection.findall(ends):
        if instance == "PIN":
            port = "PORT:" + pin
            (sources if pin_direction.get(pin) == "INPUT" else sinks).append(port)
        elif instance == "*":
            continue
        elif instance in masters:
            (sources if pin in outputs[masters[instance]] else sinks).append(instance)
        else:
            fail(f"net end {instance} is not a component")
    for source in sources:
        loads[source].extend(sinks)
        if re.search(r"\bUSE\s+CLOCK\b", attributes):
            clock_driven.add(source)
    for sink in sinks:
        drivers[sink].extend(sources)
del lines


# UNIT OF EVERY CELL
unit_of = {}
for name, (plain, master, box) in cells.items():
    unit = named_unit(plain)
    if unit:
        unit_of[name] = unit
    elif name in clock_driven:
        unit_of[name] = "clock"
for name, master in masters.items():
    if name not in cells:
        unit_of[name] = MACROS[name.replace("\\", "")][1]

named = set(unit_of)
port_unit = {group: unit for group, _, _, _, unit in PORT_GROUPS}


# The clock and the spares give no unit to the logic around them
NO_VOTE = ("clock", "spare", "spare_used")


def votes(ends):
    counts = collections.Counter()
    for end in ends:
        if end.startswith("PORT:"):
            unit = port_unit.get(port_group(end[5:]))
        else:
            unit = unit_of.get(end)
        if unit and unit not in NO_VOTE:
            counts[unit] += 1
    return counts


def clear_majority(counts):
    """The unit with most votes, or None where two or more units share the most."""
    if not counts:
        return None
    best = max(counts.values())
    winners = [unit for unit, count in counts.items() if count == best]
    return winners[0] if len(winners) == 1 else None


# Each unnamed cell counts the register and output pins of each unit that its fan-out reaches
# through other unnamed cells, worked back from the registers, so that a buffer changes no count.
# A cell takes the unit with the most pins. A cell whose pins are split evenly between units, or
# that reaches none (a scan-out buffer, say), takes the unit that most of its drivers have. What is
# left goes to the first unit in the data flow among those it reaches.
pending = [name for name in cells if name not in unit_of]
unnamed = set(pending)
waiting = {name: sum(1 for end in loads[name] if end in unnamed) for name in pending}
users = collections.defaultdict(list)
for name in pending:
    for end in set(loads[name]):
        if end in unnamed:
            users[end].append(name)
reach = {}
ready = [name for name in pending if waiting[name] == 0]
while ready:
    name = ready.pop()
    counts = collections.Counter()
    for end in loads[name]:
        if end.startswith("PORT:"):
            unit = port_unit.get(port_group(end[5:]))
            if unit:
                counts[unit] += 1
        elif end in reach:
            counts.update(reach[end])
        elif unit_of.get(end) not in (None, *NO_VOTE):
            counts[unit_of[end]] += 1
    reach[name] = counts
    for user in users[name]:
        waiting[user] -= loads[user].count(name)
        if waiting[user] == 0:
            ready.append(user)

for name in pending:
    unit = clear_majority(reach.get(name))
    if unit:
        unit_of[name] = unit
pending = [name for name in pending if name not in unit_of]
while pending:
    settled = {}
    for name in pending:
        unit = clear_majority(votes(drivers[name]))
        if unit:
            settled[name] = unit
    if not settled:
        break
    unit_of.update(settled)
    pending = [name for name in pending if name not in settled]
for name in pending:
    counts = reach.get(name) or {}
    if counts:
        most = max(counts.values())
        unit_of[name] = next(unit for unit in UNIT_NAMES if counts.get(unit) == most)
pending = [name for name in pending if name not in unit_of]
for name in pending:
    unit_of[name] = "other"


# COUNTS
table = collections.defaultdict(collections.Counter)
for name, (plain, master, box) in cells.items():
    unit = unit_of[name]
    if name in named and unit != "clock":
        kind = "named"
    elif unit == "clock":
        kind = "clock"
    elif REPAIR.match(plain):
        kind = "repair"
    else:
        kind = "logic"
    table[unit][kind] += 1
    table[unit]["total"] += 1

print(f"{'unit':8} {'named':>7} {'logic':>7} {'repair':>7} {'clock':>7} {'total':>7}")
for unit in UNIT_NAMES:
    row = table[unit]
    print(f"{unit:8} {row['named']:7} {row['logic']:7} {row['repair']:7} {row['clock']:7} {row['total']:7}")
print(f"{'all':8} {sum(row['total'] for row in table.values()):47}")

pin_table = collections.Counter((group, edge_of(x, y)) for _, group, x, y in pins)
for (group, edge), count in sorted(pin_table.items()):
    print(f"pins {group:8} {edge} {count}")

other_share = 100.0 * table["other"]["total"] / len(cells)
if other_share > args.max_other:
    fail(f"{table['other']['total']} cells ({other_share:.1f}%) are in no unit, above {args.max_other}%")


# DRAWING
drawing = Drawing("picture", 0.001)
layout = drawing.layout
top = drawing.top
shapes = drawing.shapes
text = drawing.text


die_height = die[3] - die[1]
tick = 0.025 * die_height
size = 0.022 * die_height

shapes("die", 0xFFFFFF, 0x111111, 2).insert(db.DBox(*die))
row_height = min(sizes[master][1] for master in set(masters.values()))
core = (micron(min(row[0] for row in rows)), micron(min(row[1] for row in rows)),
        micron(max(row[0] + row[2] * row[3] for row in rows)), micron(max(row[1] for row in rows)) + row_height)
shapes("core", 0xF2F2F2, 0x9A9A9A, 1).insert(db.DBox(*core))

for unit, _, colour in UNITS:
    shapes(unit, colour)
for group, _, _, colour, _ in PORT_GROUPS:
    shapes("pin " + group, colour)
shapes("macro", 0xFFFFFF, 0x111111, 2)
shapes("text", 0x111111)

for name, (plain, master, box) in cells.items():
    shapes(unit_of[name]).insert(db.DBox(*box))

for plain, box in sorted(macros.items()):
    shapes("macro").insert(db.DBox(*box))
    tall = box[3] - box[1] > 2 * (box[2] - box[0])
    text(MACROS[plain][0], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size, "center", rotate=tall)

# Groups that share an edge are drawn in bands, the largest next to the die, as their pins interleave.
bands = collections.defaultdict(collections.Counter)
for name, group, x, y in pins:
    bands[edge_of(x, y)][group] += 1
band_of = {(edge, group): index for edge, counts in bands.items()
           for index, (group, _) in enumerate(counts.most_common())}
half = 0.12
for name, group, x, y in pins:
    edge = edge_of(x, y)
    inner = band_of[edge, group] * tick * 1.15
    outer = inner + tick
    if edge == "W":
        mark = db.DBox(die[0] - outer, y - half, die[0] - inner, y + half)
    elif edge == "E":
        mark = db.DBox(die[2] + inner, y - half, die[2] + outer, y + half)
    elif edge == "S":
        mark = db.DBox(x - half, die[1] - outer, x + half, die[1] - inner)
    else:
        mark = db.DBox(x - half, die[3] + inner, x + half, die[3] + outer)
    shapes("pin " + group).insert(mark)
pin_depth = tick * (1.15 * (max(len(counts) for counts in bands.values()) - 1) + 1)


# LEGEND
line = 1.8 * size
swatch = 1.1 * size
pin_count = collections.Counter(group for _, group, _, _ in pins)
unit_entries = [(f"{description} ({table[unit]['total']})", unit) for unit, description, _ in UNITS
                if unit != "other" or table[unit]["total"]]
pin_entries = [(f"{description} ({pin_count[group]})", "pin " + group) for group, description, *_ in PORT_GROUPS]
columns = [
    ("Cells by unit", unit_entries[:1] + unit_entries[5:]),
    ("", unit_entries[1:5]),
    ("Pins by port group", pin_entries[:3]),
    ("", pin_entries[3:]),
]
x = die[0]
heading_y = die[1] - pin_depth - 1.6 * size
for heading, entries in columns:
    if heading:
        text(heading, x, heading_y, size)
    widest = 0
    for index, (description, key) in enumerate(entries):
        y = heading_y - (index + 1) * line
        shapes(key).insert(db.DBox(x, y - swatch / 2, x + 2 * swatch, y + swatch / 2))
        widest = max(widest, 2.5 * swatch + text(description, x + 2.5 * swatch, y, size))
    x += widest + 3 * size
note_y = heading_y - (max(len(entries) for _, entries in columns) + 1) * line
text("Unnamed logic and repair buffers take the unit of the cells they drive. Wires, fill and tap cells are left out.",
     die[0], note_y, 0.8 * size)
title = args.title or f"{design} {os.path.basename(args.def_file).removesuffix('.def')}"
text(title, die[0], die[3] + pin_depth + 1.6 * size, 1.3 * size)
text(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", die[2], die[3] + pin_depth + 1.6 * size, size, "right")


# RENDER
height = drawing.save(args.png_file, args.width, 0.02 * (die[2] - die[0]))
print(f"wrote {args.png_file}, {args.width} x {height} pixels")
