#!/usr/bin/env python3
"""Bank order change list for the metal-only ECO of the engine

Writes the change list that builds the bank order of the crossbar from the
spare cells of a routed engine: one spare flop for each pair of walkers, its
next state from the walkers' grants, and the crossbar's age-order inputs moved
onto the new order. The netlist and DEF are the start database's.
"""

import argparse
import collections
import itertools
import re
import sys

PASS_CELLS = ("INV", "BUF", "HB")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("SDF", "DFF", "ICG")
NET = r"(?:\\\S+\s|[\w$.]+(?:\[\d+\])?)"
WALKERS = 5
CONE_DEPTH = 4
FAR_UM = 40.0


def parse_netlist(path):
    """Cells by name, net drivers and net loads of a flat Verilog netlist."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NET + r")\s*\)", body):
            key, value = pin.group(1), pin.group(2).strip()
            if value.startswith("{"):
                items = [item.strip() for item in re.findall(NET, value[1:-1])]
                for index, item in enumerate(reversed(items)):
                    pins[f"{key}[{index}]"] = item
            else:
                pins[key] = value
        cells[name.replace("\\", "").strip()] = (master, pins)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def parse_places(path):
    """Placed location of each component of a DEF, in um."""
    places = {}
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Netlist:
    def __init__(self, cells, drivers, loads):
        self.cells = cells
        self.drivers = drivers
        self.loads = loads

    def is_sequential(self, name):
        master = self.cells[name][0]
        return master.startswith(SEQUENTIAL) or master.startswith("fakeram")

    def origin(self, net):
        """Follow a net back through buffers and inverters: (origin net, inversions)."""
        inversions = 0
        while net in self.drivers:
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            if not master.startswith(PASS_CELLS):
                break
            inversions += master.startswith("INV")
            net = pins["A"]
        return net, inversions

    def flop_behind(self, net):
        start, _ = self.origin(net)
        if start in self.drivers:
            name, _ = self.drivers[start]
            if self.cells[name][0].startswith("SDF"):
                return name
        return None

    def cone_flops(self, net, depth):
        """Registers and ports within depth cells behind a net."""
        if net not in self.drivers:
            return {"port " + net}
        name, _ = self.drivers[net]
        if self.is_sequential(name):
            return {name}
        if depth == 0:
            return set()
        found = set()
        for pin, source in self.cells[name][1].items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                found |= self.cone_flops(source, depth - 1)
        return found


def role(netlist, cell, pin, net):
    """Crossbar when the cell's other inputs come from bank requests alone."""
    sources = set()
    for other_pin, source in netlist.cells[cell][1].items():
        if other_pin != pin and other_pin.split("[")[0] not in OUTPUT_PINS and source != net:
            sources |= netlist.cone_flops(source, CONE_DEPTH)
    requests = any(re.search(r"u_walker\.(read|write)_request", name) for name in sources)
    control = any(re.search(r"u_walker\.(state|status|alloc_wait|write_new|tail_pending|new_pending|tail_stage)", name)
                  for name in sources)
    return "crossbar" if requests and not control else "other"


def load_tree(netlist, net, inversions):
    """Leaves of the buffer tree on a net, each as (cell, pin, net, inversions, role)."""
    leaves = []
    for cell, pin in netlist.loads[net]:
        master, pins = netlist.cells[cell]
        if pin == "SI":
            continue
        if master.startswith(PASS_CELLS) and "Y" in pins:
            leaves.append(("tree", cell, pin, net, inversions,
                           load_tree(netlist, pins["Y"], inversions + master.startswith("INV"))))
        else:
            leaves.append(("leaf", cell, pin, net, inversions, role(netlist, cell, pin, net)))
    return leaves


def tree_roles(node):
    if node[0] == "leaf":
        return {node[5]}
    roles = set()
    for child in node[5]:
        roles |= tree_roles(child)
    return roles


def moves_for(nodes):
    """Pins to move: a whole buffer whose tree feeds only the crossbar, else single crossbar pins."""
    moves = []
    for node in nodes:
        roles = tree_roles(node)
        if roles == {"crossbar"}:
            moves.append(node[1:5])
        elif node[0] == "tree" and "crossbar" in roles:
            moves.extend(moves_for(node[5]))
    return moves


def grant_nets(netlist):
    """Select net of each walker at each bank's row multiplexer, as (bank, walker)."""
    rams = {}
    for name, (master, _) in netlist.cells.items():
        match = re.search(r"g_bank\[(\d)\]", name)
        if master.startswith("fakeram") and match:
            rams[int(match.group(1))] = name
    grants = collections.defaultdict(set)
    for bank, ram in rams.items():
        for bit in range(8):
            frontier = [netlist.origin(netlist.cells[ram][1][f"addr_in[{bit}]"])[0]]
            seen = set()
            for _ in range(3):
                following = []
                for net in frontier:
                    if net in seen or net not in netlist.drivers:
                        continue
                    seen.add(net)
                    cell, _ = netlist.drivers[net]
                    if netlist.is_sequential(cell):
                        continue
                    pins = netlist.cells[cell][1]
                    groups = collections.defaultdict(list)
                    for pin, source in pins.items():
                        if re.fullmatch(r"[ABC]\d", pin):
                            groups[pin[0]].append(source)
                    for sources in groups.values():
                        if len(sources) != 2:
                            continue
                        for mine, select in (sources, sources[::-1]):
                            flop = netlist.flop_behind(mine)
                            if flop and f"pointer[{bit + 2}]" in flop:
                                walker = int(re.search(r"g_walker\[(\d)\]", flop).group(1))
                                grants[(bank, walker)].add(select)
                    following.extend(netlist.origin(source)[0] for pin, source in pins.items()
                                     if pin.split("[")[0] not in OUTPUT_PINS)
                frontier = following
    return grants


