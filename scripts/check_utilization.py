# -----------------------------------------------------------------------------
# check_utilization.py
# Slice cell and macro area over the core
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Report, need_file, CannotRun

# fill and decap are CORE SPACER in the kit's LEF
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(report):
        need_file(args.db, "slice database")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.db)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            raise CannotRun(f"{args.db} holds no block")
        block = chip.getBlock()
        if block.getName() != "eri_slice":
            raise CannotRun(f"{args.db} holds {block.getName()}, not eri_slice")
        dbu = block.getDbUnitsPerMicron()

        core = block.getCoreArea()
        core_area = core.dx() * core.dy() / dbu / dbu
        if core_area <= 0:
            raise CannotRun("the core area is empty")

        area = {"cells": 0.0, "macros": 0.0, "left out": 0.0}
        count = {"cells": 0, "macros": 0, "left out": 0}
        for inst in block.getInsts():
            master = inst.getMaster()
            size = master.getWidth() * master.getHeight() / dbu / dbu
            kind = master.getType()
            if master.isBlock():
                group = "macros"
            elif kind in LEFT_OUT:
                group = "left out"
            else:
                group = "cells"
            area[group] += size
            count[group] += 1
        if count["macros"] != 10:
            raise CannotRun(f"the slice holds {count['macros']} macros, not 10")

        report.say(f"database  {args.db}")
        report.say("Counted: standard cells and macros; fill, decap, taps and antenna cells are left out.")
        report.say()
        report.say(f"{'part':<12} {'instances':>10} {'area um2':>12}")
        for group in ("cells", "macros", "left out"):
            report.say(f"{group:<12} {count[group]:>10} {area[group]:>12.1f}")
        report.say(f"{'core':<12} {'':>10} {core_area:>12.1f}  ({core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um)")
        report.say()

        utilization = 100.0 * (area["cells"] + area["macros"]) / core_area
        low, high = args.target - args.tolerance, args.target + args.tolerance
        report.bound("utilization, not below", utilization, low, "%", most=False)
        report.bound("utilization, not above", utilization, high, "%",
                     f"specification {args.target:g}%, off by {utilization - args.target:+.1f} points")

    Report("slice_utilization", args.out).run(body)


if __name__ == "__main__":
    main()
