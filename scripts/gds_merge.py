# GDS merge from the final DEF

import re
import sys

import pya


def setting(name):
    value = globals().get(name)
    if not value:
        print(f"gds merge: -rd {name}=... is missing")
        sys.exit(1)
    return value


def main():
    def_file = setting("def_file")
    out_file = setting("out_file")
    top = setting("top")
    allowed_empty = re.compile(setting("black_boxes"))

    # Read the DEF with the platform's layer map and the LEFs named here
    technology = pya.Technology()
    technology.load(setting("tech_file"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = setting("lef_files").split()
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    design = layout.cell(top)
    if design is None:
        print(f"gds merge: no cell {top} in {def_file}")
        return 1
    print(f"gds merge: read {def_file}, {design.child_instances()} instances in {top}")

    # Empty every cell but the design and its vias, then fill them from the cell layouts
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for stream in setting("gds_files").split():
        layout.read(stream)
        print(f"gds merge: read {stream}")

    # Keep the design's tree alone
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(design)
    errors = 0
    black = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed_empty.fullmatch(cell.name):
                black.append(cell.name)
            else:
                print(f"gds merge: ERROR: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"gds merge: ERROR: cell {cell.name} is not instantiated")
            errors += 1
    print(f"gds merge: {merged.cells()} cells, black boxes: {', '.join(black) or 'none'}")
    if errors:
        print(f"gds merge: FAIL, {errors} cells have no layout or no parent")
        return 1

    merged.write(out_file)
    print(f"gds merge: wrote {out_file}")
    return 0


sys.exit(main())
