# -----------------------------------------------------------------------------
# cell_report.py
# Cell count and threshold-voltage share of a netlist
# -----------------------------------------------------------------------------

import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

path = sys.argv[1]
text = open(path).read()
masters = re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", text, re.M)
macros = re.findall(r"^\s*(fake\w+)\s+\S+\s*\(", text, re.M)

by_flavour = collections.Counter(FLAVOURS[m.rsplit("_", 1)[1]] for m in masters)
flops = sum(1 for m in masters if re.match(r"(DFF|SDF)", m))
buffers = sum(1 for m in masters if re.match(r"(BUF|TIE|HB)", m))
total = len(masters)

print(f"netlist        {path}")
print(f"cells          {total}")
print(f"flops          {flops}")
print(f"buffers, ties  {buffers}")
print(f"macros         {len(macros)}")
for name in ("LVT", "RVT", "SLVT"):
    share = 100.0 * by_flavour[name] / total if total else 0.0
    print(f"{name:<14} {by_flavour[name]:>6}  {share:5.1f}%")
