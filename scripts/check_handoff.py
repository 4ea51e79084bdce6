# -----------------------------------------------------------------------------
# check_handoff.py
# Every hand-off file read back by its tool
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Report, run_tool, CannotRun

HERE = os.path.dirname(os.path.abspath(__file__))
READ_TCL = os.path.join(HERE, "handoff_read.tcl")
READ_GDS = os.path.join(HERE, "handoff_gds.py")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "bypass", "shift")
TIMEOUT = 1800

# core clock period in ps and test_mode by mode, the same at both levels
MODE_FACTS = {"func": ("1250", "0"), "bypass": ("10000", "0"), "shift": ("10000", "1")}

# Warnings that a good hand-off gives, with the reason each is accepted.
# Every other warning that names no kit file is a miss.
EXPECTED = [
    (re.compile(r"Warning 198: .* module (FILLER|FILLERxp5|TAPCELL|DECAP)\w* not found"),
     "physical-only cells have no Liberty and link as black boxes"),
    (re.compile(r"Warning 1554: .*eri_cluster_\w+\.sdc line \d+, 'u_pll/lock' is not a valid start point"),
     "the SDC starts the lock synchronisers' paths at the PLL pin"),
]
ERROR = re.compile(r"^\s*(\[?ERROR|Error|error:|.*: error:|ERROR:|Traceback)", re.M)
WARNING = re.compile(r"(\[WARNING|Warning|warning:)")


def items(handoff, libs):
    """Every file of the hand-off folder with the session that reads it."""
    jobs = []

    def add(path, what, command, env=None, mode=None):
        jobs.append({"path": path, "what": what, "command": command, "env": env or {}, "mode": mode})

    def tcl(tool, kind, cell, path, **extra):
        command = (["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"] if tool == "openroad"
                   else ["sta", "-no_init", "-no_splash", "-exit"]) + [READ_TCL]
        env = {"READ_KIND": kind, "READ_CELL": cell, "READ_FILE": path}
        env.update(extra)
        return command, env

    for level in ("eri_slice", "eri_cluster"):
        folder = os.path.join(handoff, level)
        netlist = os.path.join(folder, f"{level}.v")
        gds = os.path.join(folder, f"{level}.gds")
        add(gds, "GDS, KLayout",
            ["klayout", "-b", "-r", READ_GDS, "-rd", f"gds={gds}", "-rd", f"cell={level}"])
        lef = os.path.join(folder, f"{level}.lef")
        add(lef, "LEF, OpenROAD", *tcl("openroad", "lef", level, lef))
        for corner in CORNERS:
            lib = os.path.join(folder, f"{level}_{corner}.lib")
            add(lib, f"Liberty {corner.upper()}, OpenSTA", *tcl("sta", "liberty", level, lib))

        # The cluster's slices and PLL link to the hand-off's own views.
        def corner_libs(corner):
            extra = []
            if level == "eri_cluster":
                extra = [os.path.join(handoff, "eri_pll", f"eri_pll_{corner}.lib"),
                         os.path.join(handoff, "eri_slice", f"eri_slice_{corner}.lib")]
            return " ".join(libs[corner] + extra)

        for corner in CORNERS:
            spef = os.path.join(folder, f"{level}_{corner}.spef")
            add(spef, f"netlist and SPEF {corner.upper()}, OpenSTA",
                *tcl("sta", "netlist", level, netlist, READ_LIBS=corner_libs(corner), READ_SPEF=spef))
        for mode in MODES:
            sdc = os.path.join(folder, f"{level}_{mode}.sdc")
            add(sdc, f"netlist and SDC {mode}, OpenSTA",
                *tcl("sta", "netlist", level, netlist, READ_LIBS=corner_libs("ss"), READ_SDC=sdc), mode=mode)

    folder = os.path.join(handoff, "eri_pll")
    lef = os.path.join(folder, "eri_pll.lef")
    add(lef, "LEF, OpenROAD", *tcl("openroad", "lef", "eri_pll", lef))
    for corner in CORNERS:
        lib = os.path.join(folder, f"eri_pll_{corner}.lib")
        add(lib, f"Liberty {corner.upper()}, OpenSTA", *tcl("sta", "liberty", "eri_pll", lib))
    model = os.path.join(folder, "eri_pll.sv")
    add(model, "model, Icarus Verilog", ["iverilog", "-g2012", "-s", "eri_pll", "-o", None, model])
    return jobs


