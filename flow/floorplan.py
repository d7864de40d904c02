#!/usr/bin/env python3
# Floorplan derivation for the engine and the top

import argparse
import json
import math
import re
import sys

# process grid (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
PIN_LENGTH = 0.192
PIN_WIDTH = 0.024

# engine targets
UTILIZATION = 0.54
BANK_MASTER = "fakeram_256x128"
PIN_TRACKS = 2
PIN_CLEARANCE = 2.0
TAP_DISTANCE = 20.0
PLACEMENT_GROWTH = 1.04

# Width of the engine's outline at RTL freeze. The outline stays, so that a
# later netlist drops into the top's place, and the width that the target
# utilization would give is only reported.
ENGINE_WIDTH = 81.216

# top targets
ASPECT = 1.5
CHANNEL = 12.0
MARGIN = 5.0
TABLE_MASTER = "fakeram7_2048x39"
TABLE_CLEARANCE = 10.0
SENSOR_MASTER = "pvt_sensor"
SENSOR_HALO = 5.0
BUMP_PITCH = 50.0
BUMP_PAD = 16.0

# M5 supply straps of the top grid (flow/tmu_pdn.tcl): a VDD and a VSS strap
# from each offset, every pitch, which the M5 pins on the north and south edges keep clear of
STRAP_OFFSET = 0.3
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 5.4
STRAP_CLEARANCE = 0.1

# top pin sides by port prefix
SIDES = [("hdr_", "west"), ("clk", "west"), ("post_", "north"), ("res_", "east"),
         ("apb_", "south"), ("rst_n", "south"), ("scan_", "south")]


def log(message):
    print(f"floorplan: {message}", flush=True)


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def um(value):
    return round(value, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        fail(f"module {top} not found in {path}")
    body = found.group(1)

    # collect port bits in declaration order
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
            body, re.M):
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if width:
                high, low = [int(v) for v in re.findall(r"\d+", width)]
                step = -1 if high >= low else 1
                bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                bits.reverse()
            else:
                bits = [name]
            ports.append({"name": name, "direction": direction, "bits": bits})

    # count instances by master
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return ports, masters


def cell_area(masters, sizes, macro_names):
    logic = 0.0
    flops = 0
    scan_delta = 0.0
    macros = {}
    for master, count in masters.items():
        if master not in sizes:
            fail(f"no LEF size for master {master}")
        width, height = sizes[master]
        if master in macro_names:
            macros[master] = count
            continue
        logic += count * width * height
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        if drive:
            scan = f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}"
            if scan not in sizes:
                fail(f"no scan equivalent {scan} for {master}")
            flops += count
            scan_delta += count * (sizes[scan][0] - width) * sizes[scan][1]
    return logic, flops, scan_delta, macros


def pin(name, layer, x, y, side):
    # pin shapes stay inside the die, their centre half a length in from the edge
    inward = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[side]
    size = [PIN_LENGTH, PIN_WIDTH] if side in ("west", "east") else [PIN_WIDTH, PIN_LENGTH]
    return {"name": name, "layer": layer, "side": side, "size": size,
            "x": um(x + inward[0] * PIN_LENGTH / 2), "y": um(y + inward[1] * PIN_LENGTH / 2)}


def spread(count, low, high, grid, offset):
    # centres on the track grid, evenly over [low, high]
    if count == 0:
        return []
    step = (high - low) / count
    places = []
    for i in range(count):
        target = low + step * (i + 0.5)
        places.append(um(offset + round((target - offset) / grid) * grid))
    if len(set(places)) != count:
        fail(f"{count} pins do not fit between {low} and {high}")
    return places


def clear_of_straps(count, low, high, grid, offset):
    # centres on the track grid over [low, high], spread evenly among the tracks clear of the M5 straps
    span = 2 * STRAP_WIDTH + STRAP_SPACING
    reach = STRAP_CLEARANCE + PIN_WIDTH / 2
    tracks = []
    track = offset + math.ceil((low - offset) / grid) * grid
    while track <= high:
        phase = (track - STRAP_OFFSET) % STRAP_PITCH
        if -reach < phase < span + reach or phase > STRAP_PITCH - reach:
            track += grid
            continue
        tracks.append(um(track))
        track += grid
    if len(tracks) < count:
        fail(f"{count} pins do not fit between {low} and {high} clear of the straps")
    step = len(tracks) / count
    return [tracks[int(step * (i + 0.5))] for i in range(count)]


