#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import json
import os
import re
import sys
import tomllib

import numpy

ASYNC_FLOP = re.compile(r"^DFFASRHQN")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
PASS_THROUGH = {"A": "Y"}

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        print(f"FAIL input: cannot read {path}: {error}", flush=True)
        sys.exit(1)


def lef_macros(paths):
    macros = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                rects = [(layer, tuple(float(v) for v in rect.split()))
                         for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+);", pin_body)]
                pins[pin] = rects
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "class": cls.group(1) if cls else "", "pins": pins}
    return macros


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section(text, "COMPONENTS"), re.M):
        components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}
    unplaced = len(re.findall(r"^\s*-\s+\S+\s+\S+\s*;", section(text, "COMPONENTS"), re.M))

    pins = {}
    for block in re.split(r"\n\s*-\s+", section(text, "PINS"))[1:]:
        name = block.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        pins[name] = {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL",
                      "x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None,
                      "layers": [layer for layer, *_ in layers]}

    nets = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    blockages = []
    for layer, rect in re.findall(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+(\([^;]*?\))\s*;", section(text, "BLOCKAGES")):
        values = [int(v) / units for v in re.findall(r"-?\d+", rect)]
        blockages.append((layer, values))
    placement_blocks = [[int(v) / units for v in re.findall(r"-?\d+", rect)]
                        for rect in re.findall(r"-\s+PLACEMENT[^;]*?RECT\s+(\([^;]*?\))\s*;", section(text, "BLOCKAGES"))]

    special = {}
    for block in re.split(r"\n\s*-\s+", section(text, "SPECIALNETS"))[1:]:
        name = block.split()[0]
        shapes = []
        for layer, width, x1, y1, rest in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([^\n]*)", block):
            shapes.append((layer, int(width) / units, int(x1) / units, int(y1) / units, rest))
        rects = [(layer, [int(v) / units for v in rect])
                 for layer, *rect in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+\w+\s+\+?\s*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)]
        special[name] = {"shapes": shapes, "rects": rects, "layers": sorted({s[0] for s in shapes} | {r[0] for r in rects})}
    return {"units": units, "die": die, "components": components, "unplaced": unplaced, "pins": pins,
            "nets": nets, "blockages": blockages, "placement_blocks": placement_blocks, "special": special}


def read_settings(path):
    # plain "set name value" lines, with braced values over several lines
    settings = {}
    lines = read(path).splitlines()
    i = 0
    while i < len(lines):
        found = re.match(r"^set\s+(\w+)\s+(.*)$", lines[i])
        i += 1
        if not found:
            continue
        value = found.group(2)
        while value.count("{") > value.count("}") and i < len(lines):
            value += "\n" + lines[i]
            i += 1
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[found.group(1)] = value
    return settings


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inflate(box, dx, dy):
    return [box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy]


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d", layer) else 0


def check_utilization(layout, plan, macros, level):
    placed = read_def(os.path.join(layout, "3_place.def"))
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for component in placed["components"].values():
        width, height = macros[component["master"]]["size"]
        cells += width * height
    utilization = cells / core_area
    if level == "engine":
        estimate = plan["utilization_estimate"]
        target = plan["utilization_target"]
        report("utilization", abs(utilization - estimate) <= 0.02,
               f"{100 * utilization:.1f}% of the core after global placement, floorplan estimate {100 * estimate:.1f}% within 2 points "
               f"(the outline of RTL freeze, where {100 * target:.0f}% gave a width of {plan['derived_width_um']:.3f} um)")
    else:
        estimate = plan["utilization_estimate"]
        report("utilization", abs(utilization - estimate) <= 0.03,
               f"{100 * utilization:.1f}% of the core after global placement, floorplan estimate {100 * estimate:.1f}%")


