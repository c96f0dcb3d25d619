#!/usr/bin/env python3
import argparse
import os
import sys

from common import PENDING, PLATFORM, ROOT, ROUTER, VARIANT, need, pending_rows, results, run_timer, verdict, work

sys.path.insert(0, os.path.join(ROOT, "tests"))
from check_floorplan import TARGETS, UTILIZATION_TOLERANCE, Def, cell_area, placeable_area, read_lefs  # noqa: E402

ROW_HEIGHT = 0.27
PENDING_KEYS = {"gbx_port": "port_start_utilization", "klaipeda_gbx": "top_start_utilization"}
CELL_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")


def level_lefs(level, variant):
    lefs = [os.path.join(PLATFORM, "lef", lef) for lef in CELL_LEFS]
    if level == "klaipeda_gbx":
        lefs += [os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"),
                 os.path.join(results("gbx_port", variant), "gbx_port.lef")]
    return lefs


def start_variant(level, variant):
    # A variant laid out anew has a floorplan of its own. An ECO keeps the
    # floorplan, so its variant starts from base.
    if os.path.isfile(os.path.join(results(level, variant), "2_floorplan.odb")):
        return variant
    return "base"


def floorplan_def(name, level, variant):
    # The flow writes 2_floorplan.def only for its floorplan and placement
    # targets, so a missing or older one is written from the floorplan
    # database into the check's own folder.
    folder = results(level, variant)
    layout = os.path.join(folder, "2_floorplan.def")
    database = os.path.join(folder, "2_floorplan.odb")
    if os.path.isfile(layout) and not (os.path.isfile(database) and
                                       os.path.getmtime(database) > os.path.getmtime(layout)):
        return layout
    need(name, database)
    written = os.path.join(work("utilization"), "%s_2_floorplan.def" % level)
    if os.path.exists(written):
        os.remove(written)
    log = written[:-len(".def")] + ".log"
    status, _ = run_timer("write_def.tcl", log, {"CHECK_ODB": database, "CHECK_DEF": written}, ROUTER)
    if status != 0 or not os.path.isfile(written):
        verdict(name, False, "no floorplan DEF from %s" % os.path.relpath(database, ROOT),
                "see %s" % os.path.relpath(log, ROOT))
        sys.exit(1)
    return written


def utilization(name, layout, masters):
    design = Def(layout)
    missing = sorted({master for master, _ in design.components.values() if master not in masters})
    if missing:
        verdict(name, False, "no LEF for %s" % ", ".join(missing[:3]), "every master known")
        sys.exit(1)
    area = placeable_area(design, ROW_HEIGHT)
    if area <= 0:
        verdict(name, False, "no placeable area", "rows in %s" % os.path.relpath(layout, ROOT))
        sys.exit(1)
    cells = cell_area(design, masters)
    return 100.0 * cells / area, "%.1f of %.1f um2 placeable" % (cells, area)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="gbx_port", choices=sorted(PENDING_KEYS))
    parser.add_argument("--variant", default=VARIANT,
                        help="flow variant of the placed DEF, 6_final.def (CHECK_VARIANT, default base)")
    parser.add_argument("--floorplan", help="another starting DEF of the level, judged without a placed figure")
    parser.add_argument("--placed", help="another placed DEF of the level, reported")
    parser.add_argument("--pending", default=PENDING, help="list of open items")
    args = parser.parse_args()
    name = "utilization_%s" % args.level
    target = TARGETS[args.level]["utilization"]
    key = PENDING_KEYS[args.level]

    placed = args.placed
    if not args.floorplan and not placed:
        placed = os.path.join(results(args.level, args.variant), "6_final.def")
    start_from = start_variant(args.level, args.variant)
    lefs = level_lefs(args.level, start_from)
    if placed:
        lefs += [lef for lef in level_lefs(args.level, args.variant) if lef not in lefs]
    need(name, args.pending, *lefs, *([placed] if placed else []))
    masters = read_lefs(lefs)

    start = args.floorplan or floorplan_def(name, args.level, start_from)
    need(name, start)
    share, figure = utilization(name, start, masters)
    figure = "starting %.1f%% (%s) in %s, target %g%% +/- %g" % (
        share, figure, os.path.relpath(start, ROOT), target, UTILIZATION_TOLERANCE)

    # the placed figure is reported, since the target is set for the start
    if placed:
        placed_share, placed_figure = utilization(name, placed, masters)
        print("note: %s placed %.1f%% (%s) in %s, not judged"
              % (name, placed_share, placed_figure, os.path.relpath(placed, ROOT)))

    listed = key in pending_rows(args.pending)
    pending = os.path.relpath(args.pending, ROOT)
    if abs(share - target) <= UTILIZATION_TOLERANCE:
        return verdict(name, not listed, figure, "(met, but %s still lists %s)" % (pending, key))
    if listed:
        print("OPEN %s %s, listed as %s in %s" % (name, figure, key, pending))
        return 0
    return verdict(name, False, figure, "(no row %s in %s)" % (key, pending))


if __name__ == "__main__":
    sys.exit(main())