def plan_engine(args):
    sizes = read_lef_sizes(args.lef)
    ports, masters = read_netlist(args.netlist, "tmu_engine")
    logic, flops, scan_delta, macros = cell_area(masters, sizes, {BANK_MASTER})
    if macros.get(BANK_MASTER) != 4:
        fail(f"expected 4 instances of {BANK_MASTER}, found {macros.get(BANK_MASTER, 0)}")
    bank_width, bank_height = sizes[BANK_MASTER]
    bank_area = 4 * bank_width * bank_height
    log(f"netlist: {sum(masters.values())} instances, logic {logic:.1f} um2, {flops} flops, banks {bank_area:.1f} um2")

    # order the pins: requests, then clock and controls, then responses
    controls = ["scan_in", "scan_en", "rst_n", "clk", "scan_out"]
    inputs = [p for p in ports if p["direction"] == "input" and p["name"] not in controls]
    outputs = [p for p in ports if p["direction"] == "output" and p["name"] not in controls]
    middle = [p for name in controls for p in ports if p["name"] == name]
    ordered = [bit for group in (inputs, middle, outputs) for p in group for bit in p["bits"]]
    if len(ordered) != sum(len(p["bits"]) for p in ports):
        fail("a port is neither input nor output")
    pin_count = len(ordered)

    # size the pin gap from the pin list
    pin_pitch = PIN_TRACKS * M4_PITCH
    pin_span = pin_count * pin_pitch
    gap = pin_span + 2 * PIN_CLEARANCE
    height = snap_up(2 * bank_height + gap, ROW_HEIGHT)
    gap = height - 2 * bank_height
    log(f"pins: {pin_count} at {pin_pitch:.3f} um need {pin_span:.2f} um, gap {gap:.2f} um, height {height:.2f} um")

    # width from the target utilization, counting scan flops, taps and placement growth
    rows = round(height / ROW_HEIGHT)
    width = math.sqrt((logic + bank_area) / UTILIZATION * 0.4)
    for _ in range(4):
        taps = rows * (2 + math.ceil(width / (4 * TAP_DISTANCE))) * 0.108 * ROW_HEIGHT
        placed = (logic + scan_delta) * PLACEMENT_GROWTH + taps
        core_area = (placed + bank_area) / UTILIZATION
        width = snap_up(core_area / height, 8 * SITE_WIDTH)
    log(f"area: scan +{scan_delta:.1f}, taps {taps:.1f}, placed {placed:.1f} um2, {UTILIZATION:.0%} gives {width:.3f} x {height:.3f} um")

    # keep the outline of RTL freeze
    derived_width = width
    width = ENGINE_WIDTH
    spine = width - 2 * bank_width
    estimate = (placed + bank_area) / (width * height)
    log(f"core {width:.3f} x {height:.3f} um, utilization estimate {estimate:.1%}, spine {spine:.2f} um")
    if spine < 20.0:
        fail(f"spine of {spine:.2f} um is too narrow")

    # banks: outer column mirrored, pins of both columns face the spine
    north_y = snap_down(height - bank_height, 0.192)
    west_x = 0.008
    east_x = snap_down(width - bank_width, M5_PITCH)
    slots = [
        {"column": "inner", "x": um(east_x), "y": 0.0, "orient": "R0"},
        {"column": "inner", "x": um(east_x), "y": um(north_y), "orient": "R0"},
        {"column": "outer", "x": west_x, "y": 0.0, "orient": "MY"},
        {"column": "outer", "x": west_x, "y": um(north_y), "orient": "MY"},
    ]

    # pins on M4 on the inner edge in the gap
    gap_low = bank_height + PIN_CLEARANCE
    gap_high = north_y - PIN_CLEARANCE
    centre = (bank_height + north_y) / 2
    places = spread(pin_count, centre - pin_span / 2, centre + pin_span / 2, pin_pitch, M4_OFFSET)
    if places[0] < gap_low or places[-1] > gap_high:
        fail("pins leave the gap")
    pins = [pin(bit, "M4", width, y, "east") for bit, y in zip(ordered, places)]

    plan = {
        "level": "engine",
        "die": [0.0, 0.0, um(width), um(height)],
        "core": [0.0, 0.0, um(width), um(height)],
        "utilization_target": UTILIZATION,
        "derived_width_um": um(derived_width),
        "utilization_estimate": round(estimate, 4),
        "logic_area_um2": um(logic),
        "flops": flops,
        "scan_delta_um2": um(scan_delta),
        "tap_estimate_um2": um(taps),
        "macro_area_um2": um(bank_area),
        "pin_count": pin_count,
        "pin_pitch_um": um(pin_pitch),
        "gap": [um(bank_height), um(north_y)],
        "pin_edge": "east",
        "spine_um": um(spine),
        "macros": [{"master": BANK_MASTER, "slots": slots, "halo": [2.0, 1.0]}],
        "pins": pins,
        "signal_layers": ["M1", "M5"],
        "supply_pin_layer": "M6",
    }
    return plan


