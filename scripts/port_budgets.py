# -----------------------------------------------------------------------------
# port_budgets.py
# Slice port budgets from flat timing with parasitics
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import math
import os
import re

from check_common import Report, need_file, run_tool, CannotRun
from check_flat_timing import SLICES, need_slices

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_budgets.tcl")
CLOCK = re.compile(r"^CLOCK (\S+) pin_late (\S+) pin_early (\S+) registers (\S+) count (\d+)$", re.M)
PORT = re.compile(r"^PORT (\S+) (\S+) (input|output) (.*)$", re.M)
TIMED = re.compile(r"^(?:latest|setup) (\S+) (?:earliest|hold) (\S+)$")

# The slice's own constraints: period by mode, uncertainty, and the flat
# budgets of 60% of the period with minimum delays of zero.
PERIOD = {"func": 1250.0, "bypass": 10000.0, "shift": 10000.0}
SETUP_UNCERTAINTY = 40.0
HOLD_UNCERTAINTY = 10.0
BUDGET_FRACTION = 0.6
MARGIN_FRACTION = 0.05
HOLD_MARGIN = 25.0
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
TEST_PINS = {"test_mode", "scan_en"}


def group_of(port, direction):
    base = port.split("[")[0]
    if base in TEST_PINS:
        prefix = "test pins"
    elif "rst" in base:
        prefix = "reset"
    else:
        prefix = base.split("_")[0] + "_*"
    return f"{prefix} {'in' if direction == 'input' else 'out'}"


def number(text):
    return None if text == "none" else float(text)


def parse_session(text, log):
    """{instance: clock figures} and [(instance, port, direction, state, max, min)]"""
    if "PORTS DONE" not in text:
        raise CannotRun(f"the port section of {log} is incomplete")
    clocks = {}
    for instance, pin_late, pin_early, registers, count in CLOCK.findall(text):
        clocks[instance] = {"pin": (float(pin_late) + float(pin_early)) / 2, "registers": float(registers),
                            "count": int(count)}
    unclocked = re.findall(r"^CLOCK (\S+) none$", text, re.M)
    if sorted(list(clocks) + unclocked) != sorted(SLICES):
        raise CannotRun(f"clock lines of {sorted(list(clocks) + unclocked)} only in {log}")
    if unclocked:
        return None, unclocked
    ports = []
    for instance, port, direction, rest in PORT.findall(text):
        if rest == "unconnected":
            ports.append((instance, port, direction, "untimed", None, None))
            continue
        if rest.startswith("constant") or rest == "unloaded":
            ports.append((instance, port, direction, rest, None, None))
            continue
        match = TIMED.match(rest)
        if not match:
            raise CannotRun(f"unparsed port line '{instance} {port} {direction} {rest}' in {log}")
        late, early = number(match.group(1)), number(match.group(2))
        state = "timed" if late is not None and early is not None else "untimed"
        ports.append((instance, port, direction, state, late, early))
    counts = {instance: sum(1 for row in ports if row[0] == instance) for instance in SLICES}
    if len(set(counts.values())) != 1 or not ports:
        raise CannotRun(f"port counts differ between the instances in {log}: {counts}")
    return clocks, ports


def as_budgets(mode, clocks, ports):
    """Flat figures as the slice's SDC writes them, against its mean register clock."""
    period = PERIOD[mode]
    rows = []
    for instance, port, direction, state, late, early in ports:
        if state != "timed":
            rows.append((instance, port, direction, state, None, None))
            continue
        reference = clocks[instance]["registers"]
        if direction == "input":
            delay_max, delay_min = late - reference, early - reference
        else:
            delay_max = period + reference - SETUP_UNCERTAINTY - late
            delay_min = reference + HOLD_UNCERTAINTY - early
        rows.append((instance, port, direction, state, delay_max, delay_min))
    return rows


def round_up(value, step=5.0):
    return step * math.ceil(value / step)


def round_down(value, step=5.0):
    return step * math.floor(value / step)


