import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db

# View corner, sign-off's name for it and the variable with its Liberty files
CORNERS = {"ss": ("SS", "SLOW_LIB_FILES"), "ff": ("FF", "FAST_LIB_FILES")}

# Slack difference in ps allowed between the views and the routed block, per
# port and per group. The integration notes derive it.
TOLERANCE = 5.0

# The routed block's timing must repeat sign-off's own figures to this, in ps
AGREEMENT = 0.01

SESSION_SECONDS = 1800
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_readback.tcl")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}", flush=True)


class Unparsed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# TIMING SESSIONS

def session(side, corner, out, env):
    results = os.path.join(out, f"{side}_{corner}.tsv")
    log = os.path.join(out, f"{side}_{corner}.log")
    env = dict(os.environ, READBACK_SIDE=side, READBACK_CORNER=corner, READBACK_RESULTS=results, **env)
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT],
                                    env=env, stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, f"{side} {corner} timing did not end within {SESSION_SECONDS} s, see {log}"
    if status != 0:
        return None, f"{side} {corner} timing ended with status {status}, see {log}"
    print(f"{side} {corner} timing: {time.time() - start:.0f} s", flush=True)
    return results, None


def read_results(path):
    slacks = {}
    references = {}
    ungrouped = []
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "slack" and len(words) == 8:
                    group, port, check, slack, kind, end, start = words[1:]
                    if kind not in ("budget", "bound"):
                        raise ValueError(kind)
                    slacks[port, check] = {"group": group, "slack": float(slack), "kind": kind, "end": end, "start": start}
                elif words[0] == "untimed" and len(words) == 4:
                    slacks[words[2], words[3]] = {"group": words[1], "slack": None}
                elif words[0] == "reference" and len(words) == 6:
                    references[words[1]] = (words[2], *map(float, words[3:]))
                elif words[0] == "ungrouped" and len(words) == 2:
                    ungrouped.append(words[1])
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError(words[0])
            except ValueError:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
    if not ended:
        raise Unparsed(f"{path} ends early")
    return slacks, references, ungrouped


def read_signoff_timing(path):
    """Sign-off's slack at each output port and its reference registers, in ps."""
    outputs = {}
    references = {}
    words = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "slack":
                    side, role, port, slack, end, start = words[1:]
                    if side not in ("max", "min") or port not in ("0", "1"):
                        raise ValueError
                    if port == "1":
                        outputs[end, "setup" if side == "max" else "hold"] = float(slack) * 1000
                elif words[0] == "reference":
                    clock, pin, arrival = words[1:]
                    references[clock] = (pin, float(arrival) * 1000)
            except ValueError:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
    if words != ["end"]:
        raise Unparsed(f"{path} ends early")
    if not outputs or not references:
        raise Unparsed(f"{path} holds no output slacks or no reference registers")
    return outputs, references


def signoff_libraries(corner, signoff):
    # Sign-off times with its own copies of some kit files, kept under liberty/ by their full path
    libraries = []
    for path in os.environ[CORNERS[corner][1]].split():
        copy = os.path.join(signoff, "liberty", path.lstrip("/"))
        libraries.append(copy if os.path.exists(copy) else path)
    return libraries


def check_reference(corner, flat, signoff_outputs, signoff_references, flat_references):
    for clock, (pin, arrival) in signoff_references.items():
        if clock not in flat_references:
            fail(f"{corner} reference: the routed block has no reference register for {clock}")
        elif flat_references[clock][0] != pin or abs(flat_references[clock][1] - arrival) > AGREEMENT:
            fail(f"{corner} reference: {clock} counts from {flat_references[clock][0]} at {flat_references[clock][1]:.3f} ps, "
                 f"sign-off from {pin} at {arrival:.3f} ps")
    worst = 0.0
    for key, slack in signoff_outputs.items():
        mine = flat.get(key)
        if mine is None or mine["slack"] is None:
            fail(f"{corner} reference: {key[0]} {key[1]} is timed by sign-off and not by the readback")
            continue
        worst = max(worst, abs(mine["slack"] - slack))
    if worst > AGREEMENT:
        fail(f"{corner} reference: the routed block's output slacks differ from sign-off's by up to {worst:.3f} ps")
    print(f"{corner} reference: {len(signoff_outputs)} output slacks as sign-off has them (within {worst:.4f} ps), "
          + ", ".join(f"{clock} from {pin} at {early:.1f}/{late:.1f} ps early/late"
                      for clock, (pin, mean, early, late) in sorted(flat_references.items())), flush=True)


