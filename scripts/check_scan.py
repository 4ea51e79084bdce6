# -----------------------------------------------------------------------------
# check_scan.py
# Scan shift simulation through every chain of both levels
# -----------------------------------------------------------------------------

import argparse
import os
import re

import numpy

from check_common import Report, need_file, run_tool, CannotRun
from scan_chains import Netlist, trace

HERE = os.path.dirname(os.path.abspath(__file__))
SLICE_CHAINS = 4
TOP_CHAINS = 20
SPINE_CHAINS = range(16, 20)
SLICES = ["u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se"]
STREAM = re.compile(r"^CHAIN (\d+) (IN|OUT) ([01x]*)$", re.M)
MARGIN = 200


def simulate(level, sources, cycles, folder, timeout):
    """Verilate one bench and return its shifted streams by chain."""
    bench = f"scan_bench_{level}"
    objects = os.path.join(folder, f"{level}_obj")

    # Verilator skips its own work when no source has changed since the
    # last build, which saves minutes at the top.
    run_tool(["verilator", "--binary", "--timing", "-j", "4", "--top-module", bench,
              "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", objects, "-o", "sim",
              os.path.join(HERE, f"{bench}.sv")] + sources, os.path.join(folder, f"{level}_build.log"), timeout)

    log = os.path.join(folder, f"{level}_run.log")
    text = run_tool([os.path.join(objects, "sim"), f"+cycles={cycles}"], log, timeout)
    if "SCAN BENCH DONE" not in text:
        raise CannotRun(f"the {level} bench did not finish, see {log}")
    streams = {}
    for chain, kind, bits in STREAM.findall(text):
        streams.setdefault(int(chain), {})[kind] = bits
    return streams


def delay(shifted_in, shifted_out, length, inversions):
    """Whether the pattern leaves after the traced length, and the delay seen."""
    stream_in = numpy.frombuffer(shifted_in.encode(), dtype=numpy.uint8) - ord("0")
    stream_out = numpy.frombuffer(shifted_out.encode(), dtype=numpy.uint8).astype(int) - ord("0")
    cycles = len(stream_out)

    def matches(shift, parity):
        if shift >= cycles - 64:
            return False
        seen = stream_out[shift:]
        return bool(numpy.all(seen == (stream_in[:cycles - shift] ^ parity)))

    if length is not None and matches(length, inversions % 2):
        return True, length
    for shift in range(1, cycles - 64):
        for parity in (0, 1):
            if matches(shift, parity):
                return False, shift
    return False, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--slice-models", nargs="+", required=True)
    parser.add_argument("--top-models", nargs="+", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(report):
        for path in [args.slice_netlist, args.top_netlist, args.cells] + args.slice_models + args.top_models:
            need_file(path, "simulation source")
        report.say(f"slice netlist  {args.slice_netlist}")
        report.say(f"top netlist    {args.top_netlist}")
        report.say("Simulator: Verilator, two-state, test_mode = 1, scan_en = 1, every clock at 100 MHz.")
        report.say("Each chain's length is traced in the netlist, and the simulated pattern must leave")
        report.say("after exactly that many shifts, inverted once for each flop and inverter on the way.")
        report.say()

        # structure
        slice_netlist = Netlist(args.slice_netlist, "eri_slice")
        slice_traces = {chain: trace(slice_netlist, f"scan_in[{chain}]") for chain in range(SLICE_CHAINS)}
        blocks = {"eri_slice": {f"scan_in[{chain}]": (result["length"], result["inversions"], f"scan_out[{chain}]")
                                for chain, result in slice_traces.items() if not result["broken"]}}
        top_netlist = Netlist(args.top_netlist, "eri_cluster")
        top_traces = {chain: trace(top_netlist, f"scan_in[{chain}]", blocks) for chain in range(TOP_CHAINS)}

        # simulation
        slice_longest = max(result["length"] for result in slice_traces.values())
        top_longest = max(result["length"] for result in top_traces.values())
        slice_streams = simulate("slice", [args.slice_netlist, args.cells] + args.slice_models,
                                 slice_longest + MARGIN, args.out, args.timeout)
        top_streams = simulate("top", [args.top_netlist, args.slice_netlist, args.cells] + args.top_models,
                               max(top_longest, slice_longest) + MARGIN, args.out, args.timeout)

        for level, traces, streams in [("eri_slice", slice_traces, slice_streams),
                                       ("eri_cluster", top_traces, top_streams)]:
            report.say(f"{level}")
            report.say(f"  {'chain':>5} {'traced':>7} {'simulated':>10}  path")
            for chain, result in traces.items():
                stream = streams.get(chain)
                if stream is None or "IN" not in stream or "OUT" not in stream:
                    raise CannotRun(f"{level}: the bench printed no streams for chain {chain}")
                expected = result["length"] if not result["broken"] else None
                ok, seen = delay(stream["IN"], stream["OUT"], expected, result["inversions"])
                path = "through " + ", ".join(result["order"][:1]) if result["order"] and "/" in result["order"][0] else ""
                shown = "none" if seen is None else str(seen)
                report.say(f"  {chain:>5} {result['length']:>7} {shown:>10}  {path}")
                spine = level == "eri_cluster" and chain in SPINE_CHAINS
                if result["broken"]:
                    what = "spine chain not stitched or broken" if spine else "chain broken"
                    report.miss(f"{level} chain {chain}: {what}: {result['broken']}")
                elif level == "eri_cluster" and not spine and \
                        result["order"] != [f"{SLICES[chain // 4]}/scan_in[{chain % 4}]"]:
                    report.miss(f"{level} chain {chain}: runs through {', '.join(result['order'][:3])}, "
                                f"not {SLICES[chain // 4]}/scan_in[{chain % 4}] alone")
                elif result["end"] != f"scan_out[{chain}]":
                    report.miss(f"{level} chain {chain}: ends at {result['end']}, not scan_out[{chain}]")
                elif not ok:
                    report.miss(f"{level} chain {chain}: the pattern does not leave after {expected} shifts "
                                f"(seen after {shown})")
            report.say()

        # every flop on a chain
        slice_flops = len(slice_netlist.flops())
        slice_chained = sum(result["length"] for result in slice_traces.values())
        report.bound("slice flops on no chain", slice_flops - slice_chained, 0, "", f"of {slice_flops}")
        spine_flops = len(top_netlist.flops())
        spine_chained = sum(top_traces[chain]["length"] for chain in SPINE_CHAINS)
        report.bound("spine flops on no chain", spine_flops - spine_chained, 0, "", f"of {spine_flops}")

    Report("scan_shift", args.out).run(body)


if __name__ == "__main__":
    main()