class Spares:
    """Free spare cells by cluster and master prefix."""

    def __init__(self, netlist, places):
        self.free = collections.defaultdict(list)
        self.centre = {}
        positions = collections.defaultdict(list)
        for name, (master, _) in netlist.cells.items():
            match = re.fullmatch(r"spare_(\d+)_(\d+)", name)
            if match:
                cluster = int(match.group(1))
                self.free[(cluster, master.split("_")[0])].append(name)
                positions[cluster].append(places[name])
        for cluster, points in positions.items():
            self.centre[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for names in self.free.values():
            names.sort(key=lambda name: int(name.split("_")[2]))

    def take(self, cluster, cell):
        names = self.free[(cluster, cell)]
        if not names:
            sys.exit(f"eco_bank_order: no free {cell} in cluster {cluster}")
        return names.pop(0)

    def count(self, cluster, cell):
        return len(self.free[(cluster, cell)])


def db_name(name):
    """A name as the database spells it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def pair_name(first, second):
    return f"eco_bank_order_{first}_{second}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    cells, drivers, loads = parse_netlist(args.netlist)
    netlist = Netlist(cells, drivers, loads)
    places = parse_places(args.def_file)
    print(f"eco_bank_order: {len(cells)} cells read")

    # find the age-order flops and the crossbar pins behind them
    age_flops = {}
    for name in cells:
        match = re.fullmatch(r"older\[(\d+)\]\$\S*", name)
        if match:
            age_flops[divmod(int(match.group(1)), WALKERS)] = name
    if len(age_flops) != WALKERS * WALKERS:
        sys.exit(f"eco_bank_order: {len(age_flops)} age-order flops, {WALKERS * WALKERS} expected")
    moves = []
    for (first, second), flop in sorted(age_flops.items()):
        if first == second:
            continue
        found = moves_for(load_tree(netlist, cells[flop][1]["QN"], 0))
        moves.extend((first, second, *move) for move in found)
        print(f"eco_bank_order: age bit {first} over {second}: {len(found)} crossbar pins")
    if not moves:
        sys.exit("eco_bank_order: no crossbar pin on the age order")

    # find each walker's grant at every bank
    grants = grant_nets(netlist)
    for bank in range(4):
        for walker in range(WALKERS):
            if len(grants.get((bank, walker), ())) != 1:
                sys.exit(f"eco_bank_order: bank {bank} walker {walker} has select nets {sorted(grants.get((bank, walker), ()))}")
    print("eco_bank_order: 20 grant selects found")

    # take clusters in order of distance from the crossbar pins
    spares = Spares(netlist, places)
    points = [places[cell] for _, _, cell, _, _, _ in moves if cell in places]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(point, other):
        return abs(point[0] - other[0]) + abs(point[1] - other[1])

    clusters = sorted(spares.centre, key=lambda cluster: distance(spares.centre[cluster], centre))
    print(f"eco_bank_order: crossbar pins around ({centre[0]:.1f}, {centre[1]:.1f}) um, clusters by distance {clusters}")

    # Tap each grant as near the select tree's root as its polarity allows,
    # since the tree's buffers take about 200 ps.
    taps = {}
    for (bank, walker), nets in grants.items():
        net = next(iter(nets))
        taps[(bank, walker)] = net
        inversions = 0
        while net in drivers:
            cell, _ = drivers[net]
            master, pins = cells[cell]
            if not master.startswith(PASS_CELLS):
                break
            inversions += master.startswith("INV")
            net = pins["A"]
            if inversions % 2 == 0:
                taps[(bank, walker)] = net

    def tap_place(net):
        return places.get(drivers[net][0], centre) if net in drivers else centre

    # Give the nearest clusters to the pairs whose order drives most crossbar pins.
    pairs = [(first, second) for first in range(WALKERS) for second in range(first + 1, WALKERS)]
    pin_count = collections.Counter((min(first, second), max(first, second)) for first, second, *_ in moves)
    near = [cluster for cluster in clusters if spares.count(cluster, "SDFHx1") >= 2][:5]
    pair_cluster = {}
    for index, pair in enumerate(sorted(pairs, key=lambda pair: -pin_count[pair])):
        pair_cluster[pair] = near[index // 2]

    # Put each walker's any-bank grant in the cluster that keeps its wires shortest.
    best = None
    for order in itertools.permutations(near):
        cost = 0.0
        for walker, cluster in enumerate(order):
            here = spares.centre[cluster]
            cost += sum(distance(here, tap_place(taps[(bank, walker)])) for bank in range(4))
            cost += sum(distance(here, spares.centre[pair_cluster[pair]]) for pair in pairs if walker in pair)
        if best is None or cost < best[0]:
            best = (cost, order)
    walker_cluster = dict(enumerate(best[1]))
    print(f"eco_bank_order: pairs by cluster {pair_cluster}, grants by cluster {walker_cluster}")

    lines = ["# Bank order from spare cells, written by flow/eco_bank_order.py from the start netlist", ""]

    # build each walker's grant, any bank, and its complement
    lines.append("# walker grants, any bank")
    for walker in range(WALKERS):
        cluster = walker_cluster[walker]
        selects = [taps[(bank, walker)] for bank in range(4)]
        low = spares.take(cluster, "NOR2xp33")
        high = spares.take(cluster, "NOR2xp33")
        joined = spares.take(cluster, "NAND2xp5")
        grant = f"eco_grant_{walker}"
        lines.append(f"use_spare {low} A {{{db_name(selects[0])}}} B {{{db_name(selects[1])}}} Y {grant}_low")
        lines.append(f"use_spare {high} A {{{db_name(selects[2])}}} B {{{db_name(selects[3])}}} Y {grant}_high")
        lines.append(f"use_spare {joined} A {grant}_low B {grant}_high Y {grant}")
        if walker < WALKERS - 1:
            invert = spares.take(cluster, "INVx1")
            lines.append(f"use_spare {invert} A {grant} Y {grant}_n")
    lines.append("")

    # Take the reset, active high, from an inverted copy of the port in its
    # buffer tree, near the first cluster. The port's own net is kept from edits.
    cluster = near[0]
    copies = []
    for net, (cell, _) in drivers.items():
        if not cells[cell][0].startswith(PASS_CELLS) or cell not in places:
            continue
        start_net, inversions = netlist.origin(net)
        if start_net == "rst_n" and inversions % 2 == 1:
            copies.append((distance(places[cell], spares.centre[cluster]), net))
    if not copies:
        sys.exit("eco_bank_order: no inverted copy of rst_n")
    reset = min(copies)[1]
    print(f"eco_bank_order: reset from {reset}, {min(copies)[0]:.1f} um from cluster {cluster}")

    # one flop for each pair: set while the lower walker goes first
    lines.append("# order flops, next state ~grant_i & (grant_j | ahead), cleared by reset")
    for first, second in pairs:
        cluster = pair_cluster[(first, second)]
        name = pair_name(first, second)
        flop = spares.take(cluster, "SDFHx1")
        gate = spares.take(cluster, "OAI21xp5")
        clear = spares.take(cluster, "NOR2xp33")
        invert = spares.take(cluster, "INVx1")
        scan_enable = cells[flop][1]["SE"]
        scan_in = cells[flop][1]["SI"]
        lines.append(f"use_spare {gate} A1 eco_grant_{second} A2 {name} B eco_grant_{first}_n Y {name}_hold_n")
        lines.append(f"use_spare {clear} A {name}_hold_n B {{{db_name(reset)}}} Y {name}_next")
        lines.append(f"use_spare {flop} D {name}_next SE {{{scan_enable}}} SI {{{scan_in}}} QN {name}_n")
        lines.append(f"use_spare {invert} A {name}_n Y {name}")
    lines.append("")

    # Buffer the order nets of far pairs toward the crossbar, with buffers of
    # the clusters next to the near ones.
    far = [pair for pair in pairs if distance(spares.centre[pair_cluster[pair]], centre) > FAR_UM]
    buffered = {}
    lines.append("# buffers toward the crossbar for pairs farther than the near clusters")
    for pair in far:
        for suffix in ("", "_n"):
            source = pair_name(*pair) + suffix
            home = spares.centre[pair_cluster[pair]]
            ways = [cluster for cluster in clusters if spares.count(cluster, "BUFx2")
                    and distance(spares.centre[cluster], centre) < distance(home, centre)]
            if not ways:
                sys.exit(f"eco_bank_order: no buffer between {source} and the crossbar")
            cluster = min(ways, key=lambda cluster: distance(spares.centre[cluster], centre)
                          + distance(spares.centre[cluster], home))
            buffer = spares.take(cluster, "BUFx2")
            lines.append(f"use_spare {buffer} A {source} Y {source}_far")
            buffered[source] = source + "_far"
    lines.append("")

    # move the crossbar's pins from the age order onto the bank order
    lines.append("# crossbar inputs: the age bit's polarity at the pin picks the order net")
    for first, second, cell, pin, net, inversions in moves:
        age_true = inversions % 2 == 1
        if first < second:
            target = pair_name(first, second) + ("" if age_true else "_n")
        else:
            target = pair_name(second, first) + ("_n" if age_true else "")
        target = buffered.get(target, target)
        lines.append(f"move_load {{{db_name(cell)}}} {pin} {target}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"eco_bank_order: {len(moves)} pins moved, {len(pairs)} order flops, change list {args.output}")


if __name__ == "__main__":
    main()