def check_keepouts(design, plan, macros, level, halo):
    macro_boxes = []
    cells_near = []
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] == "BLOCK":
            macro_boxes.append((name, component["master"], box_of(component, macros)))
    for name, master, box in macro_boxes:
        hx, hy = halo
        if master == "pvt_sensor":
            hx = hy = plan["macros"][1]["halo"][0]
        zone = inflate(box, hx - 0.001, hy - 0.001)
        for cname, component in design["components"].items():
            if macros[component["master"]]["class"] == "BLOCK":
                continue
            if overlap(box_of(component, macros), zone):
                cells_near.append(f"{cname} near {name}")
    report("keep-outs", not cells_near and design["unplaced"] == 0,
           f"{len(macro_boxes)} macros, {len(cells_near)} cells in a halo, {design['unplaced']} unplaced"
           + (f" ({', '.join(cells_near[:3])})" if cells_near else ""))

    if level != "tmu":
        return
    keepout = plan["sensor_keepout"]

    # open ways from each sensor signal pin straight to the edge of the halo
    sensor = next((c for c in design["components"].values() if c["master"] == "pvt_sensor"), None)
    ways = []
    if sensor is not None:
        box = box_of(sensor, macros)
        for pin, rects in macros["pvt_sensor"]["pins"].items():
            if pin in ("VDDS", "VSS"):
                continue
            for layer, (x1, y1, x2, y2) in rects:
                x1, y1, x2, y2 = x1 + sensor["x"], y1 + sensor["y"], x2 + sensor["x"], y2 + sensor["y"]
                if x2 >= box[2] - 0.01:
                    way = [x1, y1, keepout[2], y2]
                elif x1 <= box[0] + 0.01:
                    way = [keepout[0], y1, x2, y2]
                elif y2 >= box[3] - 0.01:
                    way = [x1, y1, x2, keepout[3]]
                else:
                    way = [x1, keepout[1], x2, y2]
                ways.append((pin, layer, way))

    # every signal layer is closed over the halo but for those ways
    step = 0.02
    xs = numpy.arange(keepout[0] + step / 2, keepout[2], step)
    ys = numpy.arange(keepout[1] + step / 2, keepout[3], step)
    gx, gy = numpy.meshgrid(xs, ys)
    leaks = []
    closed = set()
    for layer in [f"M{i}" for i in range(1, 8)]:
        open_area = numpy.ones(gx.shape, dtype=bool)
        for blockage_layer, rect in design["blockages"]:
            if blockage_layer == layer:
                open_area &= ~((gx > rect[0]) & (gx < rect[2]) & (gy > rect[1]) & (gy < rect[3]))
        allowed = numpy.zeros(gx.shape, dtype=bool)
        for pin, way_layer, way in ways:
            if way_layer != layer:
                continue
            margin = 0.12
            allowed |= (gx > way[0] - margin) & (gx < way[2] + margin) & (gy > way[1] - margin) & (gy < way[3] + margin)
            inside = (gx > way[0]) & (gx < way[2]) & (gy > way[1]) & (gy < way[3])
            if not open_area[inside].all():
                closed.add(pin)
        leak = open_area & ~allowed
        if leak.any():
            leaks.append(f"{layer} {leak.sum() * step * step:.2f} um2")
    report("sensor routing keep-out", not leaks,
           "M1 to M7 closed over the sensor and halo but for the pin ways" if not leaks else f"open: {', '.join(leaks)}")
    report("sensor pin access", sensor is not None and bool(ways) and not closed,
           f"{len(ways)} sensor pins reached straight through the halo"
           if sensor is not None and ways and not closed else f"closed: {sorted(closed)[:4]}")
    blocked = any(rect[0] <= keepout[0] and rect[1] <= keepout[1] and rect[2] >= keepout[2] and rect[3] >= keepout[3]
                  for rect in design["placement_blocks"])
    report("sensor placement keep-out", blocked, "placement blockage over the sensor halo" if blocked else "no blockage covers the halo")

    # the sensor supply is its own net, and the core supply stays off it
    vdds = design["special"].get("VDDS")
    vdd_inside = 0
    for layer, width, x, y, rest in design["special"].get("VDD", {"shapes": []})["shapes"]:
        end = re.match(r"\(\s*(\S+)\s+(\S+)", rest)
        if end:
            x2 = x if end.group(1) == "*" else int(end.group(1)) / design["units"]
            y2 = y if end.group(2) == "*" else int(end.group(2)) / design["units"]
            box = [min(x, x2) - width / 2, min(y, y2) - width / 2, max(x, x2) + width / 2, max(y, y2) + width / 2]
        else:
            box = [x - 0.05, y - 0.05, x + 0.05, y + 0.05]
        if layer_number(layer) >= 5 and overlap(box, keepout):
            vdd_inside += 1
    ok = vdds is not None and "VDDS" in design["pins"] and vdd_inside == 0
    report("sensor supply", ok, f"VDDS {'present' if vdds else 'missing'} with layers {vdds['layers'] if vdds else []}, "
           f"{vdd_inside} VDD shapes on M5 and up over the keep-out")