# TIMING COMPARISON

def compare_timing(views, flat, corner):
    """Judges each port's presence and slack, and returns the worst slack of each group on both sides."""
    groups = {}
    for side, slacks in (("views", views), ("flat", flat)):
        for (port, check), result in slacks.items():
            entry = groups.setdefault((result["group"], check), {"ports": set(), "views": {}, "flat": {}})
            entry["ports"].add(port)
            entry[side][port] = result
    table = {}
    for (group, check), entry in groups.items():
        missing = []
        beyond = []
        for port in sorted(entry["ports"]):
            view = entry["views"].get(port, {}).get("slack")
            block = entry["flat"].get(port, {}).get("slack")
            if (view is None) != (block is None):
                where = "the routed block" if block is not None else "the views"
                missing.append(f"{port} {check} is timed only in {where}")
            elif view is not None and entry["flat"][port]["kind"] == "budget" and abs(view - block) > TOLERANCE:
                beyond.append((abs(view - block), port, view - block))
        for text in missing[:5]:
            fail(f"{corner} timing: {text}")
        if len(missing) > 5:
            fail(f"{corner} timing: {len(missing) - 5} more ports of {group} are timed on one side only")
        if beyond:
            beyond.sort(reverse=True)
            fail(f"{corner} timing: {len(beyond)} of {len(entry['ports'])} {group} ports differ in {check} by more than "
                 f"{TOLERANCE:g} ps, most {beyond[0][1]} by {beyond[0][2]:+.2f} ps")

        def worst(side):
            timed = [(result["slack"], port) for port, result in entry[side].items() if result["slack"] is not None]
            return min(timed) if timed else None

        table[group, check] = (worst("views"), worst("flat"), entry["flat"])
    return table


def judge_groups(tables):
    print()
    print(f"Worst slack per port group in ps, functional mode, views against the routed block (tolerance {TOLERANCE:g} ps)")
    header = f"{'group':14} {'check':6}"
    for corner in tables:
        header += f" {corner + ' views':>11} {corner + ' flat':>11} {'diff':>7}"
    print(header)
    keys = []
    for table in tables.values():
        keys += [key for key in table if key not in keys]
    problems = []
    for group, check in keys:
        line = f"{group:14} {check:6}"
        notes = []
        for corner, table in tables.items():
            if (group, check) not in table:
                problems.append(f"{corner} timing: group {group} has no {check} result on either side")
                line += f" {'-':>11} {'-':>11} {'-':>7}"
                continue
            view, block, flat = table[group, check]
            if view is None and block is None:
                line += f" {'untimed':>11} {'untimed':>11} {'':>7}"
                continue
            if view is None or block is None:
                problems.append(f"{corner} timing: group {group} {check} is timed only in "
                                f"{'the routed block' if view is None else 'the views'}")
                line += f" {'-' if view is None else format(view[0], '.2f'):>11} {'-' if block is None else format(block[0], '.2f'):>11} {'':>7}"
                continue
            difference = view[0] - block[0]
            line += f" {view[0]:11.2f} {block[0]:11.2f} {difference:+7.2f}"
            if flat[block[1]]["kind"] == "bound":
                notes.append(f"{corner} bound, not judged")
            elif abs(difference) > TOLERANCE:
                notes.append(f"{corner} beyond")
                problems.append(f"{corner} timing: group {group} {check} reads {view[0]:.2f} ps from the views and "
                                f"{block[0]:.2f} ps in the routed block")
        print(line + ("  " + ", ".join(notes) if notes else ""))
    print()
    for text in problems:
        fail(text)


# ABSTRACT AGAINST LAYOUT

def tokens(text):
    return re.sub(r"#[^\n]*", "", text).split()


def microns(word, units):
    value = float(word) * units
    if abs(value - round(value)) > 1e-6:
        raise ValueError(f"{word} is off the {1 / units:g} um grid")
    return round(value)


