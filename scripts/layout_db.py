# Layout reading for the repair and power scripts

import glob
import os
import re
import sys

STAGES = ["1_floorplan", "2_scan", "3_place", "4_chains", "5_detail", "6_clock",
          "7_hold", "8_global_route", "9_route", "final"]

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# Instance names that the layout flow gives its own cells, first match wins.
# Cells of repair are counted, the rest are named so that nothing is left over.
NAME_CLASSES = [
    (r"^hold\d+$", "hold"),
    (r"^rebuffer\d+$", "rebuffer"),
    (r"^load_slew\d+$", "slew"),
    (r"^max_cap\d+$", "capacitance"),
    (r"^max_length\d+$", "wire length"),
    (r"^(fanout|max_fanout)\d+$", "fanout"),
    (r"^split\d+$", "split"),
    (r"^input\d+$", "input port"),
    (r"^output\d+$", "output port"),
    (r"^(clkbuf_|clkroot_|clkload|delaybuf_)", "clock tree"),
    (r"^spare_\d+_tie_\d+$", "spare tie"),
    (r"^spare_\d+_\d+$", "spare"),
    (r"^remap\d+$", "rebuilt logic"),
    (r"^(TAP_|PHY_)", "tap"),
    (r"^FILLER_", "fill"),
]
REPAIR_BUFFERS = {"hold", "rebuffer", "slew", "capacitance", "wire length", "fanout", "split"}
PORT_BUFFERS = {"input port", "output port"}


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def name_class(name, master):
    for pattern, label in NAME_CLASSES:
        if re.search(pattern, name):
            return label
    if master.startswith("TIE"):
        return "logic tie"
    return "logic"


def stage_def(build, level, stage):
    path = os.path.join(build, level, "layout", f"{stage}.def")
    if not os.path.isfile(path):
        fail(f"input: no DEF {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=True):
    """Components, ports, nets and die of one DEF. Names lose their escapes."""
    if not os.path.isfile(path):
        fail(f"input: no DEF {path}")
    comps, places, pins, net_pins = {}, {}, {}, {}
    die = units = None
    section = None
    current = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    die = (values[0], values[1], values[2], values[3])
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "comps"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS ") and nets:
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "comps":
                if stripped.startswith("- "):
                    parts = stripped.split()
                    current = unescape(parts[1])
                    comps[current] = parts[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match and current:
                    places[current] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "pins":
                if stripped.startswith("- "):
                    parts = stripped.split()
                    current = unescape(parts[1])
                    pins[current] = {"net": unescape(parts[4]) if parts[3] == "NET" else None}
                match = re.search(r"\+ DIRECTION (\S+)", stripped)
                if match and current:
                    pins[current]["direction"] = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match and current:
                    pins[current]["at"] = (int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                if stripped.startswith("- "):
                    parts = stripped.split(None, 2)
                    current = unescape(parts[1])
                    net_pins[current] = []
                    connecting = True
                    rest = parts[2] if len(parts) > 2 else ""
                elif connecting:
                    rest = stripped
                else:
                    continue
                if connecting:
                    head = re.split(r"(?:^|\s)[+;]", rest, maxsplit=1)
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                        net_pins[current].append((unescape(inst), unescape(pin)))
                    if len(head) > 1:
                        connecting = False
    if die is None or units is None:
        fail(f"input: no DIEAREA or UNITS in {path}")
    return {"comps": comps, "places": places, "pins": pins, "nets": net_pins, "die": die, "units": units}


def lef_files(level, release):
    files = glob.glob(os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    if level == "engine":
        files.append(os.path.join(PLATFORM_DIR, "lef", "fakeram_256x128.lef"))
    else:
        files += [os.path.join(PLATFORM_DIR, "lef", "fakeram7_2048x39.lef"),
                  os.path.join(release, "views", "pvt_sensor", "pvt_sensor.lef"),
                  os.path.join(release, "build", "engine", "views", "tmu_engine.lef")]
    for path in files:
        if not os.path.isfile(path):
            fail(f"input: no LEF {path}")
    return files


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files, and each macro's size."""
    directions, sizes = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes


def connectivity(layout, directions):
    """Driver and loads of each net, as (instance, pin); a port is ("PIN", name)."""
    drivers, loads, pin_net = {}, {}, {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                direction = layout["pins"].get(pin, {}).get("direction", "INPUT")
                is_driver = direction == "INPUT"
            else:
                master = layout["comps"].get(inst)
                if master is None:
                    fail(f"net {net}: no component {inst}")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    fail(f"net {net}: no direction for {master}/{pin}")
                is_driver = direction == "OUTPUT"
                pin_net[(inst, pin)] = net
            if is_driver:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return drivers, loads, pin_net
