# GDS stream of a routed level

import re
import sys

import pya


def log(message):
    print(f"stream: {message}", flush=True)


def fail(message):
    print(f"stream: error: {message}", flush=True)
    sys.exit(1)


def words(name):
    return [word for word in globals().get(name, "").split() if word]


def cell_names(path):
    layout = pya.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    for name in ("def", "out", "tech", "lefs", "gds"):
        if name not in globals():
            fail(f"no -rd {name}")
    # KLayout takes a relative LEF path from the DEF's folder, and makes an empty cell for what it misses.
    relative = [path for path in words("lefs") + words("gds") + words("blocks") if not path.startswith("/")]
    if relative:
        fail(f"paths must be absolute: {relative[:3]}")
    cell_gds = words("gds")
    block_gds = words("blocks")
    black_boxes = [re.compile(pattern) for pattern in words("black_boxes")]

    # read the DEF with the platform's layer map and the LEF files by full path
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = words("lefs")
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(globals()["def"], options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells after reading the DEF")
    top = tops[0]
    placed = {layout.cell(index).name for index in top.called_cells()}
    log(f"{top.name}: {top.child_instances()} instances of {len(placed)} cells from the DEF")

    # A hardened block brings copies of the standard cells and of its own vias.
    # Its standard cells are read again below from the platform, so only a via
    # of the same name and another shape would be wrong.
    platform_cells = set()
    for path in cell_gds:
        platform_cells |= cell_names(path)
    for path in block_gds:
        block = pya.Layout()
        block.read(path)
        block_tops = {cell.name for cell in block.top_cells()}
        clashes = [cell.name for cell in block.each_cell()
                   if cell.name not in platform_cells and cell.name not in block_tops
                   and layout.has_cell(cell.name) and layout.cell(cell.name).bbox() != cell.bbox()]
        if clashes:
            fail(f"{path} has cells of other shapes under names of this level: {clashes[:5]}")

    # the layouts of blocks and cells take the place of their LEF views
    overwrite = pya.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in block_gds + cell_gds:
        layout.read(path, overwrite)
        log(f"read {path}")

    # drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # every placed macro of the LEF files needs a layout, but for the black boxes
    macros = set()
    for path in words("lefs"):
        macros |= set(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    with_layout = set(platform_cells)
    for path in block_gds:
        with_layout |= cell_names(path)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used & macros if name not in with_layout
                     and not any(pattern.fullmatch(name) for pattern in black_boxes))
    if missing:
        fail(f"cells without a layout: {missing[:8]}")
    kept = sorted(name for name in used & macros if name not in with_layout)
    if kept:
        log(f"black boxes, empty: {', '.join(kept)}")

    layout.write(out)
    log(f"wrote {out}: {top.child_instances()} instances, {layout.cells()} cells")


main()
