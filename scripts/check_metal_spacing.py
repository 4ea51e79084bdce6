# -----------------------------------------------------------------------------
# check_metal_spacing.py
# Metal gaps under the minimum spacing, whole die
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import time

from check_common import CannotRun, Report, need_file

# name, GDS layer and datatype, minimum spacing in nm (rules M1.S.1,
# M2.S.1 and M3.S.1 of the kit's design rule manual)
LAYERS = [
    ("M1", 19, 0, 18),
    ("M2", 20, 0, 18),
    ("M3", 30, 0, 18),
]
LISTED = 20


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", action="append", required=True, metavar="LEVEL=PATH",
                        help="a level's GDS, its top cell named LEVEL")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def check_level(report, level, path, threads):
    import klayout.db as kdb

    need_file(path, f"{level} GDS")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(level)
    if top is None:
        raise CannotRun(f"{path} has no cell {level}")
    dbu = layout.dbu
    store = kdb.DeepShapeStore()
    store.threads = threads
    box = top.bbox()
    report.say(f"{level}: {path}, die {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um, whole die read")

    for name, number, datatype, spacing in LAYERS:
        start = time.time()
        index = layout.find_layer(number, datatype)
        if index is None:
            raise CannotRun(f"{path} has no layer {name} ({number}/{datatype})")
        region = kdb.Region(top.begin_shapes_rec(index), store)
        shapes = region.count()
        if shapes == 0:
            raise CannotRun(f"{path} has no shape on {name} ({number}/{datatype})")

        # Every pair of edges, whatever its length, so that the line ends
        # are measured as well as the long sides.
        pairs = region.space_check(int(round(spacing / 1000.0 / dbu)))
        # The check gives each gap once from either side.
        places = {}
        for pair in pairs.each():
            box = pair.bbox()
            middle = box.center()
            places[(box.left, box.bottom, box.right, box.top)] = (pair.distance() * dbu * 1000.0,
                                                                   middle.x * dbu, middle.y * dbu)
        gaps = sorted(places.values())
        report.say(f"      {name}: {shapes} shapes, {len(gaps)} gaps under {spacing} nm "
                   f"({time.time() - start:.0f} s)")
        for gap, x, y in gaps[:LISTED]:
            report.say(f"      {name} gap {gap:5.1f} nm at ({x:.3f}, {y:.3f}) um")
        if len(gaps) > LISTED:
            report.say(f"      {len(gaps) - LISTED} more on {name}")
        worst = f"narrowest {gaps[0][0]:.1f} nm at ({gaps[0][1]:.3f}, {gaps[0][2]:.3f}) um" if gaps else ""
        report.bound(f"gaps under {spacing} nm, {name}, {level}", len(gaps), 0, "", where=worst)


def main():
    args = parse_args()
    report = Report("metal spacing", args.out)

    def body(report):
        for item in args.gds:
            level, separator, path = item.partition("=")
            if not separator or not level or not path:
                raise CannotRun(f"--gds {item} is not LEVEL=PATH")
            check_level(report, level, path, args.threads)

    report.run(body)


if __name__ == "__main__":
    sys.exit(main())
