# -----------------------------------------------------------------------------
# check_flat_timing.py
# Flat setup and hold of the cluster in every mode
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re

from check_common import Report, need_file, run_tool, CannotRun

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
RESULT = re.compile(r"^FLAT setup (\S+) (\d+) hold (\S+) (\d+)$", re.M)
UNANNOTATED = re.compile(r"^UNANNOTATED (\S+) (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} is replaced by slow or fast")
    parser.add_argument("--slice-spef", required=True, help="{corner} is replaced by slow or fast")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-libs", default=os.environ.get("CHECK_SLOW_LIBS"), help="default: $CHECK_SLOW_LIBS")
    parser.add_argument("--fast-libs", default=os.environ.get("CHECK_FAST_LIBS"), help="default: $CHECK_FAST_LIBS")
    parser.add_argument("--modes", default="func bypass shift")
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, each on 4 threads")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.slow_libs:
        parser.error("--slow-libs or $CHECK_SLOW_LIBS is needed")
    if not args.fast_libs:
        parser.error("--fast-libs or $CHECK_FAST_LIBS is needed")

    def body(report):
        corners = {"slow": args.slow_libs.split(), "fast": args.fast_libs.split()}
        inputs = {"top netlist": args.top_netlist, "slice netlist": args.slice_netlist, "top SDC": args.sdc}
        for corner in corners:
            inputs[f"top SPEF {corner}"] = args.top_spef.format(corner=corner)
            inputs[f"slice SPEF {corner}"] = args.slice_spef.format(corner=corner)
        for what, path in inputs.items():
            need_file(path, what)
            report.say(f"{what:<18} {path}")
        for corner, libs in corners.items():
            for lib in libs:
                need_file(lib, f"{corner} Liberty")
        report.say(f"clocks             {args.clocks}")
        report.say()

        def session(mode, corner):
            libs = corners[corner]
            log = os.path.join(args.out, f"{mode}_{corner}.log")
            env = {"FLAT_LIBS": " ".join(libs), "FLAT_MODE": mode, "FLAT_CORNER": corner,
                   "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_SLICE_NETLIST": args.slice_netlist,
                   "FLAT_TOP_SPEF": inputs[f"top SPEF {corner}"],
                   "FLAT_SLICE_SPEF": inputs[f"slice SPEF {corner}"],
                   "FLAT_SDC": args.sdc, "FLAT_CLOCKS": args.clocks, "FLAT_BUDGETS": "1"}
            text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT],
                            log, args.timeout, env)
            match = RESULT.search(text)
            if not match:
                raise CannotRun(f"no slack line in {log}")
            return (mode, corner, float(match.group(1)), int(match.group(2)),
                    float(match.group(3)), int(match.group(4)), UNANNOTATED.findall(text), log)

        sessions = [(mode, corner) for mode in args.modes.split() for corner in corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            rows = list(pool.map(lambda pair: session(*pair), sessions))

        report.say(f"{'mode':<8} {'corner':<7} {'WNS ps':>9} {'setup viol':>11} {'WHS ps':>9} {'hold viol':>10}")
        for mode, corner, wns, setup_count, whs, hold_count, _, _ in rows:
            report.say(f"{mode:<8} {corner:<7} {wns:>9.1f} {setup_count:>11} {whs:>9.1f} {hold_count:>10}")
        report.say()

        for mode, corner, wns, setup_count, whs, hold_count, missing, log in rows:
            report.bound(f"setup violations {mode} {corner}", setup_count, 0, "", f"WNS {wns:.1f} ps")
            report.bound(f"hold violations {mode} {corner}", hold_count, 0, "", f"WHS {whs:.1f} ps")
            if missing:
                names = ", ".join(name for name, _ in missing[:5])
                report.miss(f"{mode} {corner}: {len(missing)} loaded drivers without parasitics ({names})")

    Report("flat_timing", args.out).run(body)


if __name__ == "__main__":
    main()