def judge(job, log, kit):
    """Run one session; return (ok, detail)."""
    missing = [p for p in job_inputs(job) if not os.path.isfile(p)]
    if missing:
        return False, "missing " + " ".join(os.path.relpath(p, job["root"]) for p in missing)
    if os.path.getsize(job["path"]) == 0:
        return False, "empty file"
    command = [log[:-4] + ".out" if part is None else part for part in job["command"]]
    try:
        text = run_tool(command, log, TIMEOUT, env=job["env"])
    except CannotRun as error:
        return False, first_error(open(log, errors="replace").read() if os.path.exists(log) else "") or str(error)

    errors = first_error(text)
    if errors:
        return False, errors
    unexpected, accepted = [], 0
    for line in text.splitlines():
        if not WARNING.search(line) or kit in line:
            continue
        if any(pattern.search(line) for pattern, _ in EXPECTED):
            accepted += 1
        else:
            unexpected.append(line.strip())
    if unexpected:
        return False, f"{len(unexpected)} warnings, first: {unexpected[0][:160]}"
    loaded = re.search(r"drivers unannotated, (\d+) of them with loads", text)
    if loaded and int(loaded.group(1)) > 0:
        return False, f"{loaded.group(1)} loaded drivers without parasitics"
    if job["command"][0] != "iverilog" and "handoff_read: done" not in text:
        return False, f"the session stopped before its end, see {log}"
    if job["mode"]:
        found = re.search(r"handoff_read: core_clk period (\S+) ps, test_mode (\S+)", text)
        if not found:
            return False, "no core clock period or test_mode read"
        if found.groups() != MODE_FACTS[job["mode"]]:
            period, test_mode = MODE_FACTS[job["mode"]]
            return False, (f"not {job['mode']}: core_clk {found.group(1)} ps and test_mode {found.group(2)}, "
                           f"expected {period} ps and {test_mode}")
    facts = [line.split("handoff_read: ", 1)[1] for line in text.splitlines() if line.startswith("handoff_read: ")
             and not line.endswith(": done") and "unannotated with loads" not in line]
    if job["command"][0] == "iverilog":
        facts.append("compiled with eri_pll as top")
    if accepted:
        facts.append(f"{accepted} expected warnings")
    return True, "; ".join(facts[:3])


def job_inputs(job):
    paths = [job["path"]]
    for key in ("READ_FILE", "READ_SPEF", "READ_SDC"):
        if key in job["env"]:
            paths.append(job["env"][key])
    paths += [p for p in job["env"].get("READ_LIBS", "").split() if p.startswith(job["root"])]
    return list(dict.fromkeys(paths))


def first_error(text):
    match = ERROR.search(text)
    if not match:
        return None
    line = text[match.start():].splitlines()[0].strip()
    return line[:200]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--libs-ss", required=True, help="kit and SRAM Liberty at SS")
    parser.add_argument("--libs-tt", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--kit", required=True, help="platform folder, whose own warnings are not judged")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(report):
        root = os.path.abspath(args.handoff)
        if not os.path.isdir(root):
            raise CannotRun(f"hand-off folder {args.handoff} does not exist")
        for tool in ("openroad", "sta", "klayout", "iverilog"):
            if not any(os.access(os.path.join(d, tool), os.X_OK) for d in os.environ["PATH"].split(os.pathsep)):
                raise CannotRun(f"{tool} is not on PATH")
        libs = {"ss": args.libs_ss.split(), "tt": args.libs_tt.split(), "ff": args.libs_ff.split()}
        jobs = items(root, libs)
        logs = os.path.abspath(os.path.join(args.out, "logs"))
        os.makedirs(logs, exist_ok=True)
        for index, job in enumerate(jobs):
            job["root"] = root + os.sep
            job["log"] = os.path.join(logs, f"{index:02d}_{re.sub(r'[^A-Za-z0-9]+', '_', job['what']).strip('_')}"
                                      f"_{os.path.basename(job['path'])}.log")

        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(lambda job: judge(job, job["log"], args.kit), jobs))

        report.say(f"hand-off  {args.handoff}")
        report.say(f"sessions  {len(jobs)}, logs in {logs}")
        report.say()
        for job, (ok, detail) in zip(jobs, results):
            name = os.path.relpath(job["path"], root)
            line = f"{name:<36} {job['what']:<32} {detail}"
            report.judged += 1
            if ok:
                report.say(f"pass  {line}")
            else:
                report.miss(line)
        report.say()
        report.say(f"{sum(ok for ok, _ in results)} of {len(jobs)} sessions read their files cleanly")

    Report("handoff_readback", args.out).run(body)


if __name__ == "__main__":
    main()
