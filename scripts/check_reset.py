# -----------------------------------------------------------------------------
# check_reset.py
# Four-state reset simulation of the cluster netlist in Icarus
# -----------------------------------------------------------------------------

import argparse
import os
import re

from check_common import Report, need_file, run_tool, CannotRun

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_bench.sv")
VERDICT = re.compile(r"^RESET BENCH (PASS|FAIL): (\d+) unknown control outputs, (\d+) failures$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--cells", required=True, help="generated kit cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and PLL models")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(report):
        sources = [BENCH, args.top_netlist, args.slice_netlist, args.cells] + args.models
        for path in sources:
            need_file(path, "simulation source")
        report.say(f"top netlist    {args.top_netlist}")
        report.say(f"slice netlist  {args.slice_netlist}")
        report.say(f"cell models    {args.cells}")
        report.say("Simulator: Icarus Verilog, four-state, zero delay, func mode.")
        report.say()

        image = os.path.join(args.out, "reset.vvp")
        run_tool(["iverilog", "-g2012", "-o", image, "-s", "reset_bench"] + sources,
                 os.path.join(args.out, "compile.log"), args.timeout)
        log = os.path.join(args.out, "run.log")
        text = run_tool(["vvp", "-n", image], log, args.timeout)
        for line in text.splitlines():
            if line.startswith(("read", "resets", "UNKNOWN", "FAILED")):
                report.say(line)
        report.say()
        match = VERDICT.search(text)
        if not match:
            raise CannotRun(f"the bench ended without its verdict, see {log}")
        report.bound("unknown control outputs", int(match.group(2)), 0, "")
        report.bound("bench failures", int(match.group(3)), 0, "")

    Report("four_state_reset", args.out).run(body)


if __name__ == "__main__":
    main()
