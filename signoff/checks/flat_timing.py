#!/usr/bin/env python3
import argparse
import os
import sys

from common import design, need, run_timer, verdict, work


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final", help="1_2_yosys times the top's netlist without its wires")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--min-slack", type=float, default=0.0)
    args = parser.parse_args()
    name = "flat_timing" if args.stage == "6_final" else "flat_timing_estimate_%s" % args.stage
    folder = work(name)

    worst = []
    for corner in args.corners.split():
        settings, files = design("flat", corner, args.stage)
        need(name, *files)
        log = os.path.join(folder, "%s.log" % corner)
        status, _ = run_timer("flat_timing.tcl", log, settings)
        slacks = {}
        for line in open(log):
            words = line.split()
            if words[:2] == ["worst", "slack"] and len(words) == 4:
                slacks["setup" if words[2] == "max" else "hold"] = words[3]
        try:
            setup, hold = float(slacks["setup"]), float(slacks["hold"])
        except (KeyError, ValueError):
            return verdict(name, False, "no slack read at %s" % corner, "timer exit %d, see %s" % (status, log))
        if status != 0:
            return verdict(name, False, "timer exit %d at %s" % (status, corner), "see %s" % log)
        print("  %s setup %.1f ps, hold %.1f ps" % (corner, setup, hold))
        worst += [(setup, "setup", corner), (hold, "hold", corner)]

    slack, kind, corner = min(worst)
    return verdict(name, slack >= args.min_slack, "worst %s slack %.1f ps at %s in func" % (kind, slack, corner),
                   "%g ps" % args.min_slack)


if __name__ == "__main__":
    sys.exit(main())