def plan_tmu(args):
    sizes = read_lef_sizes(args.lef)
    ports, masters = read_netlist(args.netlist, "tmu")
    engine = json.load(open(args.engine_plan))
    for master, count in ((TABLE_MASTER, 2), (SENSOR_MASTER, 1), ("tmu_engine", 4)):
        if masters.get(master) != count:
            fail(f"expected {count} instances of {master}, found {masters.get(master, 0)}")
    logic, flops, scan_delta, macros = cell_area(masters, sizes, {TABLE_MASTER, SENSOR_MASTER, "tmu_engine"})
    engine_width, engine_height = sizes["tmu_engine"]
    if abs(engine_width - engine["die"][2]) > 0.001 or abs(engine_height - engine["die"][3]) > 0.001:
        fail("engine LEF size differs from the engine floorplan")
    table_width, table_height = sizes[TABLE_MASTER]
    sensor_width, sensor_height = sizes[SENSOR_MASTER]
    log(f"netlist: {sum(masters.values())} instances, logic {logic:.1f} um2, {flops} flops")

    # outline: two engine rows and the channel set the height, the aspect ratio the width
    south_y = snap_up(MARGIN, 0.192)
    north_y = snap_down(south_y + engine_height + CHANNEL, 0.192)
    channel = north_y - south_y - engine_height
    height = snap_up(north_y + engine_height + MARGIN, ROW_HEIGHT)
    width = snap_up(height / ASPECT, 8 * SITE_WIDTH)
    west_x = snap_up(MARGIN, 0.144)
    east_x = snap_down(width - MARGIN - engine_width, 0.144)
    column = east_x - (west_x + engine_width)
    log(f"outline {width:.3f} x {height:.3f} um, channel {channel:.3f} um, centre column {column:.2f} um")

    # sensor at the die centre, head tables above and below it
    centre_x = width / 2
    centre_y = height / 2
    sensor_x = snap_down(centre_x - sensor_width / 2, M5_PITCH)
    sensor_y = snap_down(centre_y - sensor_height / 2, 0.192)
    table_x = snap_up(west_x + engine_width + TABLE_CLEARANCE, M5_PITCH)
    table_gap = max(channel / 2, 0.0)
    table_north_y = snap_up(centre_y + table_gap, 0.192)
    table_south_y = snap_down(centre_y - table_gap - table_height, 0.192)
    keepout = [um(sensor_x - SENSOR_HALO), um(sensor_y - SENSOR_HALO),
               um(sensor_x + sensor_width + SENSOR_HALO), um(sensor_y + sensor_height + SENSOR_HALO)]
    if table_x + table_width > keepout[0]:
        fail("head tables reach the sensor halo")
    if table_south_y < south_y or table_north_y + table_height > north_y + engine_height:
        fail("head tables leave the engines' height")

    # engines: 0 and 1 north, 2 and 3 south, the east ones mirrored
    engine_slots = [
        {"name": "u_engine0", "x": um(west_x), "y": um(north_y), "orient": "R0"},
        {"name": "u_engine1", "x": um(east_x), "y": um(north_y), "orient": "MY"},
        {"name": "u_engine2", "x": um(west_x), "y": um(south_y), "orient": "R0"},
        {"name": "u_engine3", "x": um(east_x), "y": um(south_y), "orient": "MY"},
    ]
    table_slots = [
        {"x": um(table_x), "y": um(table_north_y), "orient": "MY"},
        {"x": um(table_x), "y": um(table_south_y), "orient": "MY"},
    ]
    sensor_slot = {"x": um(sensor_x), "y": um(sensor_y), "orient": "R0"}

    # pins by side
    by_side = {"west": [], "north": [], "east": [], "south": []}
    for port in ports:
        side = next((s for prefix, s in SIDES if port["name"].startswith(prefix)), None)
        if side is None:
            fail(f"port {port['name']} has no side")
        if port["name"] != "clk":
            by_side[side].extend(port["bits"])
    west_channel = south_y + engine_height + channel / 2
    column_low = west_x + engine_width + 5.0
    column_high = east_x - 5.0
    pins = []
    clk_y = um(M4_OFFSET + round((west_channel - M4_OFFSET) / M4_PITCH) * M4_PITCH)
    pins.append(pin("clk", "M4", 0.0, clk_y, "west"))

    # headers on the west edge around the clock, results on the east edge at the channel
    west_bits = by_side["west"]
    half = len(west_bits) // 2
    pitch = 3 * M4_PITCH
    below = [um(clk_y - pitch * (half - i)) for i in range(half)]
    above = [um(clk_y + pitch * (i + 1)) for i in range(len(west_bits) - half)]
    for bit, y in zip(west_bits, below + above):
        pins.append(pin(bit, "M4", 0.0, y, "west"))
    east_bits = by_side["east"]
    span = pitch * len(east_bits)
    for bit, y in zip(east_bits, spread(len(east_bits), west_channel - span / 2, west_channel + span / 2, pitch, M4_OFFSET)):
        pins.append(pin(bit, "M4", width, y, "east"))

    # posts on the north edge and the APB and test ports on the south edge, over the centre column
    for side, edge_y in (("north", um(height)), ("south", 0.0)):
        bits = by_side[side]
        for bit, x in zip(bits, clear_of_straps(len(bits), column_low, column_high, 2 * M5_PITCH, M5_OFFSET)):
            pins.append(pin(bit, "M5", x, edge_y, side))

    # bumps: VDD and VSS alternate on a 50 um array, VDDS takes the one over the sensor
    bumps = []
    first_x = centre_x - BUMP_PITCH * math.floor((centre_x - BUMP_PAD / 2) / BUMP_PITCH)
    first_y = centre_y - BUMP_PITCH * math.floor((centre_y - BUMP_PAD / 2) / BUMP_PITCH)
    columns = int(math.floor((width - BUMP_PAD / 2 - first_x) / BUMP_PITCH)) + 1
    rows = int(math.floor((height - BUMP_PAD / 2 - first_y) / BUMP_PITCH)) + 1
    centre_column = round((centre_x - first_x) / BUMP_PITCH)
    centre_row = round((centre_y - first_y) / BUMP_PITCH)
    for row in range(rows):
        for col in range(columns):
            x = first_x + col * BUMP_PITCH
            y = first_y + row * BUMP_PITCH
            if row == centre_row and col == centre_column:
                net = "VDDS"
            else:
                net = "VDD" if (row + col) % 2 == (centre_row + centre_column + 1) % 2 else "VSS"
            bumps.append({"net": net, "x": um(x), "y": um(y), "size": BUMP_PAD})
    log(f"bumps: {columns} x {rows} at {BUMP_PITCH} um, VDDS at ({centre_x:.2f}, {centre_y:.2f})")

    core = [0.0, 0.0, um(width), um(height)]
    die_area = width * height
    macro_area = 4 * engine_width * engine_height + 2 * table_width * table_height + sensor_width * sensor_height
    plan = {
        "level": "tmu",
        "die": core,
        "core": core,
        "logic_area_um2": um(logic),
        "flops": flops,
        "scan_delta_um2": um(scan_delta),
        "macro_area_um2": um(macro_area),
        "utilization_estimate": um((logic + scan_delta + macro_area) / die_area),
        "channel_um": um(channel),
        "column_um": um(column),
        "engines": engine_slots,
        "engine_size": [engine_width, engine_height],
        "macros": [
            {"master": TABLE_MASTER, "slots": table_slots, "halo": [2.0, 1.0]},
            {"master": SENSOR_MASTER, "slots": [sensor_slot], "halo": [SENSOR_HALO, SENSOR_HALO]},
        ],
        "sensor_keepout": keepout,
        "pins": pins,
        "bumps": bumps,
        "signal_layers": ["M1", "M7"],
        "supply_pin_layer": "M9",
    }
    return plan


