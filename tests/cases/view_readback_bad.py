import os
import re
import sys

SUFFIXES = (".lef", "_ss.lib", "_ff.lib")


def move_pin(text, pin, distance):
    block = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
    if not block:
        raise SystemExit(f"the abstract has no pin {pin}")

    def shifted(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
        return f"RECT  {x1:g} {y1 + distance:g} {x2:g} {y2 + distance:g} ;"

    body, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shifted, block.group(1))
    if count != 1:
        raise SystemExit(f"pin {pin} has {count} shapes, not one")
    return text[:block.start(1)] + body + text[block.end(1):]


def remove_obstruction(text, layer):
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.MULTILINE | re.DOTALL)
    if not obstructions:
        raise SystemExit("the abstract has no obstructions")
    body, count = re.subn(rf"^\s*LAYER {layer} ;\n(\s*RECT [^\n]*\n)+", "", obstructions.group(1), flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"the abstract has {count} obstructions on {layer}")
    return text[:obstructions.start(1)] + body + text[obstructions.end(1):]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("a Liberty group is not closed")


def remove_arc(text, pin, timing_type):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"the model has no pin {pin}")
    end = group_end(text, start)
    removed = []
    for match in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        arc_start = start + match.start()
        arc_end = group_end(text, arc_start)
        if re.search(rf"timing_type : {timing_type};", text[arc_start:arc_end]):
            removed.append((arc_start, arc_end))
    if len(removed) != 1:
        raise SystemExit(f"pin {pin} has {len(removed)} {timing_type} arcs, not one")
    arc_start, arc_end = removed[0]
    return text[:arc_start] + text[arc_end:]


def write_case(view, out, case, changes):
    folder = os.path.join(out, case)
    os.makedirs(folder, exist_ok=True)
    stem = os.path.basename(view)
    for suffix in SUFFIXES:
        target = os.path.join(folder, stem + suffix)
        if os.path.lexists(target):
            os.remove(target)
        if suffix in changes:
            with open(view + suffix) as source:
                text = changes[suffix](source.read())
            with open(target, "w") as copy:
                copy.write(text)
        else:
            os.symlink(os.path.abspath(view + suffix), target)
    print(f"{case}: {os.path.join(folder, stem)}")


# Each case goes to OUT/CASE/ under the views' own names, with the files that
# it leaves alone linked
def main(view, out):
    write_case(view, out, "pin_moved", {".lef": lambda text: move_pin(text, "fill_key[3]", 0.96)})
    write_case(view, out, "arc_removed", {"_ss.lib": lambda text: remove_arc(text, "ring_in_data[5]", "hold_rising")})
    write_case(view, out, "obstruction_removed", {".lef": lambda text: remove_obstruction(text, "M3")})


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: view_readback_bad.py VIEW OUT (VIEW is the views' path and stem)")
    main(*sys.argv[1:])
