#!/usr/bin/env python3
import argparse
import os
import sys

from common import design, need, run_timer, verdict, work


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final", help="a stage of the top before 6_final gives an estimate")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()
    name = "trunk" if args.stage == "6_final" else "trunk_estimate_%s" % args.stage
    folder = work(name)

    report = []
    spreads = []
    for corner in args.corners.split():
        settings, files = design("klaipeda_gbx", corner, args.stage)
        need(name, *files)
        log = os.path.join(folder, "%s.log" % corner)
        status, lines = run_timer("trunk.tcl", log, settings, "openroad" if settings["CHECK_DEF"] else "sta")
        ports = {words[1]: float(words[2]) for words in lines if words[0] == "port"}
        gates = {words[1]: float(words[2]) for words in lines if words[0] == "gate"}
        if status != 0 or len(ports) != 4 or len(gates) != 6:
            return verdict(name, False, "%d partition pins and %d gates read at %s" % (len(ports), len(gates), corner),
                           "4 and 6, timer exit %d, see %s" % (status, log))
        for pin, arrival in sorted(ports.items()) + sorted(gates.items()):
            report.append("%s %-28s %7.1f ps" % (corner, pin, arrival))
        spread = max(ports.values()) - min(ports.values())
        gate_spread = max(gates.values()) - min(gates.values())
        report.append("%s partition pins spread %.1f ps, gates spread %.1f ps" % (corner, spread, gate_spread))
        spreads.append((spread, corner))

    with open(os.path.join(folder, "trunk.txt"), "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join("  " + line for line in report))
    spread, corner = max(spreads)
    figure = "%.1f ps between partition clock pins at %s" % (spread, corner)
    return verdict(name, spread <= args.limit, figure, "%g ps" % args.limit)


if __name__ == "__main__":
    sys.exit(main())
