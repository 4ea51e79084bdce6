# -----------------------------------------------------------------------------
# check_slvt.py
# SLVT share of cells on both levels' netlists
# -----------------------------------------------------------------------------

import argparse
import re

from check_common import Report, need_file, netlist_instances, CannotRun

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLICES = ["u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se"]


def count(path, top):
    """Logic cells and SLVT cells of one netlist, through its own submodules."""
    modules = netlist_instances(path)
    if top not in modules:
        raise CannotRun(f"{path} has no module {top}")
    totals = {}

    def walk(name):
        if name in totals:
            return totals[name]
        cells = slvt = 0
        for cell, _ in modules[name]:
            if cell in modules:
                sub_cells, sub_slvt = walk(cell)
                cells += sub_cells
                slvt += sub_slvt
            elif KIT_CELL.search(cell) and not PHYSICAL.match(cell):
                cells += 1
                slvt += cell.endswith("_ASAP7_75t_SL")
        totals[name] = (cells, slvt)
        return totals[name]

    cells, slvt = walk(top)
    slices = [instance for cell, instance in modules[top] if cell == "eri_slice"]
    return cells, slvt, slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(report):
        need_file(args.slice, "slice netlist")
        need_file(args.top, "top netlist")
        report.say(f"slice netlist  {args.slice}")
        report.say(f"top netlist    {args.top}")
        report.say("Counted: kit logic cells; taps, fill and decap are left out, and so are macros.")
        report.say()

        slice_cells, slice_slvt, _ = count(args.slice, "eri_slice")
        top_cells, top_slvt, slices = count(args.top, "eri_cluster")
        if sorted(slices) != sorted(SLICES):
            raise CannotRun(f"the top instantiates eri_slice as {sorted(slices)}, not {SLICES}")
        whole_cells = top_cells + len(slices) * slice_cells
        whole_slvt = top_slvt + len(slices) * slice_slvt

        report.say(f"{'level':<34} {'cells':>8} {'SLVT':>8}")
        for label, cells, slvt in [("eri_slice", slice_cells, slice_slvt),
                                   ("eri_cluster own", top_cells, top_slvt),
                                   ("cluster, slices four times", whole_cells, whole_slvt)]:
            report.say(f"{label:<34} {cells:>8} {slvt:>8}")
        report.say()
        for label, cells, slvt in [("slvt share, eri_slice", slice_cells, slice_slvt),
                                   ("slvt share, eri_cluster own", top_cells, top_slvt),
                                   ("slvt share, whole cluster", whole_cells, whole_slvt)]:
            if cells == 0:
                raise CannotRun(f"no kit cells found for {label}")
            report.bound(label, 100.0 * slvt / cells, args.limit, "%")

    Report("slvt_share", args.out).run(body)


if __name__ == "__main__":
    main()
