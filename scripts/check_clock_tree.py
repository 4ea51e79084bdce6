# -----------------------------------------------------------------------------
# check_clock_tree.py
# Core clock insertion delay and skew across both levels
# -----------------------------------------------------------------------------

import argparse
import os
import sys

from check_common import Report, need_file, run_tool, CannotRun

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
SHOWN = 5


def read_sinks(path):
    sinks = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            raise CannotRun(f"{path}: unparsed line {line.strip()!r}")
        kind, pin, late, early = fields
        try:
            sinks.append((kind, pin, float(late), float(early)))
        except ValueError:
            raise CannotRun(f"{path}: pin {pin} has no clock arrival ({late}, {early})")
    return sinks


def missing(report, corner, unannotated):
    if unannotated:
        names = ", ".join(line.split()[1] for line in unannotated[:5])
        report.miss(f"{corner}: {len(unannotated)} loaded drivers without parasitics ({names})")


def level(pin):
    return pin.split("/")[0] if pin.startswith("u_slice_") else "spine"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} is replaced by slow, typical or fast")
    parser.add_argument("--slice-spef", required=True, help="{corner} is replaced by slow, typical or fast")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-libs", default=os.environ.get("CHECK_SLOW_LIBS"), help="default: $CHECK_SLOW_LIBS")
    parser.add_argument("--typical-libs", default=os.environ.get("CHECK_TYP_LIBS"), help="default: $CHECK_TYP_LIBS")
    parser.add_argument("--fast-libs", default=os.environ.get("CHECK_FAST_LIBS"), help="default: $CHECK_FAST_LIBS")
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.slow_libs:
        parser.error("--slow-libs or $CHECK_SLOW_LIBS is needed")
    if not args.typical_libs:
        parser.error("--typical-libs or $CHECK_TYP_LIBS is needed")
    if not args.fast_libs:
        parser.error("--fast-libs or $CHECK_FAST_LIBS is needed")

    corners = {"slow": args.slow_libs.split(), "typical": args.typical_libs.split(),
               "fast": args.fast_libs.split()}
    measured = {}
    header = [f"top netlist    {args.top_netlist}", f"slice netlist  {args.slice_netlist}",
              f"top SDC        {args.sdc} (func)",
              "Arrivals are the core clock's, propagated from u_pll/clk_out, with the SDC's derates removed.", ""]
    failure = None
    try:
        need_file(args.top_netlist, "top netlist")
        need_file(args.slice_netlist, "slice netlist")
        need_file(args.sdc, "top SDC")
        os.makedirs(args.out, exist_ok=True)
        for corner, libs in corners.items():
            for lib in libs:
                need_file(lib, f"{corner} Liberty")
            top_spef = need_file(args.top_spef.format(corner=corner), f"top SPEF {corner}")
            slice_spef = need_file(args.slice_spef.format(corner=corner), f"slice SPEF {corner}")
            sinks_file = os.path.join(args.out, f"sinks_{corner}.txt")
            if os.path.exists(sinks_file):
                os.remove(sinks_file)
            env = {"FLAT_LIBS": " ".join(libs), "FLAT_MODE": "func", "FLAT_CORNER": corner,
                   "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_SLICE_NETLIST": args.slice_netlist,
                   "FLAT_TOP_SPEF": top_spef, "FLAT_SLICE_SPEF": slice_spef, "FLAT_SDC": args.sdc,
                   "FLAT_CLOCKS": "propagated", "FLAT_BUDGETS": "0", "CLOCK_SINKS": sinks_file}
            log = os.path.join(args.out, f"clock_{corner}.log")
            text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT], log,
                            args.timeout, env)
            if "CLOCK sinks written" not in text:
                raise CannotRun(f"the session did not finish its sink list, see {log}")
            sinks = read_sinks(sinks_file)
            registers = [sink for sink in sinks if sink[0] == "register"]
            srams = [sink for sink in sinks if sink[0] == "sram"]
            slices = {level(sink[1]) for sink in registers}
            if slices != {"spine", "u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se"}:
                raise CannotRun(f"{corner}: core registers found only in {sorted(slices)}")
            if len(srams) != 66:
                raise CannotRun(f"{corner}: {len(srams)} SRAM clock pins on core_clk, not 66")
            unannotated = [line for line in text.splitlines() if line.startswith("UNANNOTATED")]
            measured[corner] = (registers, srams, unannotated)
    except CannotRun as error:
        failure = error

    def header_lines(report):
        for line in header:
            report.say(line)
        if failure:
            raise failure

    def insertion(report):
        header_lines(report)
        for corner, (registers, srams, unannotated) in measured.items():
            sinks = registers + srams
            late = sorted(sinks, key=lambda sink: sink[2])
            report.say(f"{corner}: {len(registers)} registers and {len(srams)} SRAM clock pins, "
                       f"earliest {min(sink[3] for sink in sinks):.1f} ps, latest {late[-1][2]:.1f} ps")
            for kind, pin, arrival, _ in reversed(late[-SHOWN:]):
                report.say(f"      latest   {arrival:8.1f} ps  {kind:<8} {pin}")
            for kind, pin, _, arrival in sorted(sinks, key=lambda sink: sink[3])[:3]:
                report.say(f"      earliest {arrival:8.1f} ps  {kind:<8} {pin}")
            missing(report, corner, unannotated)
        report.say()
        for corner, (registers, srams, _) in measured.items():
            for name, group in [("registers", registers), ("SRAM pins", srams)]:
                report.bound(f"insertion {corner}, {name}", max(sink[2] for sink in group),
                             args.insertion_limit, "ps")

    def skew(report):
        header_lines(report)
        for corner, (registers, _, unannotated) in measured.items():
            late = sorted(registers, key=lambda sink: sink[2])
            report.say(f"{corner}: {len(registers)} core registers, min {late[0][2]:.1f} ps, max {late[-1][2]:.1f} ps")
            by_level = {}
            for _, pin, arrival, _ in registers:
                low, high = by_level.get(level(pin), (arrival, arrival))
                by_level[level(pin)] = (min(low, arrival), max(high, arrival))
            for name in sorted(by_level):
                low, high = by_level[name]
                report.say(f"      {name:<11} min {low:8.1f}  max {high:8.1f} ps")
            report.say(f"      max      {late[-1][2]:8.1f} ps  {late[-1][1]}")
            report.say(f"      min      {late[0][2]:8.1f} ps  {late[0][1]}")
            missing(report, corner, unannotated)
        report.say()
        for corner, (registers, _, _) in measured.items():
            arrivals = [sink[2] for sink in registers]
            report.bound(f"skew {corner}", max(arrivals) - min(arrivals), args.skew_limit, "ps")

    first = Report("clock_insertion", os.path.join(args.out, "insertion")).run(insertion, leave=False)
    print()
    second = Report("clock_skew", os.path.join(args.out, "skew")).run(skew, leave=False)
    sys.exit(0 if first and second else 1)


if __name__ == "__main__":
    main()