def check_pins(design, plan, limits, level):
    die = design["die"]
    expected = {pin["name"]: pin for pin in plan["pins"]}
    misplaced = []
    top = limits["routing"]["top_layer"]
    for name, pin in expected.items():
        found = design["pins"].get(name)
        if found is None or found["x"] is None:
            misplaced.append(f"{name} missing")
            continue
        side = pin["side"]
        tolerance = 0.2
        at_edge = {"west": abs(found["x"] - die[0]) <= tolerance, "east": abs(found["x"] - die[2]) <= tolerance,
                   "south": abs(found["y"] - die[1]) <= tolerance, "north": abs(found["y"] - die[3]) <= tolerance}[side]
        if not at_edge or pin["layer"] not in found["layers"] or layer_number(pin["layer"]) > layer_number(top):
            misplaced.append(f"{name} at ({found['x']}, {found['y']}) on {found['layers']}")
    signal = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"]
    extra = sorted(set(signal) - set(expected))
    if level == "engine":
        low, high = plan["gap"]
        outside = [name for name in signal if not low <= design["pins"][name]["y"] <= high]
        misplaced += [f"{name} outside the gap" for name in outside]
        detail = f"{len(signal)} pins on M4 on the east edge within the gap {low:.2f} to {high:.2f} um"
    else:
        detail = f"{len(signal)} pins: hdr_ and clk west, post_ north, res_ east, apb_, rst_n and scan_ south"
        channel_low = plan["engines"][2]["y"] + plan["engine_size"][1]
        channel_high = plan["engines"][0]["y"]
        clk = design["pins"].get("clk", {})
        if clk.get("y") is None or not channel_low <= clk["y"] <= channel_high:
            misplaced.append("clk not at the west channel")
    report("pin sides", not misplaced and not extra,
           detail if not misplaced and not extra else f"{len(misplaced)} misplaced, {len(extra)} unplanned: {(misplaced + extra)[:4]}")


