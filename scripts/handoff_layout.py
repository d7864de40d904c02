#!/usr/bin/env python3
# Hand-off LEF and GDS read back in KLayout

import argparse
import re
import sys

import klayout.db as db

DIEAREA = (235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
# every view is compared on this grid (um)
GRID = 0.00025


def log(message):
    print(f"handoff-check: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def read(path, technology, lefs=()):
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(lefs)
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    return layout


def only_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0]


def region(layout, cell, layer):
    """Shapes of a layer of the cell itself, on the common grid."""
    index = layout.find_layer(*layer)
    found = db.Region()
    if index is None:
        return found
    for shape in cell.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            found.insert(shape.dpolygon.to_itype(GRID))
    return found.merged()


def labels(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return []
    return [(shape.text_string, shape.dtext.x, shape.dtext.y)
            for shape in cell.shapes(index).each() if shape.is_text()]


def summary(layout, cell):
    """Outline, pin shapes and pin labels of a cell, by metal layer."""
    metals = {info.layer for info in (layout.get_info(index) for index in layout.layer_indexes())
              if info.datatype in (PIN_DATATYPE, LABEL_DATATYPE)}
    pins = {metal: region(layout, cell, (metal, PIN_DATATYPE)) for metal in metals}
    names = {metal: labels(layout, cell, (metal, LABEL_DATATYPE)) for metal in metals}
    return {"outline": region(layout, cell, DIEAREA).bbox().to_dtype(GRID),
            "pins": {metal: shapes for metal, shapes in pins.items() if not shapes.is_empty()},
            "labels": {metal: found for metal, found in names.items() if found}}


def compare(view, reference, name):
    """Fail unless the view has the reference's outline, pin shapes and labelled pins."""
    if view["outline"] != reference["outline"]:
        fail(f"{name} outline {view['outline']} differs from {reference['outline']}")
    if set(view["pins"]) != set(reference["pins"]):
        fail(f"{name} has pins on layers {sorted(view['pins'])}, not {sorted(reference['pins'])}")
    for metal, shapes in reference["pins"].items():
        extra = view["pins"][metal] - shapes
        missing = shapes - view["pins"][metal]
        if not extra.is_empty() or not missing.is_empty():
            fail(f"{name} pin shapes on layer {metal} differ: {missing.count()} missing, {extra.count()} extra")
    count = 0
    for metal, found in reference["labels"].items():
        if sorted(text for text, _, _ in view["labels"].get(metal, [])) != sorted(text for text, _, _ in found):
            fail(f"{name} pin names on layer {metal} differ")
        # each label must sit on a shape that carries the same name in the reference
        shapes = reference["pins"][metal]
        owners = {}
        for text, x, y in found:
            owners.setdefault(text, db.Region()).insert(shapes.interacting(point(x, y)))
        for text, x, y in view["labels"].get(metal, []):
            if owners[text].interacting(point(x, y)).is_empty():
                fail(f"{name} pin {text} is labelled off its shape at ({x:.3f}, {y:.3f})")
            count += 1
    return count


def point(x, y):
    return db.Region(db.DBox(x - GRID, y - GRID, x + GRID, y + GRID).to_itype(GRID))


def stub_ports(path):
    """Bit names of the ports of a Verilog stub."""
    ports = []
    text = open(path).read()
    for width, names in re.findall(r"\b(?:input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([\w\s,]+?)\s*[,)]", text):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports += [f"{port}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            elif port:
                ports.append(port)
    return ports


def check_level(args, technology):
    log(f"{args.top}: {args.def_file} as the reference outline and pins")
    placed = read(args.def_file, technology, [args.tech_lef])
    reference = summary(placed, only_top(placed, args.def_file))
    if reference["outline"].empty() or not reference["pins"]:
        fail(f"{args.def_file} gives no outline or no pins")

    abstract = read(args.lef, technology, [args.tech_lef])
    cell = abstract.cell(args.top)
    if cell is None:
        fail(f"{args.lef} has no macro {args.top}")
    count = compare(summary(abstract, cell), reference, args.lef)
    log(f"{args.top}: LEF outline {reference['outline']} um and {count} pin labels match the DEF")

    stream = db.Layout()
    try:
        stream.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} does not read: {error}")
    top = only_top(stream, args.gds)
    if top.name != args.top:
        fail(f"{args.gds} has top cell {top.name}, not {args.top}")
    count = compare(summary(stream, top), reference, args.gds)
    log(f"{args.top}: GDS outline and {count} pin labels match the DEF")


def check_macro(args, technology):
    abstract = read(args.lef, technology, [args.tech_lef])
    cell = abstract.cell(args.top)
    if cell is None:
        fail(f"{args.lef} has no macro {args.top}")
    view = summary(abstract, cell)
    outline = view["outline"]
    names = sorted(text for found in view["labels"].values() for text, _, _ in found)
    expected = sorted(stub_ports(args.stub) + args.supplies)
    if names != expected:
        fail(f"{args.lef} pins {sorted(set(names) ^ set(expected))} differ from the stub and supplies")
    for metal, shapes in view["pins"].items():
        if not (shapes - db.Region(outline.to_itype(GRID))).is_empty():
            fail(f"{args.lef} has pin shapes on layer {metal} outside its outline")
    for path in args.lib:
        area = re.search(rf"cell\s*\(\s*\"?{args.top}\"?\s*\)\s*{{\s*area\s*:\s*([\d.]+)", open(path).read())
        if not area or abs(float(area.group(1)) - outline.area()) > 1e-6:
            fail(f"{path} area {area.group(1) if area else 'missing'} differs from the LEF outline {outline.area():g} um2")
    log(f"{args.top}: LEF outline {outline} um matches {len(args.lib)} Liberty areas, "
        f"{len(names)} pins match the stub and supplies")


def main():
    parser = argparse.ArgumentParser(description="Read hand-off LEF and GDS views back in KLayout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", help="routed level, the reference")
    parser.add_argument("--gds")
    parser.add_argument("--stub", help="Verilog stub of a black box")
    parser.add_argument("--supplies", nargs="*", default=[])
    parser.add_argument("--lib", nargs="*", default=[])
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.technology)
    if args.def_file and args.gds:
        check_level(args, technology)
    elif args.stub:
        check_macro(args, technology)
    else:
        fail("give --def and --gds for a level, or --stub for a black box")
    log(f"{args.top} layout views pass")


main()
