import os
import re
import sys

import klayout.db as db


def environment_list(name):
    return os.environ.get(name, "").split()


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


def main(def_file, gds_file):
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH_FILE"])
    options = technology.load_layout_options
    lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + environment_list("ADDITIONAL_LEFS")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

    # Design from the DEF, with the cells' LEF views standing in
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"Read {def_file}: top cell {top.name}, {top.child_instances()} instances")

    # Cell views from the kit's GDS replace the LEF views. Via cells stay.
    macros = set()
    for path in lef_files:
        macros |= lef_macros(path)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in environment_list("GDS_FILES"):
        layout.read(path)
        print(f"Merged {path}")

    # A cell that is still empty has no GDS. Only the abstract macros may.
    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        print(f"Error: no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    # The design's tree alone, without cells of the kit's files that it does not use
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top.name).copy_tree(top)
    stream.write(gds_file)
    print(f"Wrote {gds_file}: {stream.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