def read_lef(path, units):
    words = tokens(open(path).read())
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    def shapes():
        nonlocal position
        found = []
        layer = None
        while True:
            word = words[position]
            if word == "END":
                position += 1
                return found
            parts = statement()
            if parts[0] == "LAYER":
                layer = parts[1]
            elif parts[0] == "RECT":
                values = parts[3:] if parts[1] == "MASK" else parts[1:]
                x1, y1, x2, y2 = (microns(value, units) for value in values)
                found.append((layer, db.Box(x1, y1, x2, y2)))
            else:
                raise Unparsed(f"{path}: {' '.join(parts)}")

    macro = None
    while position < len(words):
        word = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            position = words.index("END", position) + 2
        elif word == "END" and words[position + 1] == "LIBRARY":
            position += 2
        elif word == "MACRO":
            if macro is not None:
                raise Unparsed(f"{path} holds more than one macro")
            macro = {"name": words[position + 1], "pins": {}, "obstructions": []}
            position += 2
            while words[position] != "END":
                if words[position] == "PIN":
                    name = words[position + 1]
                    position += 2
                    pin = {"shapes": []}
                    while words[position] != "END":
                        if words[position] == "PORT":
                            position += 1
                            pin["shapes"] += shapes()
                        else:
                            parts = statement()
                            if parts[0] in ("DIRECTION", "USE", "SHAPE"):
                                pin[parts[0].lower()] = parts[1]
                            elif not parts[0].startswith("ANTENNA"):
                                raise Unparsed(f"{path}: {' '.join(parts)}")
                    position += 2
                    macro["pins"][name] = pin
                elif words[position] == "OBS":
                    position += 1
                    macro["obstructions"] += shapes()
                else:
                    parts = statement()
                    if parts[0] == "SIZE":
                        macro["size"] = (microns(parts[1], units), microns(parts[3], units))
                    elif parts[0] in ("FOREIGN", "ORIGIN"):
                        if any(float(value) != 0 for value in parts[-2:]):
                            raise Unparsed(f"{path}: {' '.join(parts)} moves the macro's origin")
                    elif parts[0] not in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                        raise Unparsed(f"{path}: {' '.join(parts)}")
            position += 2
        else:
            raise Unparsed(f"{path}: {' '.join(words[position:position + 4])}")
    if macro is None or "size" not in macro:
        raise Unparsed(f"{path} holds no macro with a size")
    return macro


ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}


def read_def_pins(path):
    units = None
    die = None
    text = []
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(words[index + 1]), int(words[index + 2])) for index in range(len(words)) if words[index] == "("]
                if len(points) != 2:
                    raise Unparsed(f"{path}: {line.strip()}")
                die = db.Box(*points[0], *points[1])
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not inside:
        raise Unparsed(f"{path} has no units, die area or pins")

    pins = {}
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: {' '.join(words[:6])}")
        pin = {"shapes": []}
        ports = [[]]
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise Unparsed(f"{path}: pin {words[1]} at '{' '.join(words[position:position + 4])}'")
            key = words[position + 1]
            position += 2
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[position]
                position += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                if ports[-1]:
                    ports.append([])
            elif key == "LAYER":
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                x1, y1, x2, y2 = (int(words[index]) for index in (position + 1, position + 2, position + 5, position + 6))
                ports[-1].append(("shape", layer, db.Box(x1, y1, x2, y2)))
                position += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[position + 1]), int(words[position + 2])
                ports[-1].append(("place", db.Trans(ORIENTATIONS[words[position + 4]], x, y)))
                position += 5
            else:
                raise Unparsed(f"{path}: pin {words[1]} has '+ {key}'")
        for port in ports:
            places = [item[1] for item in port if item[0] == "place"]
            if len(places) != 1:
                raise Unparsed(f"{path}: a port of pin {words[1]} is placed {len(places)} times")
            pin["shapes"] += [(item[1], item[2].transformed(places[0])) for item in port if item[0] == "shape"]
        pins[words[1]] = pin
    return units, die, pins


def edge(box, die):
    sides = [name for name, touches in (("west", box.left == die.left), ("east", box.right == die.right),
                                        ("south", box.bottom == die.bottom), ("north", box.top == die.top)) if touches]
    return "/".join(sides) or "inside"


def describe(shapes, die, units):
    return "; ".join(f"{layer} {edge(box, die)} ({box.left / units:g}, {box.bottom / units:g}) to "
                     f"({box.right / units:g}, {box.top / units:g})" for layer, box in shapes)


def routing_layers(path):
    return re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", open(path).read(), re.MULTILINE)


