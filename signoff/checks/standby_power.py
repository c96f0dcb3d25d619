#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys

from common import ROOT, THREADS, design, need, run_timer, verdict, work

SCOPE = "power_bench/tb/dut"


def sources():
    rtl = []
    for folder in ("rtl/common", "rtl/port", "rtl/top", "rtl/macros"):
        rtl += sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    bench = sorted(glob.glob(os.path.join(ROOT, "tb", "*.sv")))
    first = [path for path in rtl + bench if path.endswith("_pkg.sv")]
    rest = [path for path in rtl + bench if not path.endswith("_pkg.sv") and not path.endswith("klaipeda_gbx_tb.sv")]
    return first + rest + [os.path.join(ROOT, "tb", "klaipeda_gbx_tb.sv")]


def build(folder):
    includes = ["-I%s" % os.path.join(ROOT, name) for name in ("rtl/common", "rtl/port", "rtl/top", "rtl/macros", "tb")]
    # the bench's files carry no timescale and count in nanoseconds
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1fs", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_bench", "-j", THREADS,
               "--Mdir", os.path.join(folder, "obj"), "-o", "Vpower_bench"] + includes + sources()
    command += [os.path.join(os.path.dirname(__file__), name) for name in ("power_cells.sv", "power_bench.sv")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            return "the bench did not build, see %s" % log.name
    return None


def simulate(folder, test):
    """runs one test of the bench and leaves its activity in SAIF"""
    binary = os.path.join(folder, "obj", "Vpower_bench")
    saif = os.path.join(folder, "%s.saif" % test)
    log = os.path.join(folder, "%s.log" % test)
    with open(log, "w") as output:
        status = subprocess.call([binary, "+test=%s" % test, "+dump=%s" % saif], stdout=output,
                                 stderr=subprocess.STDOUT, cwd=folder)
    if status != 0 or "BENCH PASS" not in open(log).read() or not os.path.isfile(saif):
        return None, "the %s run failed, see %s" % (test, log)
    return saif, None


def cell_power(log):
    """total power less the macros, in watts, from the power report"""
    groups = {}
    for line in open(log):
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[words[0]] = float(words[4])
            except ValueError:
                pass
    if "Total" not in groups:
        return None
    return groups["Total"] - groups.get("Macro", 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--limit", type=float, default=15.0, help="standby share of the workload's power, in percent")
    args = parser.parse_args()
    name = "standby_power"
    folder = work(name)
    settings, files = design("flat", args.corner)
    need(name, *(files + sources()))

    problem = build(folder)
    if problem:
        return verdict(name, False, "no activity", problem)
    power = {}
    for test in ("workload", "standby"):
        saif, problem = simulate(folder, test)
        if problem:
            return verdict(name, False, "no activity", problem)
        log = os.path.join(folder, "power_%s.log" % test)
        status, _ = run_timer("power.tcl", log, dict(settings, CHECK_SAIF=saif, CHECK_SCOPE=SCOPE))
        power[test] = cell_power(log)
        if status != 0 or not power[test]:
            return verdict(name, False, "no power read for %s" % test, "timer exit %d, see %s" % (status, log))
        print("  %-8s standard cells %.3f mW" % (test, power[test] * 1e3))

    share = 100.0 * power["standby"] / power["workload"]
    figure = "%.1f%% (%.3f of %.3f mW, standard cells at %s)" % (share, power["standby"] * 1e3,
                                                                  power["workload"] * 1e3, args.corner)
    return verdict(name, share <= args.limit, figure, "%g%%" % args.limit)


if __name__ == "__main__":
    sys.exit(main())
