#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

from common import CHECKS, CORNER_VIEWS, FLOW_HOME, PARTITIONS, ROOT, PLATFORM, need, verdict, work

NAME = "views_check"
CHECKS_IN_ORDER = ["setup", "hold"]
GROUPS = {"top": "to top endpoints", "edge": "through port pins"}
# Bounds under set_max_delay -ignore_clock_latency and recovery checks. The view folds the port's own clock
# insertion into its arcs, where such a bound can't take it out, so they are printed but not judged here.
BOUNDS = {"path_delay", "asynchronous"}


def run(timer, threads, log, settings):
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, CHECKS_DIR=CHECKS, PROJECT_DIR=ROOT)
    environment.update(settings)
    command = [timer, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(CHECKS, "views_check.tcl")]
    with open(log, "w") as output:
        try:
            status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            output.write("%s\n" % error)
            status = 127
    slacks, clocks = {}, {}
    for line in open(log):
        words = line.split()
        try:
            if len(words) == 4 and words[0] == "figure" and words[1] in CHECKS_IN_ORDER and words[2] in GROUPS:
                slacks[(words[1], words[2])] = float(words[3])
            elif len(words) == 5 and words[0] == "group" and words[1] in CHECKS_IN_ORDER and words[2] in GROUPS:
                clocks[(words[1], words[2], words[3])] = float(words[4])
        except ValueError:
            pass
    return status, slacks, clocks


def stale(views, results):
    """view files older than the routed database they were written from"""
    routed = os.path.join(results, "6_final.odb")
    if not os.path.isfile(routed):
        return []
    return [path for path in views if os.path.getmtime(path) < os.path.getmtime(routed)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-views", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--port-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--port-libs", help="folder of the port's Liberty views; default the port's views")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--out", default="")
    args = parser.parse_args()
    folder = args.out or work(NAME)
    os.makedirs(folder, exist_ok=True)
    port_libs = args.port_libs or args.port_views

    ram_lib = os.path.join(PLATFORM, "lib", "NLDM", "fakeregfile_128x64.lib")
    top_netlist = os.path.join(args.top_views, "klaipeda_gbx.v")
    port_netlist = os.path.join(args.port_views, "gbx_port.v")
    constraints = os.path.join(args.top_views, "klaipeda_gbx_func.sdc")

    rows, clock_rows, one_sided = [], [], []
    for corner in args.corners.split():
        view = CORNER_VIEWS[corner]
        top_spef = os.path.join(args.top_views, "klaipeda_gbx_%s.spef" % view)
        port_spef = os.path.join(args.port_views, "gbx_port_%s.spef" % view)
        port_lib = os.path.join(port_libs, "gbx_port_%s.lib" % view)
        views = [top_netlist, port_netlist, constraints, top_spef, port_spef]
        need(NAME, *views + [port_lib, ram_lib])
        old = stale([top_netlist, top_spef, constraints], args.top_results) + \
            stale([port_netlist, port_spef], args.port_results)
        if old:
            return verdict(NAME, False, "views older than the routed database",
                           " ".join(os.path.relpath(path, ROOT) for path in old))

        common = {"CHECK_CORNER": corner, "CHECK_TOP": "klaipeda_gbx", "CHECK_SDC": constraints,
                  "CHECK_TREE_BUILT": "1"}
        sides = {
            "views": dict(common, CHECK_NETLISTS=top_netlist, CHECK_SPEFS=". %s" % top_spef,
                          CHECK_LIBS="%s %s" % (ram_lib, port_lib)),
            "flat": dict(common, CHECK_NETLISTS="%s %s" % (top_netlist, port_netlist),
                         CHECK_SPEFS=" ".join([".", top_spef] + ["%s %s" % (instance, port_spef)
                                                                 for instance in PARTITIONS]),
                         CHECK_LIBS=ram_lib),
        }
        found, by_clock = {}, {}
        for side, settings in sides.items():
            log = os.path.join(folder, "%s_%s.log" % (side, corner))
            status, slacks, clocks = run(args.timer, args.threads, log, settings)
            missing = [key for key in ((check, group) for check in CHECKS_IN_ORDER for group in GROUPS)
                       if key not in slacks]
            if status != 0 or missing:
                return verdict(NAME, False, "%s timing at %s did not finish" % (side, corner),
                               "timer exit %d, %d figures missing, see %s" % (status, len(missing), log))
            found[side], by_clock[side] = slacks, clocks
        for key in sorted(set(by_clock["views"]) ^ set(by_clock["flat"])):
            side = "views" if key in by_clock["views"] else "flat"
            one_sided.append((corner,) + key + (side, by_clock[side][key]))
        for check in CHECKS_IN_ORDER:
            for group in GROUPS:
                rows.append((corner, check, group, found["views"][(check, group)], found["flat"][(check, group)]))
        for key, views in by_clock["views"].items():
            if key in by_clock["flat"]:
                clock_rows.append((corner,) + key + (views, by_clock["flat"][key]))

    if not rows:
        return verdict(NAME, False, "no corner compared")
    # The worst slack of all paths can come from a bound that ignores clock latency, which the views can't
    # time, so these rows are printed and the verdict rests on the path groups of clocks below.
    print("  %-6s %-6s %-20s %10s %10s %10s" % ("corner", "check", "paths", "views", "flat", "difference"))
    for corner, check, group, views, flat in rows:
        difference = views - flat
        print("  %-6s %-6s %-20s %10.1f %10.1f %+10.1f" % (corner, check, GROUPS[group], views, flat, difference))
    judged = [row for row in clock_rows if row[3] not in BOUNDS]
    bounds = [row for row in clock_rows if row[3] in BOUNDS]
    failed_groups = [row for row in judged if abs(row[4] - row[5]) > args.tolerance]
    print("  %d path groups of clocks compared, %d beyond %.1f ps" % (len(judged), len(failed_groups), args.tolerance))
    for corner, check, selection, group, views, flat in sorted(failed_groups, key=lambda row: -abs(row[4] - row[5])):
        print("  %-6s %-6s %-20s %10.1f %10.1f %+10.1f  group %s"
              % (corner, check, GROUPS[selection], views, flat, views - flat, group))
    print("  not judged, bounds that ignore clock latency:")
    for corner, check, selection, group, views, flat in bounds:
        print("  %-6s %-6s %-20s %10.1f %10.1f %+10.1f  group %s"
              % (corner, check, GROUPS[selection], views, flat, views - flat, group))
    for corner, check, selection, group, side, slack in one_sided:
        print("  %-6s %-6s %-20s group %s only in %s timing, slack %.1f"
              % (corner, check, GROUPS[selection], group, side, slack))
    missing_clocks = [row for row in one_sided if row[3] not in BOUNDS]

    if not judged:
        return verdict(NAME, False, "no path group of clocks compared")
    largest = max(judged, key=lambda row: abs(row[4] - row[5]))
    corner, check, selection, group, views, flat = largest
    difference, paths = views - flat, "%s, group %s" % (GROUPS[selection], group)
    figure = "views against flat: largest difference %+.1f ps, %s at %s, paths %s" % (difference, check, corner,
                                                                                           paths)
    if missing_clocks:
        figure += "; %d path groups of clocks timed on one side only" % len(missing_clocks)
    return verdict(NAME, abs(difference) <= args.tolerance and not missing_clocks and judged, figure,
                   "tolerance %.1f ps" % args.tolerance)


if __name__ == "__main__":
    sys.exit(main())
