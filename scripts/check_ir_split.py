# -----------------------------------------------------------------------------
# check_ir_split.py
# Static IR drop summed over the slice and the top
# -----------------------------------------------------------------------------

import argparse
import json
import re

from check_common import Report, need_file, CannotRun

CORE_RAILS = ["VDD", "VSS"]
PLL_NET = "VDDPLL"
SHARE = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def drops(path, level):
    """Drop per supply net, in % of the supply, from a sign-off report."""
    need_file(path, f"{level} sign-off report")
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != level:
        raise CannotRun(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = SHARE.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: item {name} gives no drop: {item.get('text')!r}")
        found[name[len('drop/'):]] = float(match.group(1))
    if not found:
        raise CannotRun(f"{path}: the ir check lists no drop per net (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--core-limit", type=float, default=3.0)
    parser.add_argument("--pll-limit", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(report):
        report.say(f"slice report  {args.slice}")
        report.say(f"top report    {args.top}")
        report.say()
        slice_drops = drops(args.slice, "eri_slice")
        top_drops = drops(args.top, "eri_cluster")

        report.say(f"{'net':<8} {'slice %':>8} {'top %':>8} {'sum %':>8}")
        # The PLL net is the top's own, so it has no slice share.
        for net in CORE_RAILS + [PLL_NET]:
            inner = slice_drops.get(net) if net != PLL_NET else None
            outer = top_drops.get(net)
            shown = ["-" if value is None else f"{value:.3f}" for value in (inner, outer)]
            total = (inner or 0.0) + (outer or 0.0)
            report.say(f"{net:<8} {shown[0]:>8} {shown[1]:>8} {total:>8.3f}")
        report.say()

        for net in CORE_RAILS:
            if net not in slice_drops:
                raise CannotRun(f"the slice report has no drop for {net} (has {sorted(slice_drops)})")
            if net not in top_drops:
                raise CannotRun(f"the top report has no drop for {net} (has {sorted(top_drops)})")
            report.bound(f"ir drop {net}, slice plus top", slice_drops[net] + top_drops[net],
                         args.core_limit, "%")
        if PLL_NET not in top_drops:
            raise CannotRun(f"the top report has no drop for {PLL_NET} (has {sorted(top_drops)})")
        report.bound(f"ir drop {PLL_NET}", top_drops[PLL_NET], args.pll_limit, "%")

    Report("ir_drop_split", args.out).run(body)


if __name__ == "__main__":
    main()