def check_macros(design, plan, macros, level):
    wrong = []
    if level == "engine":
        die = design["die"]
        banks = [(name, c) for name, c in design["components"].items() if c["master"] == "fakeram_256x128"]
        for name, component in banks:
            box = box_of(component, macros)
            inner = abs(box[2] - die[2]) < 0.1
            outer = abs(box[0] - die[0]) < 0.1
            if inner and component["orient"] != "N" or outer and component["orient"] != "FN" or not (inner or outer):
                wrong.append(f"{name} {component['orient']} at x {box[0]:.2f}")
        detail = f"{len(banks)} banks, inner column R0 and outer column mirrored, pins towards the spine"
        if len(banks) != 4:
            wrong.append(f"{len(banks)} banks")
    else:
        orient = {"N": "R0", "FN": "MY"}
        for slot in plan["engines"]:
            component = design["components"].get(slot["name"])
            if component is None or orient.get(component["orient"]) != slot["orient"] \
                    or abs(component["x"] - slot["x"]) > 0.001 or abs(component["y"] - slot["y"]) > 0.001:
                wrong.append(f"{slot['name']}")
        west = plan["engines"][0]["x"] + plan["engine_size"][0]
        tables = [(name, c) for name, c in design["components"].items() if c["master"] == "fakeram7_2048x39"]
        for name, component in tables:
            box = box_of(component, macros)
            if component["orient"] != "FN" or box[0] - west < 10.0 - 0.001:
                wrong.append(f"{name} {component['orient']} {box[0] - west:.2f} um from the west engines")
        sensors = [box_of(c, macros) for c in design["components"].values() if c["master"] == "pvt_sensor"]
        die = design["die"]
        centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        for box in sensors:
            if abs((box[0] + box[2]) / 2 - centre[0]) > 0.1 or abs((box[1] + box[3]) / 2 - centre[1]) > 0.1:
                wrong.append("sensor off the die centre")
        channel = plan["engines"][0]["y"] - plan["engines"][2]["y"] - plan["engine_size"][1]
        if channel > 12.0 + 0.001:
            wrong.append(f"channel {channel:.3f} um")
        detail = (f"engines 2x2, east ones mirrored, channel {channel:.2f} um, {len(tables)} head tables mirrored "
                  f"10 um clear of the west engines, sensor at the die centre")
        if len(tables) != 2 or len(sensors) != 1:
            wrong.append(f"{len(tables)} head tables, {len(sensors)} sensors")
    report("macro orientation", not wrong, detail if not wrong else f"{wrong[:4]}")