def write_tcl(plan, path):
    lines = [f"# {plan['level']} floorplan figures"]
    lines.append(f"set plan_die {{{' '.join(str(v) for v in plan['die'])}}}")
    lines.append(f"set plan_core {{{' '.join(str(v) for v in plan['core'])}}}")
    lines.append("set plan_macros {}")
    for macro in plan["macros"]:
        slots = " ".join(f"{{{s['x']} {s['y']} {s['orient']}}}" for s in macro["slots"])
        lines.append(f"lappend plan_macros {{{macro['master']} {{{' '.join(str(h) for h in macro['halo'])}}} {{{slots}}}}}")
    if "engines" in plan:
        lines.append("set plan_engines {}")
        for slot in plan["engines"]:
            lines.append(f"lappend plan_engines {{{slot['name']} {slot['x']} {slot['y']} {slot['orient']}}}")
        lines.append(f"set plan_sensor_keepout {{{' '.join(str(v) for v in plan['sensor_keepout'])}}}")
        lines.append("set plan_bumps {}")
        for bump in plan["bumps"]:
            lines.append(f"lappend plan_bumps {{{bump['net']} {bump['x']} {bump['y']} {bump['size']}}}")
    lines.append("set plan_pins {}")
    for entry in plan["pins"]:
        lines.append(f"lappend plan_pins {{{{{entry['name']}}} {entry['layer']} {entry['x']} {entry['y']} {{{entry['size'][0]} {entry['size'][1]}}}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan of a level")
    parser.add_argument("level", choices=["engine", "tmu"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--engine-plan")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    if args.level == "engine":
        plan = plan_engine(args)
    else:
        if not args.engine_plan:
            fail("the top needs --engine-plan")
        plan = plan_tmu(args)

    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, args.tcl)
    log(f"wrote {args.json} and {args.tcl}")


if __name__ == "__main__":
    main()
