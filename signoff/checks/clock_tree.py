#!/usr/bin/env python3
import argparse
import os
import sys

from common import PARTITIONS, design, need, run_timer, verdict, work

SERDES = ("hrx_clk", "htx_clk", "lrx_clk", "ltx_clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="gbx_port", choices=["gbx_port", "klaipeda_gbx", "flat"])
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--stage", default="6_final", help="1_2_yosys gives a flat estimate before the top is routed")
    parser.add_argument("--core-insertion", type=float, default=595.0)
    parser.add_argument("--core-skew", type=float, default=80.0)
    parser.add_argument("--block-skew", type=float, default=100.0)
    parser.add_argument("--serdes-insertion", type=float, default=350.0)
    parser.add_argument("--serdes-skew", type=float, default=80.0)
    args = parser.parse_args()
    name = "clock_tree_%s" % args.level
    if args.stage != "6_final":
        name += "_estimate_%s" % args.stage
    settings, files = design(args.level, args.corner, args.stage)
    need(name, *files)

    log = os.path.join(work(name), "%s.log" % args.corner)
    status, lines = run_timer("clock_tree.tcl", log, settings)
    figures = {words[0]: words[1] for words in lines}
    clocks = sorted(key[len("sinks_"):] for key in figures if key.startswith("sinks_"))
    if status != 0 or "core_clk" not in clocks:
        return verdict(name, False, "no clock figures", "timer exit %d, see %s" % (status, log))

    # limits by clock and by group of sinks
    checks = []
    for clock in clocks:
        serdes = clock.startswith(SERDES)
        if not serdes and clock != "core_clk":
            continue
        insertion = "insertion_%s_all" % clock
        if insertion not in figures:
            checks.append((clock + " insertion", None, 0.0))
            continue
        if serdes:
            checks.append((clock + " insertion", float(figures[insertion]), args.serdes_insertion))
            checks.append((clock + " skew", float(figures["skew_%s_all" % clock]), args.serdes_skew))
            continue
        checks.append((clock + " insertion", float(figures[insertion]), args.core_insertion))
        if args.level == "flat":
            checks.append((clock + " skew block-wide", float(figures["skew_%s_all" % clock]), args.block_skew))
            for group in PARTITIONS + ["top"]:
                key = "skew_%s_%s" % (clock, group)
                checks.append(("%s skew in %s" % (clock, group), float(figures[key]) if key in figures else None,
                               args.core_skew))
        else:
            checks.append((clock + " skew", float(figures["skew_%s_all" % clock]), args.core_skew))

    failed = []
    closest = None
    for label, figure, limit in checks:
        if figure is None:
            print("  %-34s no sinks" % label)
            failed.append((label, "no sinks", "%g ps" % limit))
            continue
        print("  %-34s %7.1f ps   limit %g ps" % (label, figure, limit))
        if figure > limit:
            failed.append((label, "%.1f ps" % figure, "%g ps" % limit))
        elif closest is None or figure / limit > closest[1] / closest[2]:
            closest = (label, figure, limit)
    if failed:
        label, figure, limit = failed[0]
        extra = " (%d more)" % (len(failed) - 1) if len(failed) > 1 else ""
        return verdict(name, False, "%s %s at %s%s" % (label, figure, args.corner, extra), limit)
    return verdict(name, True, "%d figures within limits at %s, closest %s %.1f ps of %g"
                   % (len(checks), args.corner, closest[0], closest[1], closest[2]))


if __name__ == "__main__":
    sys.exit(main())
