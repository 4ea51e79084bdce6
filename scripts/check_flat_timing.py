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
GROUP = re.compile(r"^GROUP (\S+) setup (\S+) hold (\S+)$", re.M)
CLASS = re.compile(r"^CLASS (\S+) setup (\S+) (\S+) (\S+) hold (\S+) (\S+) (\S+)$", re.M)
WORST = re.compile(r"^WORST setup (\S+) hold (\S+)$", re.M)

SLICES = ["u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne"]
# Together these classes hold every timed path. The crossings cut across
# them.
PARTITION = ["into_slice", "out_of_slice"] + [f"inside_{name}" for name in SLICES] + ["top_only", "slice_to_slice"]
# classes that must hold timed paths in every mode
REQUIRED = PARTITION[:-1]
TITLES = {"into_slice": "into a slice", "out_of_slice": "out of a slice", "top_only": "top only",
          "slice_to_slice": "slice to slice", "inside_slice": "inside a slice", "crossing": "crossings"}
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def need_slices(netlist):
    """The four slice instances in the top netlist, before any session starts."""
    with open(netlist, errors="replace") as stream:
        found = set(re.findall(r"^\s*eri_slice\s+(\S+)\s*\(", stream.read(), re.M))
    if found != set(SLICES):
        raise CannotRun(f"{netlist} instantiates eri_slice as {sorted(found) or 'nothing'}, "
                        f"not {', '.join(SLICES)}")


def number(text):
    return None if text == "none" else float(text)


def shown(value, width=8):
    return f"{'-':>{width}}" if value is None else f"{value:>{width}.1f}"


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def parse_session(text, log):
    """Path groups and classes of one session. A missing section cannot run."""
    groups = {name: (number(setup), number(hold)) for name, setup, hold in GROUP.findall(text)}
    classes = {}
    for name, setup, setup_start, setup_end, hold, hold_start, hold_end in CLASS.findall(text):
        classes[name] = {"setup": number(setup), "hold": number(hold),
                         "setup path": (setup_start, setup_end), "hold path": (hold_start, hold_end)}
    worst = WORST.search(text)
    if not groups or "core_clk" not in groups:
        raise CannotRun(f"no path group section in {log}")
    if not worst:
        raise CannotRun(f"no worst slack line in {log}")
    for name in PARTITION:
        if name not in classes:
            raise CannotRun(f"class {name} missing from {log}")
    if not any(name.startswith("crossing_from_") for name in classes):
        raise CannotRun(f"no crossing class in {log}")
    return groups, classes, (float(worst.group(1)), float(worst.group(2)))