def fmt(value, width=8):
    return f"{'-':>{width}}" if value is None else f"{value:>{width}.1f}"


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
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, each on 4 threads")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.slow_libs or not args.fast_libs:
        parser.error("--slow-libs and --fast-libs, or $CHECK_SLOW_LIBS and $CHECK_FAST_LIBS, are needed")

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
        need_slices(args.top_netlist)
        report.say()

        def session(mode, corner):
            log = os.path.join(args.out, f"{mode}_{corner}.log")
            env = {"FLAT_LIBS": " ".join(corners[corner]), "FLAT_MODE": mode, "FLAT_CORNER": corner,
                   "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_SLICE_NETLIST": args.slice_netlist,
                   "FLAT_TOP_SPEF": inputs[f"top SPEF {corner}"],
                   "FLAT_SLICE_SPEF": inputs[f"slice SPEF {corner}"],
                   "FLAT_SDC": args.sdc, "FLAT_CLOCKS": "propagated", "FLAT_BUDGETS": "1"}
            text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT],
                            log, args.timeout, env)
            clocks, ports = parse_session(text, log)
            if clocks is None:
                return mode, corner, ports, None
            return mode, corner, clocks, as_budgets(mode, clocks, ports)

        sessions = [(mode, corner) for mode in args.modes.split() for corner in corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(lambda pair: session(*pair), sessions))

        # A session whose slices have no clock arrival gives no figures.
        for mode, corner, unclocked, rows in results:
            if rows is None:
                report.miss(f"{mode} {corner}: no core clock arrival at the registers of {', '.join(unclocked)}")
        results = [result for result in results if result[3] is not None]
        if not results:
            raise CannotRun("no session gave a clock arrival at the slices")

        # clock at each slice
        report.say("Core clock at each slice, ps: mean of early and late arrival at the clock pin, and the")
        report.say("mean over the slice's registers, to which the budgets below are referred.")
        report.say()
        report.say(f"{'mode':<7} {'corner':<6}" + "".join(f" {name + ' pin':>15} {'registers':>9}" for name in SLICES))
        for mode, corner, clocks, _ in results:
            cells = "".join(f" {clocks[name]['pin']:>15.1f} {clocks[name]['registers']:>9.1f}" for name in SLICES)
            report.say(f"{mode:<7} {CORNER_NAMES[corner]:<6}{cells}")
        report.say()

        # worst over instances and ports
        table = {}
        for mode, corner, _, rows in results:
            for instance, port, direction, state, delay_max, delay_min in rows:
                key = (group_of(port, direction), mode, corner)
                entry = table.setdefault(key, {"max": None, "max at": "", "min": None, "min at": "",
                                               "timed": 0, "constant": 0, "unloaded": 0, "untimed": []})
                if state.startswith("constant"):
                    entry["constant"] += 1
                    continue
                if state == "unloaded":
                    entry["unloaded"] += 1
                    continue
                if state == "untimed":
                    entry["untimed"].append(f"{instance}/{port}")
                    continue
                entry["timed"] += 1
                if entry["max"] is None or delay_max > entry["max"]:
                    entry["max"], entry["max at"] = delay_max, f"{instance}/{port}"
                if entry["min"] is None or delay_min < entry["min"]:
                    entry["min"], entry["min at"] = delay_min, f"{instance}/{port}"

        groups = sorted({key[0] for key in table}, key=lambda name: (name.endswith("out"), name))
        modes = args.modes.split()
        untimed = []
        lines = [f"{'group':<12} {'mode':<7} {'corner':<6} {'max':>8} {'min':>8} {'budget':>8}  "
                 f"{'worst max at':<34} worst min at"]
        rst = []
        for group in groups:
            for mode in modes:
                for corner in corners:
                    entry = table.get((group, mode, corner))
                    budget = BUDGET_FRACTION * PERIOD[mode]
                    if entry is None:
                        lines.append(f"{group:<12} {mode:<7} {CORNER_NAMES[corner]:<6}  not timed, no clock")
                        rst.append((group, mode, CORNER_NAMES[corner], "not timed", "not timed", "-"))
                        continue
                    untimed += entry["untimed"]
                    if not entry["timed"]:
                        state = "constant" if entry["constant"] else "unloaded"
                        lines.append(f"{group:<12} {mode:<7} {CORNER_NAMES[corner]:<6}  {state}")
                        rst.append((group, mode, CORNER_NAMES[corner], state, state, "-"))
                        continue
                    notes = "  over" if entry["max"] > budget or entry["min"] < 0 else ""
                    if entry["unloaded"]:
                        notes += f"  {entry['unloaded']} pins unloaded"
                    lines.append(f"{group:<12} {mode:<7} {CORNER_NAMES[corner]:<6} {fmt(entry['max'])} "
                                 f"{fmt(entry['min'])} {budget:>8.0f}  {entry['max at']:<34} {entry['min at']}{notes}")
                    rst.append((group, mode, CORNER_NAMES[corner], f"{entry['max']:.1f}", f"{entry['min']:.1f}",
                                f"{budget:.0f} / 0"))
        report.say("Flat figures as the slice's input and output delays, ps, worst over the four instances")
        report.say("and the ports of each group. Inputs give the latest and earliest arrival at the pin,")
        report.say("outputs the delay outside that the setup and hold required times leave. 'over' marks")
        report.say("a figure beyond the present budget (60% of the period, minimum 0). Constant pins are held")
        report.say("by case analysis, and unloaded outputs drive nothing in the top netlist.")
        report.say()
        for line in lines:
            report.say(line)
        report.say()

        # proposals, one figure a mode for both corners
        proposals = []
        for group in groups:
            for mode in modes:
                entries = [table[(group, mode, corner)] for corner in corners if (group, mode, corner) in table]
                if not any(entry["timed"] for entry in entries):
                    proposals.append((group, mode, None, None, None))
                    continue
                margin = round_up(MARGIN_FRACTION * PERIOD[mode])
                latest = max(entry["max"] for entry in entries if entry["timed"])
                earliest = min(entry["min"] for entry in entries if entry["timed"])
                proposals.append((group, mode, round_up(latest + margin), round_down(earliest - HOLD_MARGIN),
                                  margin))
        report.say(f"Proposed budgets, ps: the worst of SS and FF with a margin of {MARGIN_FRACTION:.0%} of the "
                   f"period on the maximum")
        report.say(f"and {HOLD_MARGIN:.0f} ps on the minimum, rounded out to 5 ps.")
        report.say()
        report.say(f"{'group':<12} {'mode':<7} {'max':>8} {'min':>8} {'margins':>8} {'present':>12}")
        for group, mode, proposed_max, proposed_min, margin in proposals:
            present = f"{BUDGET_FRACTION * PERIOD[mode]:.0f} / 0"
            if proposed_max is None:
                report.say(f"{group:<12} {mode:<7} {'no figure':>17} {'-':>8} {present:>12}")
                continue
            margins = f"{margin:.0f} / {HOLD_MARGIN:.0f}"
            report.say(f"{group:<12} {mode:<7} {proposed_max:>8.0f} {proposed_min:>8.0f} {margins:>8} {present:>12}")
        report.say()

        write_rst(os.path.join(args.out, "port_budgets.rst"), rst, proposals)
        report.bound("ports neither timed nor constant", len(untimed), 0, "", " ".join(untimed[:3]))

    Report("port_budgets", args.out).run(body)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_rst(path, rows, proposals):
    rows = [(re.sub(r"(\S+_\*)", r"``\1``", row[0]),) + tuple(row[1:]) for row in rows]
    proposals = [(re.sub(r"(\S+_\*)", r"``\1``", row[0]),) + tuple(row[1:]) for row in proposals]
    text = ["The table below gives the flat figures at the slice's pins as the slice's own input and",
            "output delays, in ps against the mean clock arrival at the slice's registers, worst over",
            "the four instances and the ports of each group. The present budgets are 60% of the period",
            "for the maximum and 0 for the minimum.", ""]
    text += rst_table(["Group", "Mode", "Corner", "Max", "Min", "Present"], rows)
    text += ["", f"The proposed budgets below cover SS and FF with a margin of {MARGIN_FRACTION:.0%} of the "
             "period on the maximum", f"and {HOLD_MARGIN:.0f} ps on the minimum, rounded out to 5 ps.", ""]
    body = []
    for group, mode, proposed_max, proposed_min, margin in proposals:
        if proposed_max is None:
            body.append((group, mode, "none", "none", "-"))
        else:
            body.append((group, mode, f"{proposed_max:.0f}", f"{proposed_min:.0f}", f"{margin:.0f} / {HOLD_MARGIN:.0f}"))
    text += rst_table(["Group", "Mode", "Max", "Min", "Margins"], body)
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
