#!/usr/bin/env python3
import argparse
import os
import sys

from common import PLATFORM, ROOT, need, results, verdict

sys.path.insert(0, os.path.join(ROOT, "tests"))
from check_floorplan import Def, cell_area, placeable_area, read_lefs  # noqa: E402

STARTING = {"gbx_port": 58.0, "klaipeda_gbx": 52.0}
ROW_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="gbx_port", choices=sorted(STARTING))
    parser.add_argument("--def", dest="layout", help="another DEF of the level")
    parser.add_argument("--max", type=float, default=100.0, help="highest final utilization accepted, in percent")
    args = parser.parse_args()
    name = "utilization_%s" % args.level
    layout = args.layout or os.path.join(results(args.level), "6_final.def")
    lefs = [os.path.join(PLATFORM, "lef", lef) for lef in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")]
    if args.level == "klaipeda_gbx":
        lefs += [os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"), os.path.join(results("gbx_port"), "gbx_port.lef")]
    need(name, layout, *lefs)

    masters = read_lefs(lefs)
    placed = Def(layout)
    missing = sorted({master for master, _ in placed.components.values() if master not in masters})
    if missing:
        return verdict(name, False, "no LEF for %s" % ", ".join(missing[:3]), "every master known")
    area = placeable_area(placed, ROW_HEIGHT)
    if area <= 0:
        return verdict(name, False, "no placeable area", "rows in %s" % os.path.relpath(layout, ROOT))
    cells = cell_area(placed, masters)
    share = 100.0 * cells / area
    figure = "%.1f%% (%.0f of %.0f um2 placeable, starting target %g%%)" % (share, cells, area, STARTING[args.level])
    if args.layout:
        figure += " in %s" % os.path.basename(layout)
    return verdict(name, share <= args.max, figure, "%g%%" % args.max)


if __name__ == "__main__":
    sys.exit(main())