def compare_abstract(lef_path, def_path):
    units, die, layout_pins = read_def_pins(def_path)
    abstract = read_lef(lef_path, units)
    name = os.environ["DESIGN_NAME"]
    if abstract["name"] != name:
        fail(f"abstract: the macro is {abstract['name']}, not {name}")

    # OUTLINE
    width, height = abstract["size"]
    if (die.left, die.bottom, die.right, die.top) != (0, 0, width, height):
        fail(f"outline: the abstract is {width / units:g} x {height / units:g} um, the layout's die "
             f"({die.left / units:g}, {die.bottom / units:g}) to ({die.right / units:g}, {die.top / units:g})")
    else:
        print(f"outline: {width / units:g} x {height / units:g} um in both")

    # PINS
    # Both come from the same database, so every shape must match to the unit.
    for pin in sorted(set(layout_pins) - set(abstract["pins"])):
        fail(f"pins: {pin} is in the layout and not in the abstract")
    for pin in sorted(set(abstract["pins"]) - set(layout_pins)):
        fail(f"pins: {pin} is in the abstract and not in the layout")
    matched = 0
    placement = {}
    for pin in sorted(set(abstract["pins"]) & set(layout_pins)):
        drawn = sorted(abstract["pins"][pin]["shapes"], key=lambda shape: (shape[0], shape[1].left, shape[1].bottom))
        placed = sorted(layout_pins[pin]["shapes"], key=lambda shape: (shape[0], shape[1].left, shape[1].bottom))
        directions = abstract["pins"][pin].get("direction"), layout_pins[pin].get("direction")
        if [(layer, str(box)) for layer, box in drawn] != [(layer, str(box)) for layer, box in placed]:
            fail(f"pins: {pin} lies at {describe(placed, die, units)} in the layout and at "
                 f"{describe(drawn, die, units)} in the abstract")
        elif directions[0] != directions[1]:
            fail(f"pins: {pin} is {directions[1]} in the layout and {directions[0]} in the abstract")
        else:
            matched += 1
            key = (drawn[0][0], edge(drawn[0][1], die)) if drawn else ("no shape", "")
            placement[key] = placement.get(key, 0) + 1
    print(f"pins: {matched} of {len(layout_pins)} layout pins match the abstract in layer, edge, position and direction ("
          + ", ".join(f"{count} {layer} {side}" for (layer, side), count in sorted(placement.items())) + ")")

    # OBSTRUCTIONS
    # Wires, special wires, vias and the metal of cells and macros as their LEF views draw it
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
    config.macro_resolution_mode = 1
    for setting in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
                    "produce_lef_pins", "produce_obstructions"):
        setattr(config, setting, True)
    for setting in ("produce_blockages", "produce_cell_outlines", "produce_regions", "produce_placement_blockages",
                    "produce_labels", "produce_lef_labels", "produce_net_names", "produce_inst_names"):
        setattr(config, setting, False)
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    scale = layout.dbu * units
    if abs(scale - 1) > 1e-9:
        fail(f"obstructions: the layout reads at {layout.dbu} um per unit, the DEF at {1 / units} um")
        return

    covered = []
    for layer in routing_layers(os.environ["TECH_LEF"]):
        metal = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).name.split(".")[0] == layer:
                metal.insert(top.begin_shapes_rec(index))
        if metal.is_empty():
            continue
        cover = db.Region()
        for shape_layer, box in abstract["obstructions"] + [shape for pin in abstract["pins"].values() for shape in pin["shapes"]]:
            if shape_layer == layer:
                cover.insert(box)
        outside = metal - cover
        if outside.is_empty():
            covered.append(layer)
        else:
            bounds = outside.bbox()
            fail(f"obstructions: {outside.area() / units ** 2:.3f} um2 of the layout's {layer} lies outside the abstract's "
                 f"obstructions and pins, within ({bounds.left / units:g}, {bounds.bottom / units:g}) to "
                 f"({bounds.right / units:g}, {bounds.top / units:g})")
    print(f"obstructions: the abstract covers all metal of the layout on {', '.join(covered) or 'no layer'}", flush=True)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Hand-off views read back against the routed block")
    parser.add_argument("--view", required=True, help="path and stem of the views, as VIEW in the Makefile")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the final stage")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same build")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", help="folder of an earlier run whose routed-block timing is taken over")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()

    needed = [arguments.view + ".lef", arguments.layout, arguments.sdc, os.path.join(arguments.signoff, "report.json")]
    needed += [f"{arguments.view}_{corner}.lib" for corner in CORNERS]
    if not arguments.flat:
        needed.append(os.path.join(arguments.signoff, "layout", "final.odb"))
        needed += [os.path.join(arguments.signoff, "parasitics", f"{name}.spef") for name, _ in CORNERS.values()]
    needed += [os.path.join(arguments.signoff, "timing", "func", name, "sta.tsv") for name, _ in CORNERS.values()]
    missing = [path for path in needed if not os.path.isfile(path)]
    unset = [name for name in ["DESIGN_NAME", "TECH_LEF", "SC_LEF"] + [variable for _, variable in CORNERS.values()]
             if not os.environ.get(name)]
    if missing or unset:
        for path in missing:
            fail(f"inputs: {path} is missing")
        for name in unset:
            fail(f"inputs: {name} is not set")
        print(f"VIEW READBACK FAIL: {len(failures)} problems")
        return 1

    # Sign-off's report must be of this layout
    report = json.load(open(os.path.join(arguments.signoff, "report.json")))
    digests = [digest for path, digest in report.get("inputs", {}).items()
               if os.path.basename(path) == os.path.basename(arguments.layout)]
    if not digests:
        fail(f"inputs: sign-off's report names no {os.path.basename(arguments.layout)}")
    elif digests[0] != sha256(arguments.layout):
        fail(f"inputs: sign-off ran on another {os.path.basename(arguments.layout)} than {arguments.layout}")

    # The routed block at each corner, beside the abstract's comparison
    flat_results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads - 1)) as pool:
        jobs = {}
        for corner, (name, _) in CORNERS.items():
            if arguments.flat:
                flat_results[corner] = os.path.join(arguments.flat, f"flat_{corner}.tsv")
                continue
            env = {"READBACK_DB": os.path.join(arguments.signoff, "layout", "final.odb"),
                   "READBACK_SPEF": os.path.join(arguments.signoff, "parasitics", f"{name}.spef"),
                   "READBACK_LIBS": " ".join(signoff_libraries(corner, arguments.signoff)),
                   "READBACK_SDC": os.path.abspath(arguments.sdc)}
            jobs[corner] = pool.submit(session, "flat", corner, arguments.out, env)
        try:
            compare_abstract(arguments.view + ".lef", arguments.layout)
        except (Unparsed, ValueError, IndexError, KeyError, OSError, RuntimeError) as error:
            fail(f"abstract: cannot read {error}")
        for corner, job in jobs.items():
            flat_results[corner], problem = job.result()
            if problem:
                fail(problem)

    tables = {}
    for corner, (name, libraries) in CORNERS.items():
        if not flat_results.get(corner):
            continue
        try:
            flat, references, ungrouped = read_results(flat_results[corner])
            signoff_outputs, signoff_references = read_signoff_timing(
                os.path.join(arguments.signoff, "timing", "func", name, "sta.tsv"))
        except (Unparsed, OSError) as error:
            fail(f"{corner} timing: cannot read {error}")
            continue
        for port in ungrouped:
            fail(f"{corner} timing: {port} is in no port group")
        check_reference(corner, flat, signoff_outputs, signoff_references, references)

        # The views under the top, with the budgets moved by the reference registers' arrivals
        latency = " ".join(f"{clock} {{{early} {late}}}" for clock, (_, _, early, late) in references.items())
        env = {"VIEW": os.path.abspath(arguments.view), "READBACK_LIBS": os.environ[libraries],
               "READBACK_SDC": os.path.abspath(arguments.sdc), "READBACK_LATENCY": latency}
        results, problem = session("views", corner, arguments.out, env)
        if problem:
            fail(problem)
            continue
        try:
            views, _, ungrouped = read_results(results)
        except (Unparsed, OSError) as error:
            fail(f"{corner} timing: cannot read {error}")
            continue
        for port in ungrouped:
            fail(f"{corner} timing: {port} of the abstract is in no port group")
        tables[corner] = compare_timing(views, flat, corner)

    if tables:
        judge_groups(tables)
    print(f"view readback: {time.time() - start:.0f} s")
    if failures:
        print(f"VIEW READBACK FAIL: {len(failures)} problems")
        return 1
    print("VIEW READBACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
