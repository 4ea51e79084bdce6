# -----------------------------------------------------------------------------
# top_rtl.py
# RTL files of the top level without the slice's own
# -----------------------------------------------------------------------------
#
# The slice is a hardened block at the top, read from its Liberty. A file of
# the slice is left out unless a spine file instantiates one of its modules
# other than the slice itself. Simulation models stay out as well.

import json
import re
import sys


def modules(path):
    return re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE)


def main():
    top_json, slice_json = sys.argv[1], sys.argv[2]
    files = [name for name in json.load(open(top_json))["files"] if not name.startswith("models/")]
    slice_design = json.load(open(slice_json))
    slice_files = set(slice_design["files"])
    spine_files = [name for name in files if name not in slice_files]
    spine_text = "\n".join(open(name).read() for name in spine_files)

    kept = []
    for name in files:
        declared = modules(name)
        used = [module for module in declared if module != slice_design["top"]]
        shared = not declared or any(re.search(rf"\b{module}\b", spine_text) for module in used)
        if name not in slice_files or shared:
            kept.append(name)
    print(" ".join(kept))


main()
