#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import traceback
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = [os.path.join(FLOW_HOME, "platforms", "asap7", "lef", name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")]

# the mix of every module (specification, Spare cells)
ROLES = [
    ("ff0", "SDFHx1_ASAP7_75t_R"),
    ("ff1", "SDFHx1_ASAP7_75t_R"),
    ("ffr", "DFFASRHQNx1_ASAP7_75t_R"),
    ("and2", "AND2x2_ASAP7_75t_R"),
    ("or2", "OR2x2_ASAP7_75t_R"),
    ("nand2", "NAND2x1_ASAP7_75t_R"),
    ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("inv0", "INVx1_ASAP7_75t_R"),
    ("inv1", "INVx1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"),
    ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("ao22", "AO22x1_ASAP7_75t_R"),
    ("buf", "BUFx2_ASAP7_75t_R"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R"),
    ("tielo", "TIELOx1_ASAP7_75t_R"),
]
ROLE_MASTERS = dict(ROLES)
SPARE_REGISTERS = ("ff0", "ff1", "ffr")
TIE_ROLES = ("tiehi", "tielo")
TIED_HIGH = {("ffr", "RESETN"), ("ffr", "SETN")}

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
SHOWN = 5


class InputError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("no LEF %s" % path)
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macro = masters[name] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin_name:
                pin = None
            elif words[0] == "END" and len(words) > 1 and pin is None and words[1] == name:
                macro = None
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = macro["pins"][pin_name] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is None and words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError("unparsed SIZE of %s in %s" % (name, path))
    return masters


def signal_pins(master, direction):
    pins = []
    for pin, shape in master["pins"].items():
        if shape["use"] in ("POWER", "GROUND"):
            continue
        if (shape["direction"] == "OUTPUT") == (direction == "output"):
            pins.append(pin)
    return pins


def statements(lines, section, count):
    """the statements of one DEF section, each as its tokens and first line"""
    tokens = []
    first = None
    read = 0
    for number, line in lines:
        words = line.split()
        for index, word in enumerate(words):
            if word.startswith("#"):
                words = words[:index]
                break
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise InputError("unparsed line %d in %s" % (number, section))
            if read != count:
                raise InputError("%s holds %d of the %d it declares" % (section, read, count))
            return
        for word in words:
            if first is None:
                first = number
            if word == ";":
                if tokens[:1] != ["-"] or len(tokens) < 3:
                    raise InputError("unparsed statement at line %d in %s" % (first, section))
                yield tokens, first
                read += 1
                tokens = []
                first = None
            else:
                tokens.append(word)
    raise InputError("no END %s" % section)


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError("no DEF %s" % path)
        self.design = None
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        ended = False
        lines = enumerate(open(path), 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) == 3:
                self.design = words[1]
            elif keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise InputError("unparsed UNITS at line %d" % number)
                self.units = int(words[3])
            elif keyword == "COMPONENTS":
                for tokens, first in statements(lines, "COMPONENTS", self.count(words, number)):
                    self.component(tokens, first)
            elif keyword == "NETS":
                for tokens, first in statements(lines, "NETS", self.count(words, number)):
                    self.net(tokens, first)
            elif keyword in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise InputError("no END %s" % keyword)
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
        for part, value in (("DESIGN", self.design), ("UNITS DISTANCE MICRONS", self.units),
                            ("COMPONENTS", self.components or None), ("NETS", self.nets or None)):
            if value is None:
                raise InputError("no %s in %s" % (part, path))
        if not ended:
            raise InputError("no END DESIGN in %s" % path)

    @staticmethod
    def count(words, number):
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise InputError("unparsed %s at line %d" % (words[0], number))
        return int(words[1])

    def component(self, tokens, first):
        name, master = tokens[1], tokens[2]
        status = point = orient = None
        index = 3
        while index < len(tokens):
            if tokens[index] != "+":
                raise InputError("unparsed component %s at line %d" % (name, first))
            option = tokens[index + 1] if index + 1 < len(tokens) else ""
            if option in ("PLACED", "FIXED", "COVER"):
                place = tokens[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise InputError("unparsed placement of %s at line %d" % (name, first))
                try:
                    point = (int(place[1]), int(place[2]))
                except ValueError:
                    raise InputError("unparsed placement of %s at line %d" % (name, first))
                status, orient = option, place[4]
                index += 7
            else:
                if option == "UNPLACED":
                    status = option
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        if name in self.components:
            raise InputError("component %s twice" % name)
        self.components[name] = {"master": master, "status": status, "point": point, "orient": orient}

    def net(self, tokens, first):
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] != "(":
                raise InputError("unparsed net %s at line %d" % (name, first))
            end = tokens.index(")", index) if ")" in tokens[index:] else -1
            if end < index + 3:
                raise InputError("unparsed net %s at line %d" % (name, first))
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance != "PIN":
                if instance not in self.components:
                    raise InputError("net %s reaches %s, which is no component" % (name, instance))
                if (instance, pin) in self.pin_net:
                    raise InputError("%s %s on nets %s and %s" % (instance, pin, self.pin_net[instance, pin], name))
                self.pin_net[instance, pin] = name
            pins.append((instance, pin))
            index = end + 1
        if name in self.nets:
            raise InputError("net %s twice" % name)
        self.nets[name] = pins


def listed(problems):
    text = ", ".join(problems[:SHOWN])
    if len(problems) > SHOWN:
        text += " and %d more" % (len(problems) - SHOWN)
    return text


def footprint(component, master, unit):
    """the cell's box in um"""
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["point"][0] / unit, component["point"][1] / unit
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="a LEF beside the kit's, such as a block's")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--min-share", type=float, default=1.5, help="percent of the placed cells")
    parser.add_argument("--max-register-reach-um", type=float, required=True)
    parser.add_argument("--max-module-reach-um", type=float, required=True)
    args = parser.parse_args()
    level = os.path.basename(args.layout)

    try:
        masters = read_lefs(KIT_LEFS + args.lef)
        layout = Layout(args.layout)
        level = layout.design
        unknown = sorted({part["master"] for part in layout.components.values()} - set(masters))
        if unknown:
            raise InputError("no LEF for %s" % listed(unknown))
        unsized = sorted({part["master"] for part in layout.components.values()
                          if masters[part["master"]]["size"] is None})
        if unsized:
            raise InputError("no SIZE for %s" % listed(unsized))
    except (OSError, InputError) as error:
        print("FAIL spares_input %s" % error)
        print("FAIL spares %s: input (%s)" % (level, error))
        return 1
    unit = float(layout.units)
    components = layout.components

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    # placed cells, as sign-off counts them
    placed = [name for name, part in components.items()
              if not part["master"].startswith(PHYSICAL) and masters[part["master"]]["class"] not in MACRO_CLASSES]
    placed_area = sum(area(name) for name in placed)

    # spares by module
    pattern = re.compile(re.escape(args.prefix) + r"(\d+)_(\w+)$")
    spares = sorted(name for name in components if name.startswith(args.prefix))
    modules = defaultdict(dict)
    roles = {}
    misnamed = []
    for name in spares:
        match = pattern.match(name)
        if not match or match.group(2) not in ROLE_MASTERS:
            misnamed.append(name)
            continue
        module = args.prefix + match.group(1)
        modules[module][match.group(2)] = name
        roles[name] = (module, match.group(2))

    print("spares of %s in %s, prefix %s" % (level, args.layout, args.prefix))
    print()
    print("%-26s %7s %11s" % ("master", "count", "area um2"))
    by_master = defaultdict(list)
    for name in spares:
        by_master[components[name]["master"]].append(name)
    for master in sorted(by_master):
        print("%-26s %7d %11.3f" % (master, len(by_master[master]), sum(area(name) for name in by_master[master])))
    spare_area = sum(area(name) for name in spares)
    print("%-26s %7d %11.3f" % ("all spares", len(spares), spare_area))
    count_share = 100.0 * len(spares) / len(placed) if placed else 0.0
    area_share = 100.0 * spare_area / placed_area if placed_area else 0.0
    print()
    print("placed cells %d, spares %.2f%% of them" % (len(placed), count_share))
    print("cell area %.3f um2, spares %.2f%% of it" % (placed_area, area_share))
    print()

    # module places: origin at the lower left of the cells' box
    centres = {}
    unplaced = [name for name in spares if components[name]["point"] is None]
    print("%-12s %5s %10s %10s %10s %10s" % ("module", "cells", "origin x", "origin y", "centre x", "centre y"))
    for module in sorted(modules, key=lambda module: int(module[len(args.prefix):])):
        boxes = [footprint(components[name], masters[components[name]["master"]], unit)
                 for name in modules[module].values() if components[name]["point"] is not None]
        if not boxes:
            print("%-12s %5d %10s" % (module, len(modules[module]), "unplaced"))
            continue
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        centres[module] = ((x0 + x1) / 2, (y0 + y1) / 2)
        print("%-12s %5d %10.3f %10.3f %10.3f %10.3f" % ((module, len(modules[module]), x0, y0) + centres[module]))
    print()

    results = []

    def verdict(check, problems, figure, limit=""):
        if problems:
            print(("FAIL spares_%s %s %s" % (check, listed(problems), limit)).rstrip())
            results.append("%s (%s)" % (check, listed(problems[:1]) +
                                       (" and %d more" % (len(problems) - 1) if len(problems) > 1 else "")))
        else:
            print("PASS spares_%s %s" % (check, figure))

    # the mix
    problems = []
    if not modules:
        problems.append("no module named %sNN_<role>" % args.prefix)
    for module in sorted(modules):
        missing = [role for role, _ in ROLES if role not in modules[module]]
        if missing:
            problems.append("%s lacks %s" % (module, " ".join(missing)))
        for role, name in sorted(modules[module].items()):
            if components[name]["master"] != ROLE_MASTERS[role]:
                problems.append("%s is %s, not %s" % (name, components[name]["master"], ROLE_MASTERS[role]))
    problems += ["%s is no role of the mix" % name for name in misnamed]
    verdict("mix", problems, "%d module%s, each with the %d cells of the mix"
            % (len(modules), "" if len(modules) == 1 else "s", len(ROLES)))

    # the count against the placed cells
    problems = []
    if count_share < args.min_share:
        problems.append("%d spares are %.2f%% of %d placed cells" % (len(spares), count_share, len(placed)))
    verdict("share", problems, "%d spares are %.2f%% of %d placed cells, at least %g%%"
            % (len(spares), count_share, len(placed), args.min_share), "(at least %g%%)" % args.min_share)

    # inputs on the module's own tie, each tie net driven by its tie cell alone
    problems = []
    ties = {}
    for module in sorted(modules):
        for role in TIE_ROLES:
            name = modules[module].get(role)
            if name is None:
                continue
            for pin in signal_pins(masters[components[name]["master"]], "output"):
                net = layout.pin_net.get((name, pin))
                if net is None:
                    problems.append("%s %s on no net" % (name, pin))
                else:
                    ties[module, role] = net
    for name in spares:
        if name not in roles:
            continue
        module, role = roles[name]
        for pin in sorted(signal_pins(masters[components[name]["master"]], "input")):
            tie = "tiehi" if (role, pin) in TIED_HIGH else "tielo"
            net = layout.pin_net.get((name, pin))
            if net is None:
                problems.append("%s %s on no net" % (name, pin))
            elif (module, tie) not in ties:
                problems.append("%s %s on %s, with no %s net in %s" % (name, pin, net, tie, module))
            elif net != ties[module, tie]:
                problems.append("%s %s on %s, not %s" % (name, pin, net, ties[module, tie]))
    for (module, role), net in sorted(ties.items()):
        driver = modules[module][role]
        for instance, pin in layout.nets[net]:
            if instance == driver:
                continue
            if instance == "PIN":
                problems.append("tie net %s reaches port %s" % (net, pin))
            elif roles.get(instance, ("",))[0] != module or \
                    pin not in signal_pins(masters[components[instance]["master"]], "input"):
                problems.append("tie net %s reaches %s %s" % (net, instance, pin))
    verdict("ties", problems, "every input on its module's tie net, %d tie nets each with its tie cell alone"
            % len(ties))

    # outputs open
    problems = []
    for name in spares:
        if roles.get(name, ("", ""))[1] in TIE_ROLES:
            continue
        for pin in sorted(signal_pins(masters[components[name]["master"]], "output")):
            net = layout.pin_net.get((name, pin))
            if net is not None:
                problems.append("%s %s on net %s" % (name, pin, net))
    verdict("outputs", problems, "no spare output on a net")

    # fixed
    problems = ["%s %s" % (name, components[name]["status"] or "without status")
                for name in spares if components[name]["status"] != "FIXED"]
    verdict("fixed", problems, "all %d spares FIXED" % len(spares))

    # one prefix: cells named and mastered as spares, with another prefix
    problems = []
    look_alike = re.compile(r"(.*?)(\d+)_([^_]+)$")
    for name, part in sorted(components.items()):
        match = look_alike.match(name)
        if match and not name.startswith(args.prefix) and ROLE_MASTERS.get(match.group(3)) == part["master"]:
            problems.append("%s without the prefix %s" % (name, args.prefix))
    verdict("prefix", problems, "every spare named %sNN_<role>" % args.prefix)

    # reach, Euclidean, from each register's placement point (its lower-left corner in the DEF)
    spare_registers = [name for name in spares if roles.get(name, ("", ""))[1] in SPARE_REGISTERS
                       and components[name]["point"] is not None]
    registers = [name for name in placed if not name.startswith(args.prefix)
                 and not components[name]["master"].startswith("ICG")
                 and "CLK" in masters[components[name]["master"]]["pins"]]
    unplaced += [name for name in registers if components[name]["point"] is None]
    limits = (("register_reach", args.max_register_reach_um), ("module_reach", args.max_module_reach_um))
    if unplaced or not registers or not spare_registers or not centres:
        reason = ("%s without a place" % listed(unplaced) if unplaced else
                  "no register besides the spares" if not registers else "no spare to reach")
        for check, limit in limits:
            verdict(check, [reason], "", "(limit %g um)" % limit)
    else:
        targets = {
            "register_reach": [(name, components[name]["point"][0] / unit, components[name]["point"][1] / unit)
                               for name in spare_registers],
            "module_reach": [(module + " centre", x, y) for module, (x, y) in centres.items()],
        }
        for check, limit in limits:
            worst = (-1.0, None, None)
            for name in registers:
                x, y = components[name]["point"][0] / unit, components[name]["point"][1] / unit
                nearest = min((math.hypot(x - tx, y - ty), target) for target, tx, ty in targets[check])
                if nearest[0] > worst[0]:
                    worst = (nearest[0], name, nearest[1])
            distance, register, target = worst
            figure = "%.2f um to %s from %s, Euclidean over %d registers" % (distance, target, register, len(registers))
            problems = [figure] if distance > limit else []
            verdict(check, problems, figure + ", at most %g um" % limit, "(limit %g um)" % limit)

    if results:
        print("FAIL spares %s: %s" % (level, ", ".join(results)))
        return 1
    print("SPARES PASS %s" % level)
    return 0


if __name__ == "__main__":
    # a crash never ends on a pass line
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print("FAIL spares %s: crash (%s)" % (sys.argv[1] if len(sys.argv) > 1 else "", error))
        sys.exit(1)
