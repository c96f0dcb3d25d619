#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

from common import PLATFORM, ROOT, results, verdict
from netlist import Netlist

SCAN_FLOPS = ("SDFH", "SDFL")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CASE = re.compile(r"^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?\s*scan_en\s*\}?\s*\]", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)")
NEXT_STATE = re.compile(r"\bnext_state\s*:\s*\"([^\"]*)\"")
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([!()*+&|'^])|(\S))")


def parse(text):
    """a Liberty boolean expression as a function of a dict of pin values"""
    tokens = []
    for name, operator, other in TOKEN.findall(text):
        if other:
            raise ValueError("unexpected '%s' in '%s'" % (other, text))
        tokens.append(name or operator)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            inner = primary()
            value = lambda pins: not inner(pins)
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("unbalanced '%s'" % text)
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = lambda pins, name=token: pins[name]
        else:
            raise ValueError("no operand in '%s'" % text)
        while peek() == "'":
            take()
            value = (lambda inner: lambda pins: not inner(pins))(value)
        return value

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return lambda pins: all(term(pins) for term in terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|", "^"):
            operator = take()
            right = conjunction()
            left = terms.pop() if operator == "^" else None
            terms.append((lambda a, b: lambda pins: a(pins) != b(pins))(left, right) if left else right)
        return lambda pins: any(term(pins) for term in terms)

    function = disjunction()
    if peek() is not None:
        raise ValueError("trailing '%s' in '%s'" % (peek(), text))
    return function


def next_states(paths, masters):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        cells = list(CELL.finditer(text))
        for index, cell in enumerate(cells):
            if cell.group(1) not in masters:
                continue
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            state = NEXT_STATE.search(text, cell.end(), end)
            found.setdefault(cell.group(1), []).append((path, state.group(1) if state else None))
    return found


def holds_scan_input(expression):
    """with SE high the next state follows SI alone; with SE low it follows D"""
    function = parse(expression)

    def state(d, si, se):
        return function({"D": d, "SI": si, "SE": se})

    levels = (False, True)
    ignores_d = all(state(False, si, True) == state(True, si, True) for si in levels)
    follows_si = all(state(d, False, True) != state(d, True, True) for d in levels)
    follows_d = all(state(False, si, False) != state(True, si, False) for si in levels)
    return ignores_d and follows_si and follows_d


def enable_source(netlist, drivers, assigned, net):
    """the input port that drives a net through buffers, inverters and assigns, and the inversions on the way"""
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if netlist.ports.get(net) == "input":
            return net, inversions
        if net in assigned:
            net = assigned[net]
        elif net in drivers:
            instance, kind = drivers[net]
            inversions += kind == "inverter"
            net = netlist.pins[instance].get("A")
        else:
            break
    return None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--constraints")
    parser.add_argument("--liberty", action="append")
    args = parser.parse_args()
    netlist_path = args.netlist or os.path.join(results(args.level), "6_final.v")
    constraints = args.constraints or os.path.join(ROOT, "constraints", args.level, "shift_1_2.sdc")
    libraries = args.liberty or sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_*VT_*.lib*")))
    name = "scan_exception %s" % args.level

    for path in [netlist_path, constraints] + libraries:
        if not os.path.isfile(path):
            return verdict(name, False, "%s is missing" % path)
    if not libraries:
        return verdict(name, False, "no Liberty file to read")

    # the false path to the data inputs stands on scan_en held at 1
    if not CASE.search(open(constraints).read()):
        return verdict(name, False, "%s holds no set_case_analysis 1 on scan_en" % constraints)

    netlist = Netlist(netlist_path, args.level)
    drivers = {}
    for instance, cell in netlist.cells.items():
        output = netlist.pins[instance].get("Y")
        if output and cell.startswith(BUFFERS):
            drivers[output] = (instance, "buffer")
        elif output and cell.startswith(INVERTERS):
            drivers[output] = (instance, "inverter")
    assigned = dict(netlist.assigns)

    flops = sorted(instance for instance, cell in netlist.cells.items() if cell.startswith(SCAN_FLOPS))
    if not flops:
        return verdict(name, False, "%s holds no scan flip-flop" % netlist_path)
    # A flip-flop whose data input and scan enable both hang on tie cells, as a spare register's do, ends no
    # path, so the false path to its data input hides nothing.
    ties = set()
    for instance, cell in netlist.cells.items():
        if cell.startswith(("TIELO", "TIEHI")):
            ties.update(net for pin, net in netlist.pins[instance].items() if pin in ("L", "H"))
    tied = [instance for instance in flops
            if netlist.pins[instance].get("D") in ties and netlist.pins[instance].get("SE") in ties]
    problems = []
    for instance in flops:
        if instance in tied:
            continue
        net = netlist.pins[instance].get("SE")
        source, inversions = enable_source(netlist, drivers, assigned, net)
        if source != "scan_en" or inversions % 2:
            problems.append("%s: SE on %s, reached from %s with %d inversions" % (instance, net, source, inversions))

    # the cell's own function: with SE high the data input takes no part
    masters = sorted({netlist.cells[instance] for instance in flops})
    functions = next_states(libraries, set(masters))
    for master in masters:
        if master not in functions:
            problems.append("%s: no Liberty file given defines it" % master)
            continue
        for path, expression in functions[master]:
            try:
                if expression is None or not holds_scan_input(expression):
                    problems.append("%s in %s: next state '%s' depends on D with SE high" %
                                    (master, os.path.basename(path), expression))
            except ValueError as error:
                problems.append("%s in %s: %s" % (master, os.path.basename(path), error))

    for problem in problems[:10]:
        print("  " + problem)
    return verdict(name, not problems,
                   "%d scan flip-flops of %d masters take SE from scan_en and ignore D with SE high, in %d Liberty files%s"
                   % (len(flops) - len(tied), len(masters), len(libraries),
                      ", and %d have D and SE on tie cells" % len(tied) if tied else "") if not problems else
                   "%d problems among %d scan flip-flops" % (len(problems), len(flops)))


if __name__ == "__main__":
    sys.exit(main())