def check_chains(design, settings, level, engine_chains):
    components = design["components"]
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_nets[(inst, pin)] = net

    # follow each clock pin back to its port
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in ("Y", "GCLK", "QN") or (pin == "Q" and not master.startswith("SDF")):
                drivers[net] = (inst, pin)
    port_of_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_of_net[net] = pin

    def clock_port(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net in port_of_net:
                return port_of_net[net]
            driver = drivers.get(net)
            if driver is None:
                return None
            source = "CLK" if driver[1] == "GCLK" else "A"
            net = pin_nets.get((driver[0], source))
        return None

    flops = {name: c for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    on_chain = {}
    chains = {}
    problems = []
    plan = [entry.split() for entry in re.findall(r"\{(\d+ \w+) ", settings["scan_plan"])]
    for index, clock in plan:
        index = int(index)
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        length = 0
        clocks = set()
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            # the next chain pin on this net, or behind the buffers and inverters that repair put on it
            reached = []
            ended = False
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN" and pin == f"scan_out[{index}]":
                        ended = True
                    elif pin == "SI":
                        reached.append((inst, pin))
                    elif pin.startswith("scan_in[") and components.get(inst, {}).get("master") == "tmu_engine":
                        reached.append((inst, pin))
                    elif pin == "A" and re.match(r"^(BUF|HB|INV)", components.get(inst, {}).get("master", "")):
                        frontier.append(pin_nets.get((inst, "Y")))
            if ended and not reached:
                break
            if len(reached) != 1:
                problems.append(f"chain {index} splits or ends at {net} ({len(reached)} next pins)")
                break
            inst, pin = reached[0]
            if pin == "SI":
                if inst in on_chain:
                    problems.append(f"{inst} on chains {on_chain[inst]} and {index}")
                    break
                on_chain[inst] = index
                clocks.add(clock_port(inst))
                length += 1
                net = pin_nets.get((inst, "QN"))
            else:
                chain = int(pin[len("scan_in["):-1])
                length += engine_chains[chain]
                clocks.add("clk")
                net = pin_nets.get((inst, f"scan_out[{chain}]"))
        else:
            problems.append(f"chain {index} has no end at scan_out[{index}]")
        chains[index] = length
        if clocks - {clock}:
            problems.append(f"chain {index} mixes clocks {sorted(c or '?' for c in clocks)}")
    # spare flops stay off the chains, with their inputs tied
    spares = [name for name in flops if name.startswith("spare_") and name not in on_chain]
    off = [name for name in flops if name not in on_chain and name not in spares]
    if plain:
        problems.append(f"{len(plain)} flops not swapped for scan flops")
    if off:
        problems.append(f"{len(off)} scan flops on no chain, such as {off[0]}")
    in_chain_async = [name for name in on_chain if ASYNC_FLOP.match(components[name]["master"])]
    if in_chain_async:
        problems.append(f"{len(in_chain_async)} asynchronous flops in chains")
    by_clock = {}
    for index, clock in plan:
        by_clock.setdefault(clock, []).append(chains.get(int(index), 0))
    for clock, lengths in by_clock.items():
        if len(lengths) > 1 and max(lengths) > 1.1 * min(lengths) + 2:
            problems.append(f"{clock} chains uneven: {lengths}")
    asynchronous = len([c for c in components.values() if ASYNC_FLOP.match(c["master"])])
    report("scan chains", not problems,
           f"{len(plan)} chains of {[chains.get(int(i), 0) for i, _ in plan]} flops, {len(on_chain)} own scan flops, "
           f"{asynchronous} asynchronous flops and {len(spares)} spare flops left out" if not problems else "; ".join(problems[:4]))


def check_layers(design, settings, limits, level):
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    problems = []
    signal_high = settings["signal_layers"].split("-")[1]
    clock_high = settings["clock_layers"].split("-")[1]
    if signal_high != top or clock_high != top:
        problems.append(f"flow routes signals to {signal_high} and clocks to {clock_high}, limit {top}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and any(layer_number(l) > layer_number(top) for l in pin["layers"])]
    if high_pins:
        problems.append(f"{len(high_pins)} signal pins above {top}")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = sorted({layer for pin in supply_pins for layer in pin["layers"]})
    if not supply_pins or supply_layers != [supply_top]:
        problems.append(f"supply pins on {supply_layers}, expected {supply_top}")
    grid_top = max((layer_number(l) for net in design["special"].values() for l in net["layers"]), default=0)
    if grid_top != layer_number(supply_top):
        problems.append(f"grid reaches M{grid_top}, expected {supply_top}")
    report("routing layers", not problems,
           f"signals and clocks up to {top}, supply pins and grid on {supply_top}" if not problems else "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets")
    parser.add_argument("level", choices=["engine", "tmu"])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--engine-layout")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings_path = args.settings or os.path.join(root, "flow", f"{args.level}_settings.tcl")
    limits_path = args.limits or os.path.join(root, "signoff", f"{args.level}.limits.toml")
    def_path = args.def_file or os.path.join(args.layout, "5_detail.def")
    print(f"check_floorplan: {args.level} from {def_path}", flush=True)

    lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeram7_2048x39")]
    macros = lef_macros(lefs + args.lef)
    plan = json.loads(read(os.path.join(args.layout, "floorplan.json")))
    settings = read_settings(settings_path)
    limits = tomllib.loads(read(limits_path))
    design = read_def(def_path)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if unknown:
        print(f"FAIL input: no LEF for {unknown[:4]}", flush=True)
        sys.exit(1)

    engine_chains = {}
    if args.level == "tmu":
        if not args.engine_layout:
            print("FAIL input: the top needs --engine-layout", flush=True)
            sys.exit(1)
        found = re.search(r"set chain_lengths \{([^}]*)\}", read(os.path.join(args.engine_layout, "chains.tcl")))
        values = found.group(1).split() if found else []
        engine_chains = {int(values[i]): int(values[i + 1]) for i in range(0, len(values), 2)}

    halo = [float(v) for v in settings["macro_halo"].split()]
    check_utilization(args.layout, plan, macros, args.level)
    check_keepouts(design, plan, macros, args.level, halo)
    check_pins(design, plan, limits, args.level)
    check_macros(design, plan, macros, args.level)
    check_chains(design, settings, args.level, engine_chains)
    check_layers(design, settings, limits, args.level)

    if failures:
        print(f"check_floorplan: {args.level} FAILED: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print(f"check_floorplan: {args.level} passed", flush=True)


if __name__ == "__main__":
    main()
