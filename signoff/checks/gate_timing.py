#!/usr/bin/env python3
import argparse
import math
import os
import sys

from common import design, need, run_timer, verdict, work


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final", help="a stage of the top before 6_final gives an estimate")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--min-slack", type=float, default=0.0)
    args = parser.parse_args()
    name = "gate_timing" if args.stage == "6_final" else "gate_timing_estimate_%s" % args.stage
    folder = work(name)

    worst = []
    for corner in args.corners.split():
        settings, files = design("klaipeda_gbx", corner, args.stage)
        need(name, *files)
        log = os.path.join(folder, "%s.log" % corner)
        status, lines = run_timer("gate_timing.tcl", log, settings, "openroad" if settings["CHECK_DEF"] else "sta")
        slacks = []
        for kind, gate, value in lines:
            try:
                slack = float(value)
            except ValueError:
                slack = math.inf
            if not math.isfinite(slack):
                slacks.append((-math.inf, kind, gate + " unconstrained", corner))
            else:
                slacks.append((slack, kind, gate, corner))
        if status != 0 or len(slacks) != 12:
            return verdict(name, False, "%d of 12 enable checks read at %s" % (len(slacks), corner),
                           "timer exit %d, see %s" % (status, log))
        for slack, kind, gate, _ in sorted(slacks):
            print("  %s %-5s %-26s %7.1f ps" % (corner, kind, gate, slack))
        worst.append(min(slacks))

    slack, kind, gate, corner = min(worst)
    figure = "worst %s slack %.1f ps at %s (%s/ENA)" % (kind, slack, corner, gate)
    return verdict(name, slack >= args.min_slack, figure, "%g ps" % args.min_slack)


if __name__ == "__main__":
    sys.exit(main())
