# -----------------------------------------------------------------------------
# check_common.py
# Report, tool runs and netlist parsing shared by the checks
# -----------------------------------------------------------------------------

import os
import re
import signal
import subprocess
import sys
import time


class CannotRun(Exception):
    """A missing input, tool or section, a crash or a time-out."""


class Report:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.lines = []
        self.misses = []
        self.judged = 0
        os.makedirs(folder, exist_ok=True)
        # a report left from an earlier run must not stand for this one
        if os.path.exists(os.path.join(folder, "report.txt")):
            os.remove(os.path.join(folder, "report.txt"))

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def bound(self, label, value, limit, unit, where="", most=True):
        """One figure against its limit; a miss when it is beyond it."""
        holds = value <= limit if most else value >= limit
        self.judged += 1
        words = "at most" if most else "at least"
        where = f"  {where}" if where else ""
        shown = f"{value:10d}" if isinstance(value, int) else f"{value:10.1f}"
        self.say(f"{'pass' if holds else 'FAIL'}  {label:<40} {shown} {unit:<3} ({words} {limit:g}){where}")
        if not holds:
            self.misses.append(label)
        return holds

    def miss(self, text):
        self.say(f"FAIL  {text}")
        self.misses.append(text)

    def finish(self, leave=True):
        if not self.judged and not self.misses:
            self.miss("nothing was judged")
        verdict = "PASS" if not self.misses else f"FAIL ({len(self.misses)} missed)"
        self.say(f"{self.name.upper()} {verdict}")
        with open(os.path.join(self.folder, "report.txt"), "w") as stream:
            stream.write("\n".join(self.lines) + "\n")
        if leave:
            sys.exit(0 if not self.misses else 1)
        return not self.misses

    def run(self, body, leave=True):
        """Run the check body; anything that stops it is a miss."""
        try:
            body(self)
        except CannotRun as error:
            self.miss(f"cannot run: {error}")
        except Exception as error:
            self.miss(f"cannot run: {type(error).__name__}: {error}")
        return self.finish(leave)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{what} {path or '(not given)'} does not exist")
    return path


def run_tool(command, log, timeout, env=None, cwd=None):
    """Run a tool with its output in a log, and return that output."""
    merged = dict(os.environ, **(env or {}))
    start = time.time()
    try:
        with open(log, "w") as stream:
            # Its own process group, so that a time-out also ends the
            # compilers and simulators that the tool started.
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=merged,
                                       cwd=cwd, start_new_session=True)
            try:
                returncode = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")
    text = open(log, errors="replace").read()
    if returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CannotRun(f"{command[0]} exited with {returncode} after {time.time() - start:.0f} s "
                        f"({tail}), see {log}")
    return text


# -----------------------------------------------------------------------------
# Gate netlists
# -----------------------------------------------------------------------------

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_instances(path):
    """{module: [(cell, instance)]} of a structural Verilog netlist."""
    text = open(path, errors="replace").read()
    modules = {}
    starts = [(m.start(), m.group(1)) for m in MODULE.finditer(text)]
    if not starts:
        raise CannotRun(f"{path} holds no module")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        header_end = body.find(";")
        cells = [(m.group(1), m.group(2).lstrip("\\"))
                 for m in INSTANCE.finditer(body, header_end + 1) if m.group(1) not in KEYWORDS]
        modules[name.lstrip("\\")] = cells
    return modules


def matches(pattern, name):
    """Glob match in which only * and ? are wildcards, so brackets are literal."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None
