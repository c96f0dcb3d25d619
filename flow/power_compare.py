"""Compare two sign-off power runs of one level on the workload's window of sustained traffic.

Each argument is the folder of a `signoff run --only power` whose configuration counts the activity
from the workload run's figure workload_from_ns to its workload_to_ns. The table gives each run's
window, the line words that the window carried, its power and energy, the power of each kind of cell,
that of the registers of the lock units, and the power that the figure counts apart from the instance
table (at the top, what the sign-off command states for macros and hardened blocks). A missing
report, figure or table stops the comparison with exit status 1.
"""
import json
import os
import re
import sys

LOCK_UNITS = ("u_am_lock_0.", "u_am_lock_1.", "u_line_lock.", "u_demux.")


def figures_of_run(folder):
    figures = {}
    log = os.path.join(folder, "activity", "run.log")
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def power_by_group(folder):
    kinds = {"registers": 0.0, "registers of the lock units": 0.0, "clock buffers": 0.0, "other cells": 0.0}
    table = os.path.join(folder, "power", "instances.tsv")
    with open(table) as rows:
        header = next(rows).rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError("%s: unexpected header %s" % (table, header))
        for row in rows:
            instance, cell, _, _, _, total = row.rstrip("\n").split("\t")
            watts = float(total)
            if re.match(r"(SDF|DFF)", cell):
                kinds["registers"] += watts
                if instance.startswith(LOCK_UNITS):
                    kinds["registers of the lock units"] += watts
            elif instance.startswith("clkbuf"):
                kinds["clock buffers"] += watts
            else:
                kinds["other cells"] += watts
    return kinds


def main():
    if len(sys.argv) != 3:
        print("usage: power_compare.py EARLIER_RUN LATER_RUN", file=sys.stderr)
        return 2
    columns = []
    for folder in sys.argv[1:]:
        try:
            report = json.load(open(os.path.join(folder, "report.json")))
            power = report["figures"]
            run = figures_of_run(folder)
            groups = power_by_group(folder)
            row = {
                "window from (ns)": run["workload_from_ns"],
                "window to (ns)": run["workload_to_ns"],
                "line words in the window": run["workload_words"],
                "power counted over (ns)": power["workload_ns"],
                "energy (nJ)": power["workload_energy_nj"],
                "power (mW)": power["power_mw"],
            }
            for name, watts in groups.items():
                row["%s (mW)" % name] = watts * 1e3
            # the lock units' registers are among the registers, so they are not added again
            cells = groups["registers"] + groups["clock buffers"] + groups["other cells"]
            row["counted apart from the cells (mW)"] = power["power_mw"] - cells * 1e3
        except (OSError, KeyError, ValueError, StopIteration) as error:
            print("power comparison: %s: %s" % (folder, error), file=sys.stderr)
            return 1
        window = row["window to (ns)"] - row["window from (ns)"]
        if abs(window - row["power counted over (ns)"]) > 1.0:
            print("power comparison: %s counted power over %.1f ns, not the workload window of %.1f ns"
                  % (folder, row["power counted over (ns)"], window), file=sys.stderr)
            return 1
        columns.append((report["name"], row))

    (first, earlier), (second, later) = columns
    print("%-36s %14s %14s %10s" % ("", first, second, "change"))
    for key in earlier:
        change = later[key] - earlier[key]
        print("%-36s %14.3f %14.3f %+10.3f" % (key, earlier[key], later[key], change))
    print("power change: %+.2f%% on %d against %d line words"
          % (100.0 * (later["power (mW)"] / earlier["power (mW)"] - 1.0),
             later["line words in the window"], earlier["line words in the window"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
