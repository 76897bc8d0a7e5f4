import re
import sys

# Placed standard cells of the final layout against the planned size. Taps,
# end caps, fillers and decaps are not counted, nor are the macros. One lane
# is about a fifth of the cells, so a band of 10% shows a lost or a
# duplicated lane.
TARGET = 26000
BAND = 0.10
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x128", "fakeregfile_64x64")


def placed_cells(def_file):
    count = 0
    in_components = False
    ended = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                if not NOT_COUNTED.match(master) and master not in MACROS:
                    count += 1
    if not (in_components and ended):
        raise SystemExit(f"size check: no complete COMPONENTS section in {def_file}")
    return count


def main(def_file):
    count = placed_cells(def_file)
    low = TARGET * (1 - BAND)
    high = TARGET * (1 + BAND)
    print(f"Placed cells: {count}, planned about {TARGET} ({low:.0f} to {high:.0f})")
    if low <= count <= high:
        print("size check: met")
        return 0
    print("size check: missed")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
