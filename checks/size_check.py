import re
import sys

# Placed cells of the final layout against the specification's size target. Taps, end caps,
# fillers and decaps are not counted, nor are the macros. A miss that signoff/pending lists
# under the key placed_cells is reported as open and does not fail the check.
TARGET = 50000
BAND = 0.10
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x128", "fakeregfile_64x64")


def placed_cells(def_file):
    count = 0
    in_components = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                if not NOT_COUNTED.match(master) and master not in MACROS:
                    count += 1
    if not in_components:
        raise SystemExit(f"size check: no COMPONENTS section in {def_file}")
    return count


def listed_as_open(pending_file):
    try:
        with open(pending_file) as rows:
            return any(row.split()[:1] == ["placed_cells"] for row in rows)
    except FileNotFoundError:
        return False


def main(def_file, pending_file):
    count = placed_cells(def_file)
    low = TARGET * (1 - BAND)
    high = TARGET * (1 + BAND)
    print(f"Placed cells: {count}, target about {TARGET} ({low:.0f} to {high:.0f})")
    if low <= count <= high:
        print("size check: met")
        return 0
    if listed_as_open(pending_file):
        print("size check: missed, open in signoff/pending under placed_cells")
        return 0
    print("size check: missed")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
