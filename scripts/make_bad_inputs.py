# -----------------------------------------------------------------------------
# make_bad_inputs.py
# Deliberately faulty copies of the inputs, each check's own
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from scan_chains import Netlist, trace

STATEMENT = r"^\s*{cell}\s+{name}\s*\((.*?)\);"


def block_of(text, name):
    """Span of one instance statement, by its instance name."""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name)
    match = re.search(rf"^\s*\S+\s+{escaped}\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"make_bad_inputs: no instance {name}")
    return match.start(), match.end()


def slvt(source, target):
    """Two cells in five become SLVT, above the 32% limit."""
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match.group(1) + ("SL" if count % 5 < 2 else match.group(2)) + match.group(3)

    text = re.sub(r"^(\s*\w+_ASAP7_75t_)(L|R)(\s)", swap, open(source).read(), flags=re.M)
    open(target, "w").write(text)
    print(f"slvt: {target}, cells renamed in a ratio of 2 to 5")


def reset(source, target):
    """The outbound crossing's flops lose their reset."""
    text, count = re.subn(r"(DFFASRHQN\w+\s+\\u_noc_out\.[^(]*\((?:(?!\);).)*?\.RESETN\()\s*[^)\s]+\s*\)",
                          r"\g<1>1'b1)", open(source).read(), flags=re.S)
    if count == 0:
        sys.exit("make_bad_inputs: no u_noc_out flop with a reset found")
    open(target, "w").write(text)
    print(f"reset: {target}, {count} u_noc_out flops without reset")


def scan(source, target):
    """Chain 1 of the slice skips its 101st flop."""
    netlist = Netlist(source, "eri_slice")
    order = trace(netlist, "scan_in[1]")["order"]
    for index in range(100, len(order) - 1):
        skipped, following = order[index], order[index + 1]
        if netlist.cells[skipped].startswith("SDFH") and netlist.cells[following].startswith("SDFH"):
            break
    else:
        sys.exit("make_bad_inputs: no two scan flops in a row on chain 1")
    text = open(source).read()
    start, end = block_of(text, following)
    statement = re.sub(r"\.SI\(\s*[^)]*?\s*\)", lambda _: f".SI({escape(netlist.pins[skipped]['SI'])})",
                       text[start:end], count=1)
    open(target, "w").write(text[:start] + statement + text[end:])
    print(f"scan: {target}, {following} takes the scan input of {skipped}")


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else "\\" + net + " "


def latency(top_source, slice_source, top_target, slice_target):
    """Three extra stages on one record bit, two on one result bit."""
    text = open(top_source).read()
    netlist = Netlist(top_source, "eri_cluster")
    link = netlist.pins["u_slice_nw"]["qin_data[0]"]
    clock = netlist.pins["u_slice_nw"]["core_clk"]
    start, end = block_of(text, "u_slice_nw")
    stages = pipeline("bad_record", link, clock, 3)
    statement = text[start:end].replace(escape(link).strip(), "bad_record_3", 1)
    open(top_target, "w").write(text[:start] + stages + statement + text[end:])

    text = open(slice_source).read()
    netlist = Netlist(slice_source, "eri_slice")
    driver = [name for name, pins in netlist.pins.items()
              if pins.get("QN") == "res_data[0]" or any(net == "res_data[0]" and pin == "Y" for pin, net in pins.items())]
    if not driver:
        sys.exit("make_bad_inputs: no driver of res_data[0] in the slice")
    start, end = block_of(text, driver[0])
    statement = re.sub(r"\(\s*res_data\[0\]\s*\)", "(bad_result_0)", text[start:end], count=1)
    stages = pipeline("bad_result", "bad_result_0", "core_clk", 2, last="res_data[0]")
    open(slice_target, "w").write(text[:start] + statement + "\n" + stages + text[end:])
    print(f"latency: {top_target} and {slice_target}, extra flops on qin_data[0] of u_slice_nw and res_data[0]")


def clock(source, target):
    """Forty buffers between the PLL output and its tree."""
    text = open(source).read()
    netlist = Netlist(source, "eri_cluster")
    root = netlist.pins["u_pll"]["clk_out"]
    start, end = block_of(text, "u_pll")
    statement = re.sub(r"\.clk_out\(\s*[^)]*?\s*\)", ".clk_out(bad_clock_0)", text[start:end], count=1)
    chain = "".join(f" BUFx2_ASAP7_75t_R bad_clock_buffer_{index} (.A(bad_clock_{index}), "
                    f".Y({escape(root) if index == 39 else f'bad_clock_{index + 1}'}));\n" for index in range(40))
    open(target, "w").write(text[:start] + statement + "\n" + chain + text[end:])
    print(f"clock: {target}, 40 buffers after u_pll/clk_out")


def utilization(source, target):
    """Unplaced buffers worth a tenth of the core are added to the slice."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    master = db.findMaster("BUFx16f_ASAP7_75t_R")
    core = block.getCoreArea()
    count = int(0.1 * core.dx() * core.dy() / (master.getWidth() * master.getHeight())) + 1
    for index in range(count):
        odb.dbInst_create(block, master, f"bad_area_{index}")
    odb.write_db(db, target)
    print(f"utilization: {target}, {count} buffers added")


def pins(source, target):
    """The top's first two data groups trade places on the south edge."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    for bit in range(32):
        west = block.findBTerm(f"noc_in_data[{bit}]")
        east = block.findBTerm(f"noc_in_data[{bit + 32}]")
        if west is None or east is None:
            sys.exit(f"make_bad_inputs: no noc_in_data[{bit}] or [{bit + 32}] in {source}")
        west.rename(f"bad_pin_{bit}")
        east.rename(f"noc_in_data[{bit}]")
        west.rename(f"noc_in_data[{bit + 32}]")
    odb.write_db(db, target)
    print(f"pins: {target}, noc_in_data[31:0] and [63:32] swapped")


def spacing(source, target):
    """An M2 stub ends 14 nm from the side of a long M2 wire."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.find_layer(20, 0)
    if layer is None:
        sys.exit(f"make_bad_inputs: no M2 (20/0) in {source}")
    dbu = layout.dbu
    wires = sorted((shape.bbox().left, shape.bbox().bottom, shape.bbox()) for shape in top.shapes(layer).each()
                   if shape.bbox().width() * dbu > 2.0 and abs(shape.bbox().height() * dbu - 0.018) < 1e-4)
    if not wires:
        sys.exit(f"make_bad_inputs: no long M2 wire in the top cell of {source}")
    wire = wires[len(wires) // 2][2]
    x = (wire.left + wire.right) // 2
    y = wire.top + int(round(0.014 / dbu))
    top.shapes(layer).insert(kdb.Box(x, y, x + int(round(0.018 / dbu)), y + int(round(0.040 / dbu))))
    layout.write(target)
    print(f"spacing: {target}, M2 stub at ({x * dbu:.3f}, {y * dbu:.3f}) um, 14 nm above a wire")


def pipeline(prefix, first, clock, count, last=None):
    """A string of inverting flops; the wires are left implicit."""
    lines = []
    net = escape(first)
    for stage in range(1, count + 1):
        output = last if last and stage == count else f"{prefix}_{stage}"
        lines.append(f" DFFHQNx1_ASAP7_75t_R {prefix}_flop_{stage} (.CLK({escape(clock)}), .D({net}), .QN({output}));\n")
        net = output
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["slvt", "reset", "scan", "latency", "utilization", "clock", "pins",
                                         "spacing"])
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--out", nargs="+", required=True)
    args = parser.parse_args()
    for path in args.out:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    if args.kind == "latency":
        latency(args.sources[0], args.sources[1], args.out[0], args.out[1])
    else:
        {"slvt": slvt, "reset": reset, "scan": scan, "utilization": utilization, "clock": clock,
         "pins": pins, "spacing": spacing}[args.kind](args.sources[0], args.out[0])


if __name__ == "__main__":
    main()
