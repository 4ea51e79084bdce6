# -----------------------------------------------------------------------------
# check_latency.py
# Record and result latency counted in register stages
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from check_common import Report, need_file, matches, run_tool, CannotRun
from netlist_graph import Library, Design, SLICES

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "result_bench.sv")
SIMULATED = re.compile(r"^RESULT BENCH worst (\d+) failures (\d+)$", re.M)
VALUE = re.compile(r"^RESULT slice (\d+) value (\d+) cycles (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--libs", nargs="+", default=os.environ.get("CHECK_TYP_LIBS", "").split(),
                        help="default: $CHECK_TYP_LIBS")
    parser.add_argument("--record-source", default="u_dispatch.record[{slice}].u_record.qin_data*")
    parser.add_argument("--record-target", default="u_qin.g_buffer[*].stored*")
    parser.add_argument("--result-source", default="u_acc.*res_data*")
    parser.add_argument("--result-target", default="u_noc_out.g_ram[*].u_ram.u_macro")
    parser.add_argument("--record-limit", type=int, default=3)
    parser.add_argument("--result-limit", type=int, default=4)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL and models of the result bench")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.libs:
        parser.error("--libs or $CHECK_TYP_LIBS is needed")
    os.makedirs(args.out, exist_ok=True)

    def records(report):
        need_file(args.top_netlist, "top netlist")
        need_file(args.slice_netlist, "slice netlist")
        for path in args.libs:
            need_file(path, "Liberty")
        report.say(f"top netlist    {args.top_netlist}")
        report.say(f"slice netlist  {args.slice_netlist}")
        report.say("Counted: register stages on the shortest functional path of each bit, the")
        report.say("target's own capture included; scan, clock and reset pins are not followed.")
        report.say()
        design = Design(args.top_netlist, args.slice_netlist, Library(args.libs))

        # records: the spine's link register to the slice's two-entry buffer
        record_worst = 0
        for index, instance in enumerate(SLICES):
            pattern = args.record_source.format(slice=index)
            sources = [("", name) for name in design.top.cells
                       if matches(pattern, name) and design.kind("", name) == "register"]
            if not sources:
                raise CannotRun(f"no register named {pattern} in the top netlist")
            target = lambda scope, name, pin: scope == instance and matches(args.record_target, name)
            counts = {}
            for source in sources:
                stages, reached = design.stages(source, target, args.record_limit + 3)
                if stages is None:
                    raise CannotRun(f"{source[1]} reaches no {instance}/{args.record_target} within "
                                    f"{args.record_limit + 3} stages")
                counts.setdefault(stages, []).append((source[1], reached[1]))
            worst = max(counts)
            record_worst = max(record_worst, worst)
            example = counts[worst][0]
            report.say(f"record {instance}: {len(sources)} bits, stages {sorted(counts)}, "
                       f"for example {example[0]} -> {instance}/{example[1]}")

        report.say()
        report.bound("record latency, cycles", record_worst, args.record_limit, "")

    def results(report):
        need_file(args.top_netlist, "top netlist")
        need_file(args.slice_netlist, "slice netlist")
        for path in args.libs + args.rtl:
            need_file(path, "input")
        report.say(f"top netlist    {args.top_netlist}")
        report.say(f"slice netlist  {args.slice_netlist}")
        report.say("Judged by an RTL simulation of the collector and the outbound crossing, because")
        report.say("a value also waits for its packet's reservation and lane grant, which a count of")
        report.say("registers on the data path does not see. The netlist's count is shown beside it.")
        report.say()
        design = Design(args.top_netlist, args.slice_netlist, Library(args.libs))

        # results: the slice's result register to the outbound crossing's write
        target = lambda scope, name, pin: (scope == "" and pin.startswith("wdata_in")
                                           and matches(args.result_target, name))
        registers = [name for name in design.slice.cells
                     if matches(args.result_source, name) and design.kind("slice", name) == "register"]
        if not registers:
            raise CannotRun(f"no register named {args.result_source} in the slice netlist")
        result_worst = 0
        for instance in SLICES:
            counts = {}
            for name in registers:
                stages, reached = design.stages((instance, name), target, args.result_limit + 3)
                if stages is None:
                    raise CannotRun(f"{instance}/{name} reaches no {args.result_target} wdata_in "
                                    f"within {args.result_limit + 3} stages")
                counts.setdefault(stages, []).append((name, f"{reached[1]}/{reached[2]}"))
            worst = max(counts)
            result_worst = max(result_worst, worst)
            example = counts[worst][0]
            report.say(f"result {instance}: {len(registers)} bits, stages {sorted(counts)}, "
                       f"for example {instance}/{example[0]} -> {example[1]}")
        report.say()

        # simulation, one slice at a time so that nothing contends
        image = os.path.join(args.out, "result.vvp")
        run_tool(["iverilog", "-g2012", "-o", image, "-s", "result_bench", BENCH] + args.rtl,
                 os.path.join(args.out, "result_compile.log"), args.timeout)
        log = os.path.join(args.out, "result_run.log")
        text = run_tool(["vvp", "-n", image], log, args.timeout)
        cycles = {}
        for slice_index, _, count in VALUE.findall(text):
            cycles.setdefault(int(slice_index), []).append(count)
        for slice_index, counts in sorted(cycles.items()):
            report.say(f"simulated {SLICES[slice_index]}: cycles of values 0 to {len(counts) - 1}: {' '.join(counts)}")
        for line in text.splitlines():
            if line.startswith("FAILED"):
                report.say(line)
        match = SIMULATED.search(text)
        if not match:
            raise CannotRun(f"the result bench ended without its verdict, see {log}")
        report.say()
        report.bound("result latency in the netlist, cycles", result_worst, args.result_limit, "")
        report.bound("result latency simulated, cycles", int(match.group(1)), args.result_limit, "")
        report.bound("result bench failures", int(match.group(2)), 0, "")

    first = Report("latency_records", os.path.join(args.out, "records")).run(records, leave=False)
    print()
    second = Report("latency_results", os.path.join(args.out, "results")).run(results, leave=False)
    sys.exit(0 if first and second else 1)


if __name__ == "__main__":
    main()
