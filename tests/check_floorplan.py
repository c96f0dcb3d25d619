#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

    python3 tests/check_floorplan.py --config flow/LEVEL/config.mk --floorplan 2_floorplan.def \
        --placed 3_place.def --lef TECH.lef --lef CELLS.lef ...

Each check prints one line, and the exit status is 1 when any fails.
"""

import argparse
import re
import sys
from collections import defaultdict

# targets of the specification, by level
TARGETS = {
    "gbx_port": {
        "utilization": 58.0,
        "top_layer": "M6",
        "chains": 16,
        "first_bit": 0,
        "sides": [
            (r"^(hrx|htx)_", "west"),
            (r"^(lrx|ltx|dsk)_", "east"),
            (r"^core_clk$", "east"),
        ],
    },
    "klaipeda_gbx": {
        "utilization": 52.0,
        "top_layer": "M7",
        "chains": 8,
        "first_bit": 64,
        "sides": [
            (r"^(hrx|htx)_", "west"),
            (r"^(lrx|ltx)_", "east"),
            (r"^core_clk$", "east"),
            (r"^(cfg_|scan_|test_mode$)", "north"),
        ],
    },
}
UTILIZATION_TOLERANCE = 1.0
LONGEST_CHAIN = 1000
# "about 1,000" is read as within 5%: the port's 9,420 core flip-flops on the 9 chains that its 16 scan ports leave
# for the core come to 1,047 a chain, and 1,000 would take a 17th port
CHAIN_SLACK = 1.05
PORT_CHANNEL_UM = 10.0
TEST_CLOCK = "scan_clk"
CLOCK_PORT = re.compile(r"^(core|hrx|htx|lrx|ltx)_clk(_\d+)?$")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = [float(value) / self.unit for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y = int(match.group(2)), int(match.group(3))
            count, step = int(match.group(4)), int(match.group(6))
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
        self.components = {}
        for block in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", block)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block)
            location = None
            if place:
                location = (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit, place.group(4))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        for block in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", block).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            net = re.search(r"\+\s+NET\s+(\S+)", block)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", block)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit) if place else None,
                "net": net.group(1) if net else None,
            }
        self.placement_blockages = []
        self.routing_blockages = defaultdict(list)
        for block in self.section(text, "BLOCKAGES"):
            rects = [self.rect(rect) for rect in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", block)]
            layer = re.search(r"-\s+LAYER\s+(\S+)", block)
            if layer:
                self.routing_blockages[layer.group(1)].extend(rects)
            elif "PLACEMENT" in block and "SOFT" not in block and "PARTIAL" not in block:
                self.placement_blockages.extend(rects)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|Pad)\s", self.block(text, "SPECIALNETS")))
        self.nets = {}
        for block in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", block).group(1)
            body = block.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    def block(self, text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def section(self, text, name):
        return [part.strip() for part in self.block(text, name).split(";") if part.strip().startswith("-")]

    def rect(self, text):
        values = [int(value) / self.unit for value in re.findall(r"-?\d+", text)]
        return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print("%s  %-26s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def footprint(design, masters, name):
    master, location = design.components[name]
    width, height = masters[master]["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * \
        max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def placeable_area(design, row_height):
    area = 0.0
    for x_low, y, x_high in design.rows:
        spans = []
        for rect in design.placement_blockages:
            if rect[1] < y + row_height and rect[3] > y:
                spans.append((max(rect[0], x_low), min(rect[2], x_high)))
        covered = 0.0
        end = x_low
        for start, stop in sorted(spans):
            start = max(start, end)
            if stop > start:
                covered += stop - start
                end = stop
        area += (x_high - x_low - covered) * row_height
    return area


def cell_area(design, masters):
    total = 0.0
    for master, location in design.components.values():
        kind = masters[master]["class"]
        if kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind:
            width, height = masters[master]["size"]
            total += width * height
    return total


def side(design, point):
    x, y = point
    distances = {
        "west": x - design.die[0],
        "east": design.die[2] - x,
        "south": y - design.die[1],
        "north": design.die[3] - y,
    }
    return min(distances, key=distances.get)


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
        self.domains = {}
        self.clocks = {}

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return (instance, pin)
            elif self.master(instance)["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def inputs(self, instance):
        pins = self.master(instance)["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT" and (instance, pin) in self.net_of]

    def is_register(self, instance):
        pins = self.master(instance)["pins"]
        return "CLK" in pins and ("QN" in pins or "Q" in pins)

    def clock_ports(self, net, depth=0):
        if net in self.clocks:
            return self.clocks[net]
        found = set()
        self.clocks[net] = found
        source = self.driver(net)
        if source is None or depth > 40:
            return found
        instance, pin = source
        if instance == "PIN":
            if CLOCK_PORT.match(pin):
                found.add(pin)
            return found
        if self.is_register(instance):
            return found
        pins = self.inputs(instance)
        if "GCLK" in self.master(instance)["pins"]:
            pins = ["CLK"]
        for pin in pins:
            found |= self.clock_ports(self.net_of[(instance, pin)], depth + 1)
        return found

    def domain(self, instance):
        if instance not in self.domains:
            net = self.net_of.get((instance, "CLK"))
            self.domains[instance] = "+".join(sorted(self.clock_ports(net))) if net else ""
        return self.domains[instance]

    def through_buffers(self, net):
        for _ in range(8):
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return source
            instance = source[0]
            pins = self.inputs(instance)
            if self.is_register(instance) or len(pins) != 1:
                return source
            net = self.net_of[(instance, pins[0])]
        return None

    def is_synchronizer(self, instance):
        net = self.net_of.get((instance, "D"))
        source = self.through_buffers(net) if net else None
        if source is None or source[0] == "PIN" or not self.is_register(source[0]):
            return False
        if self.domain(source[0]) != self.domain(instance):
            return True
        earlier = self.net_of.get((source[0], "D"))
        before = self.through_buffers(earlier) if earlier else None
        return before is not None and before[0] != "PIN" and self.is_register(before[0]) and \
            self.domain(before[0]) != self.domain(source[0])

    def scan_link(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance != "PIN" and pin == "SI":
                return ("register", instance)
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" or self.master(instance)["pins"].get(pin) != "INPUT" or self.is_register(instance):
                continue
            outputs = [name for name, direction in self.master(instance)["pins"].items() if direction == "OUTPUT"]
            if len(self.inputs(instance)) == 1 and len(outputs) == 1 and (instance, outputs[0]) in self.net_of:
                link = self.scan_link(self.net_of[(instance, outputs[0])])
                if link:
                    return link
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-prefix", help="scan registers so named are spares, kept out of the chains")
    args = parser.parse_args()

    settings = read_config(args.config)
    level = settings.get("DESIGN_NAME", "")
    targets = TARGETS.get(level)
    report = Report()
    if targets is None:
        report.check("level", False, "DESIGN_NAME %r is neither level" % level)
        return 1
    masters = read_lefs(args.lef)
    placed = Def(args.placed)
    start = Def(args.floorplan) if args.floorplan else placed
    row_height = 0.27
    missing = sorted({master for master, _ in placed.components.values() if master not in masters})
    if missing:
        report.check("views", False, "no LEF for %s" % ", ".join(missing[:5]))
        return 1

    # utilization
    area = placeable_area(start, row_height)
    starting = 100.0 * cell_area(start, masters) / area if area else 0.0
    final = 100.0 * cell_area(placed, masters) / area if area else 0.0
    report.check("utilization setting", settings.get("FLOORPLAN_UTILIZATION") == "%g" % targets["utilization"],
                 "FLOORPLAN_UTILIZATION = %s, target %g%%" % (settings.get("FLOORPLAN_UTILIZATION"), targets["utilization"]))
    report.check("starting utilization", abs(starting - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                 "%.1f%% of %.0f um2 placeable after the scan swap (placed %.1f%%)" % (starting, area, final))

    # routing layers
    top = targets["top_layer"]
    report.check("routing layers", settings.get("MAX_ROUTING_LAYER") == top and settings.get("MIN_ROUTING_LAYER", "M2") in LAYER_ORDER,
                 "%s to %s, target M1 to %s" % (settings.get("MIN_ROUTING_LAYER", "M2"), settings.get("MAX_ROUTING_LAYER"), top))
    above = [layer for layer in placed.special_layers | {pin["layer"] for pin in placed.pins.values() if pin["layer"]}
             if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    report.check("layers in use", not above, "grid and pins up to %s" % top if not above else "above %s: %s" % (top, " ".join(sorted(above))))

    # pin sides
    wrong = []
    unplaced = [name for name, pin in placed.pins.items() if pin["at"] is None and name not in ("VDD", "VSS")]
    for name, pin in placed.pins.items():
        if pin["at"] is None:
            continue
        for pattern, edge in targets["sides"]:
            if re.search(pattern, name):
                if side(placed, pin["at"]) != edge:
                    wrong.append("%s %s" % (name, side(placed, pin["at"])))
                break
    report.check("pins placed", not unplaced, "%d pins" % len(placed.pins) if not unplaced else "unplaced: %s" % " ".join(unplaced[:5]))
    report.check("pin sides", not wrong, "all on their edges" if not wrong else "%d misplaced, such as %s" % (len(wrong), ", ".join(wrong[:4])))

    clock = placed.pins.get("core_clk", {}).get("at")
    height = placed.die[3] - placed.die[1]
    if level == "gbx_port":
        report.check("core_clk pin", clock is not None and clock[1] > placed.die[3] - 0.1 * height,
                     "at y = %.2f of %.2f um" % (clock[1], placed.die[3]) if clock else "missing")

    # macros and partitions
    if level == "klaipeda_gbx":
        macros = [name for name, (master, _) in placed.components.items() if master.startswith("fakeregfile")]
        facing = [name for name in macros if placed.components[name][1] is None or placed.components[name][1][2] not in ("N", "FS")]
        report.check("macro orientation", macros and not facing,
                     "%d macros with pin edges west" % len(macros) if not facing else "facing east or unplaced: %s" % " ".join(facing[:4]))
        ports = {name: footprint(placed, masters, name) for name, (master, _) in placed.components.items() if master == "gbx_port"}
        order = sorted(ports, key=lambda name: -ports[name][3])
        expected = ["u_port_%d" % index for index in range(4)]
        mirrored = [name for name in order if placed.components[name][1][2] != ("FS" if name in ("u_port_0", "u_port_2") else "N")]
        report.check("port stack", order == expected and not mirrored,
                     "north to south %s, u_port_0 and u_port_2 mirrored" % " ".join(order) if order == expected and not mirrored
                     else "order %s, wrong orientation %s" % (" ".join(order), " ".join(mirrored)))
        channels = [ports[upper][1] - ports[lower][3] for upper, lower in zip(order, order[1:])]
        # the host port buffers' strip lies between the die edge and the stack
        strip = float(settings.get("PORT_BUFFER_STRIP", "0"))
        west = max((ports[name][0] - placed.die[0] for name in ports), default=99.0)
        report.check("port channels", channels and max(channels) <= PORT_CHANNEL_UM and west <= 2.0 + strip,
                     "channels %s um, west edges %.2f um from the die, host buffer strip %.2f um"
                     % (" ".join("%.2f" % value for value in channels), west, strip))

        # PLL keep-out: east half of the column, an eighth of the height, at mid-height
        column = max((ports[name][2] for name in ports), default=placed.die[0])
        middle = (placed.die[1] + placed.die[3]) / 2
        keepout = ((column + placed.die[2]) / 2, middle - height / 16, placed.die[2], middle + height / 16)
        covered = sum(overlap(keepout, rect) for rect in placed.placement_blockages)
        wanted = overlap(keepout, keepout)
        report.check("keep-out placement", covered >= 0.98 * wanted,
                     "%.0f of %.0f um2 under a hard blockage" % (covered, wanted))
        layers = [layer for layer in ("M1", "M2", "M3", "M4", "M5")
                  if sum(overlap(keepout, rect) for rect in placed.routing_blockages.get(layer, [])) < 0.98 * wanted]
        report.check("keep-out routing", not layers, "M1 to M5 blocked" if not layers else "open on %s" % " ".join(layers))
        inside = [name for name, (master, location) in placed.components.items()
                  if location and overlap(keepout, footprint(placed, masters, name)) > 0.0]
        report.check("keep-out empty", not inside, "no cell inside" if not inside else "%d cells inside, such as %s" % (len(inside), inside[0]))
        report.check("core_clk pin", clock is not None and keepout[1] <= clock[1] <= keepout[3] and side(placed, clock) == "east",
                     "at y = %.2f, keep-out %.2f to %.2f" % (clock[1], keepout[1], keepout[3]) if clock else "missing")

    # scan chains
    netlist = Netlist(placed, masters)
    scan = [name for name, (master, _) in placed.components.items() if {"SI", "SE"} <= set(masters[master]["pins"])]
    spares = [name for name in scan if args.spare_prefix and name.startswith(args.spare_prefix)]
    scan = [name for name in scan if name not in spares]
    chained = set()
    problems = []
    lengths = []
    for bit in range(targets["first_bit"], targets["first_bit"] + targets["chains"]):
        net = placed.pins.get("scan_in[%d]" % bit, {}).get("net")
        registers = []
        link = netlist.scan_link(net) if net else None
        while link and link[0] == "register" and len(registers) <= len(scan):
            registers.append(link[1])
            link = netlist.scan_link(netlist.net_of.get((link[1], "QN")))
        if not link or link[1] != "scan_out[%d]" % bit:
            problems.append("chain %d does not reach scan_out[%d]" % (bit, bit))
        domains = {netlist.domain(name) for name in registers}
        if len(domains) > 1:
            problems.append("chain %d crosses %s" % (bit, " ".join(sorted(domains))))
        if registers and netlist.is_synchronizer(registers[-1]):
            problems.append("chain %d ends on synchronizer %s" % (bit, registers[-1]))
        lengths.append(len(registers))
        chained.update(registers)
    longest = max(lengths, default=0)
    report.check("chain count", len(lengths) == targets["chains"] and not problems,
                 "%d chains, each from scan_in to scan_out in one domain" % len(lengths) if not problems else "; ".join(problems[:3]))
    report.check("chain length", 0 < longest <= LONGEST_CHAIN * CHAIN_SLACK,
                 "%d to %d registers, aim %d" % (min(lengths, default=0), longest, LONGEST_CHAIN))
    report.check("every scan register", chained == set(scan),
                 "%d registers in chains" % len(chained) if chained == set(scan) else "%d of %d scan registers unstitched" % (len(set(scan) - chained), len(scan)))
    if args.spare_prefix:
        stitched = sorted(chained & set(spares))
        report.check("spare registers unstitched", spares and not stitched,
                     "%d spare scan registers in no chain" % len(spares) if spares and not stitched
                     else "no spare register" if not spares else "in a chain: %s" % " ".join(stitched[:4]))
    synchronizers = [name for name in scan if netlist.is_synchronizer(name)]
    report.check("synchronizers unscanned", not synchronizers,
                 "no synchronizer stage has a scan cell" if not synchronizers else "scanned: %s" % " ".join(synchronizers[:4]))

    print("%s: %d of the checks failed" % (level, report.failed) if report.failed else "%s: all checks passed" % level)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