def write_tables(rows, folder):
    """paths.txt with every group and class, summary.txt on one screen."""
    modes = list(dict.fromkeys(row["mode"] for row in rows))
    labels = list(dict.fromkeys(row["label"] for row in rows))
    by_session = {(row["mode"], row["label"]): row for row in rows}
    header = (f"{'':<32}" + "".join(f"{label:>16}" for label in labels),
              f"{'':<32}" + f"{'setup':>8}{'hold':>8}" * len(labels))

    lines = ["Worst slack by path group, ps (- where no path is timed)", "", *header]
    groups = list(dict.fromkeys(group for row in rows for group in row["groups"]))
    for mode in modes:
        for group in groups:
            cells = [by_session[(mode, label)]["groups"].get(group, (None, None)) for label in labels]
            lines.append(f"{mode:<7} {group:<24}" + "".join(shown(setup) + shown(hold) for setup, hold in cells))
    lines += ["", "Worst slack by start and end point, ps", "", *header]
    classes = list(dict.fromkeys(name for row in rows for name in row["classes"]))
    for mode in modes:
        for name in classes:
            cells = [by_session[(mode, label)]["classes"][name] for label in labels]
            lines.append(f"{mode:<7} {name:<24}" + "".join(shown(cell["setup"]) + shown(cell["hold"]) for cell in cells))
    lines += ["", "Worst path of each class over the corners", ""]
    for mode in modes:
        for name in classes:
            for side in ("setup", "hold"):
                timed = [(by_session[(mode, label)]["classes"][name], label) for label in labels]
                timed = [(found[side], label, found[f"{side} path"]) for found, label in timed if found[side] is not None]
                if timed:
                    slack, label, path = min(timed)
                    lines.append(f"{mode:<7} {name:<24} {side:<6} {label} {slack:>8.1f}  {path[0]} -> {path[1]}")
    with open(os.path.join(folder, "paths.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    columns = ["into_slice", "out_of_slice", "inside_slice", "top_only", "slice_to_slice", "crossing"]
    summary = ["Flat timing, worst setup / hold slack in ps (- where no path is timed)", "",
               f"{'':<10}{'all':>15}" + "".join(f"{TITLES[name]:>15}" for name in columns),
               f"{'':<10}" + f"{'setup':>7}{'hold':>8}" * (len(columns) + 1)]
    for row in rows:
        classes = row["classes"]
        merged = {name: classes[name] for name in columns if name in classes}
        for side in ("setup", "hold"):
            merged.setdefault("inside_slice", {})[side] = lowest(classes[f"inside_{name}"][side] for name in SLICES)
            merged.setdefault("crossing", {})[side] = lowest(found[side] for name, found in classes.items()
                                                             if name.startswith("crossing_from_"))
        cells = [shown(row["worst"][0], 7) + shown(row["worst"][1], 8)]
        cells += [shown(merged[name]["setup"], 7) + shown(merged[name]["hold"], 8) for name in columns]
        summary.append(f"{row['mode'] + ' ' + row['label']:<10}" + "".join(cells))
    summary += ["", "Crossings are bounded by a maximum delay and carry no hold check.",
                "Each path group, each slice and the worst paths are listed in paths.txt."]
    empty = [f"{row['mode']} {row['label']}" for row in rows
             if any(row["classes"][name][side] is None for name in REQUIRED for side in ("setup", "hold"))]
    if empty:
        summary.append(f"NOT TIMED: slice paths missing in {', '.join(empty)}, see report.txt.")
    with open(os.path.join(folder, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    return summary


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
    parser.add_argument("--modes", default="func bypass shift")
    parser.add_argument("--corners", default="slow fast", help="of slow, typical and fast")
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"])
    parser.add_argument("--report-only", action="store_true",
                        help="list the slacks without judging them, though a missing section still fails")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, each on 4 threads")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    libraries = {"slow": args.slow_libs, "typical": args.typical_libs, "fast": args.fast_libs}
    for corner in args.corners.split():
        if corner not in libraries:
            parser.error(f"unknown corner {corner}")
        if not libraries[corner]:
            parser.error(f"--{corner}-libs or its environment variable is needed")

    def body(report):
        corners = {corner: libraries[corner].split() for corner in args.corners.split()}
        inputs = {"top netlist": args.top_netlist, "slice netlist": args.slice_netlist, "top SDC": args.sdc}
        for corner in corners:
            inputs[f"top SPEF {corner}"] = args.top_spef.format(corner=corner)
            inputs[f"slice SPEF {corner}"] = args.slice_spef.format(corner=corner)
        for what, path in inputs.items():
            need_file(path, what)
            report.say(f"{what:<21} {path}")
        for corner, libs in corners.items():
            for lib in libs:
                need_file(lib, f"{corner} Liberty")
        need_slices(args.top_netlist)
        report.say(f"clocks                {args.clocks}")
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
            groups, classes, worst = parse_session(text, log)
            return {"mode": mode, "corner": corner, "label": CORNER_NAMES[corner], "wns": float(match.group(1)),
                    "setup count": int(match.group(2)), "whs": float(match.group(3)),
                    "hold count": int(match.group(4)), "missing": UNANNOTATED.findall(text), "log": log,
                    "groups": groups, "classes": classes, "worst": worst}

        sessions = [(mode, corner) for mode in args.modes.split() for corner in corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            rows = list(pool.map(lambda pair: session(*pair), sessions))

        report.say(f"{'mode':<8} {'corner':<7} {'WNS ps':>9} {'setup viol':>11} {'WHS ps':>9} {'hold viol':>10}")
        for row in rows:
            report.say(f"{row['mode']:<8} {row['corner']:<7} {row['wns']:>9.1f} {row['setup count']:>11} "
                       f"{row['whs']:>9.1f} {row['hold count']:>10}")
        report.say()
        for line in write_tables(rows, args.out):
            report.say(line)
        report.say()

        # A class that must hold paths but has none is a section that could
        # not be produced, not a slack.
        for row in rows:
            empty = {}
            for name in REQUIRED:
                sides = [side for side in ("setup", "hold") if row["classes"][name][side] is None]
                if sides:
                    empty[TITLES.get(name, name.replace("_u_slice", " u_slice"))] = " and ".join(sides)
            inside = {f"inside {name}" for name in SLICES}
            if inside <= set(empty) and len({empty[label] for label in inside}) == 1:
                empty["inside every slice"] = empty[f"inside {SLICES[0]}"]
                empty = {label: sides for label, sides in empty.items() if label not in inside}
            if empty:
                report.miss(f"{row['mode']} {row['corner']}: no timed path "
                            + ", ".join(f"{label} ({sides})" for label, sides in empty.items()))

        # The classes split every timed path by where it starts and ends, so
        # their lowest slack must be the session's worst.
        for row in rows:
            for index, side in enumerate(("setup", "hold")):
                classed = lowest(row["classes"][name][side] for name in PARTITION)
                if classed is None:
                    report.miss(f"{row['mode']} {row['corner']}: no {side} path in any class")
                    continue
                gap = abs(classed - row["worst"][index])
                report.bound(f"{side} outside classes {row['mode']} {row['corner']}",
                             gap, 0.1, "ps", f"classes {classed:.1f}, all {row['worst'][index]:.1f}")
        for row in rows:
            if row["missing"]:
                names = ", ".join(name for name, _ in row["missing"][:5])
                report.miss(f"{row['mode']} {row['corner']}: {len(row['missing'])} loaded drivers "
                            f"without parasitics ({names})")
        if args.report_only:
            return

        for row in rows:
            mode, corner = row["mode"], row["corner"]
            report.bound(f"setup violations {mode} {corner}", row["setup count"], 0, "", f"WNS {row['wns']:.1f} ps")
            report.bound(f"hold violations {mode} {corner}", row["hold count"], 0, "", f"WHS {row['whs']:.1f} ps")

    Report("flat_timing", args.out).run(body)


if __name__ == "__main__":
    main()
