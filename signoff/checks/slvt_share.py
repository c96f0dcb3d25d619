#!/usr/bin/env python3
import argparse
import os
import re
import sys

from common import ROOT, need, results, verdict

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    """the master of every instance, from a netlist or a DEF"""
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="gbx_port", choices=["gbx_port", "klaipeda_gbx"])
    parser.add_argument("--netlist", help="another netlist or DEF of the level")
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()
    path = args.netlist or os.path.join(results(args.level), "6_final.v")
    name = "slvt_share_%s" % args.level
    need(name, path)

    cells = [master for master in masters(path) if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    if not cells:
        return verdict(name, False, "no standard cells read", "from %s" % os.path.relpath(path, ROOT))
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    figure = "%.1f%% (%d of %d cells)" % (share, slvt, len(cells))
    if args.netlist:
        figure += " in %s" % os.path.basename(path)
    return verdict(name, share <= args.limit, figure, "%g%%" % args.limit)


if __name__ == "__main__":
    sys.exit(main())
