# -----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed database
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

import odb

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
SCAN_FLOP = re.compile(r"^SDFH")
ASYNC_FLOP = re.compile(r"^DFFASRHQN")
TOLERANCE = 0.005
FLUSH = 0.1

failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2).strip("{}")
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def microns(value, dbu):
    return value / dbu


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# -----------------------------------------------------------------------------
# net tracing
# -----------------------------------------------------------------------------

def sinks(net, seen=None):
    """Input pins and ports reached from a net through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return [], []
    seen.add(net.getName())
    pins, ports = [], list(net.getBTerms())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if PASS_THROUGH.match(master):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal():
                    more_pins, more_ports = sinks(out.getNet(), seen)
                    pins += more_pins
                    ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def clock_source(iterm):
    """The port at the root of a clock pin, through buffers and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not CLOCK_THROUGH.match(inst.getMaster().getName()):
            return None
        inputs = [i for i in inst.getITerms()
                  if i.isInputSignal() and i.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def scan_input_owner(iterm, block):
    """The flop behind a scan input pin: an SDFH's SI or a scan mux's A2."""
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    if SCAN_FLOP.match(inst.getMaster().getName()) and pin == "SI":
        return inst
    if inst.getName().endswith("_scan_mux") and pin == "A2":
        return block.findInst(inst.getName()[: -len("_scan_mux")])
    return None


# -----------------------------------------------------------------------------
# slice
# -----------------------------------------------------------------------------

def expected_ports():
    ports = ["qin_valid", "qin_busy"] + [f"qin_data[{i}]" for i in range(127, -1, -1)]
    ports += ["core_clk", "core_rst_n", "test_mode", "scan_en"]
    for i in range(4):
        ports += [f"scan_in[{i}]", f"scan_out[{i}]"]
    ports += ["res_valid", "res_busy", "res_flag", "res_last"]
    ports += [f"res_data[{i}]" for i in range(63, -1, -1)]
    return ports


def check_outline(block, settings, dbu):
    core = block.getCoreArea()
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    used = 0.0
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind.startswith("CORE_SPACER") or kind.startswith("CORE_ANTENNACELL"):
            continue
        used += area(inst, dbu)
    target = 100.0 * settings["core_utilization"]
    utilization = 100.0 * used / core_area
    check(abs(utilization - target) <= 1.0,
          f"utilization {utilization:.1f}% of a {microns(core.dx(), dbu):.1f} x "
          f"{microns(core.dy(), dbu):.1f} um core, target {target:.0f}% +-1")


def check_macros(block, settings, dbu):
    core = block.getCoreArea()
    halo = settings["macro_halo"]
    most_channel = 10.0
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    banks = [m for m in macros if m.getMaster().getName() == settings["bank_master"]]
    accumulators = [m for m in macros if m.getMaster().getName() == settings["accumulator_master"]]
    check(len(banks) == 6 and len(accumulators) == 4,
          f"{len(banks)} banks and {len(accumulators)} accumulators, expected 6 and 4")

    def box(inst):
        b = inst.getBBox()
        return [microns(v, dbu) for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]

    core_box = [microns(v, dbu) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    for m in macros:
        x0, y0, x1, y1 = box(m)
        inside = (x0 >= core_box[0] - TOLERANCE and y0 >= core_box[1] - TOLERANCE
                  and x1 <= core_box[2] + TOLERANCE and y1 <= core_box[3] + TOLERANCE)
        check(inside and m.getPlacementStatus() in ("FIRM", "LOCKED"),
              f"{m.getName()} fixed inside the core")

    # bank rows
    north = sorted((m for m in banks if abs(box(m)[3] - core_box[3]) < FLUSH), key=lambda m: box(m)[0])
    south = sorted((m for m in banks if abs(box(m)[1] - core_box[1]) < FLUSH), key=lambda m: box(m)[0])
    check(len(north) == 3 and len(south) == 3, f"banks flush with the north (3) and south (3) edges: {len(north)}, {len(south)}")
    check(all(m.getOrient() == "MX" for m in north), "north banks in MX, pins west")
    check(all(m.getOrient() == "R0" for m in south), "south banks in R0, pins west")
    check([round(box(m)[0], 3) for m in north] == [round(box(m)[0], 3) for m in south],
          "each north bank mirrors a south bank")
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gap = box(right)[0] - box(left)[2]
            check(2 * halo <= gap <= most_channel + TOLERANCE,
                  f"pin channel west of {right.getName()} {gap:.2f} um, within {2 * halo:.0f} to {most_channel:.0f}")
        if row:
            check(box(row[0])[0] - core_box[0] >= settings["bank_channel"] - TOLERANCE,
                  f"{row[0].getName()} pins face the port logic")

    # accumulator column
    column = sorted(accumulators, key=lambda m: box(m)[1])
    check(all(abs(box(m)[2] - core_box[2]) < FLUSH for m in column), "accumulators flush with the east edge")
    check(all(m.getOrient() == "R0" for m in column), "accumulators in R0, pins facing west")
    if column and north + south:
        gap = box(column[0])[0] - max(box(m)[2] for m in north + south)
        check(2 * halo <= gap <= most_channel + TOLERANCE,
              f"channel between banks and accumulators {gap:.2f} um, within {2 * halo:.0f} to {most_channel:.0f}")

    # overlaps and keep-outs
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            ax0, ay0, ax1, ay1 = box(a)
            bx0, by0, bx1, by1 = box(b)
            if ax0 < bx1 - TOLERANCE and bx0 < ax1 - TOLERANCE and ay0 < by1 - TOLERANCE and by0 < ay1 - TOLERANCE:
                check(False, f"{a.getName()} overlaps {b.getName()}")
    intruders = 0
    keep_outs = [box(m) for m in macros]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box(inst)
        for mx0, my0, mx1, my1 in keep_outs:
            if (x0 < mx1 + halo - TOLERANCE and mx0 - halo < x1 - TOLERANCE
                    and y0 < my1 + halo - TOLERANCE and my0 - halo < y1 - TOLERANCE):
                intruders += 1
                break
    check(intruders == 0, f"cells inside the {halo} um macro keep-outs: {intruders}")


def check_pins(block, settings, dbu):
    die = block.getDieArea()
    top = LAYER_ORDER.index(settings["signal_top_layer"])
    order = []
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [b for pin in bterm.getBPins() for b in pin.getBoxes()]
        if len(boxes) != 1:
            misplaced.append(f"{bterm.getName()} has {len(boxes)} pin shapes")
            continue
        shape = boxes[0]
        layer = shape.getTechLayer().getName()
        if layer != settings["pin_layer"] or LAYER_ORDER.index(layer) > top:
            misplaced.append(f"{bterm.getName()} on {layer}")
        if shape.xMin() != die.xMin():
            misplaced.append(f"{bterm.getName()} off the {settings['pin_edge']} edge")
        order.append(((shape.yMin() + shape.yMax()) / 2, bterm.getName()))
    check(not misplaced, f"every signal pin on {settings['pin_layer']} at the {settings['pin_edge']} edge"
          + (": " + ", ".join(misplaced[:5]) if misplaced else ""))
    north_to_south = [name for _, name in sorted(order, reverse=True)]
    check(north_to_south == expected_ports(), "pin order north to south: qin, clock and test, res")


def check_layers(block, settings, limits):
    routing = limits.get("routing", {})
    check(settings["signal_top_layer"] == routing.get("top_layer"),
          f"signal top layer {settings['signal_top_layer']}, limit {routing.get('top_layer')}")
    check(settings["supply_top_layer"] == routing.get("top_supply_layer"),
          f"supply top layer {settings['supply_top_layer']}, limit {routing.get('top_supply_layer')}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        layers.add(wire.getTechLayer().getName())
        highest = max(layers, key=LAYER_ORDER.index) if layers else None
        pins = block.findBTerm(name)
        check(highest == settings["supply_top_layer"] and pins is not None,
              f"{name} grid tops out on {highest}, with block pins")
    signal_wires = [n.getName() for n in block.getNets()
                    if n.getSigType() not in ("POWER", "GROUND") and n.getWire() is not None
                    and any(LAYER_ORDER.index(l) > LAYER_ORDER.index(settings["signal_top_layer"])
                            for l in wire_layers(n.getWire()))]
    check(not signal_wires, f"no signal wire above {settings['signal_top_layer']}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def check_scan(block, settings):
    chains = int(settings["scan_chains"])
    clock = settings["scan_clock"]
    avoid_last = settings.get("sync_first_stages", "").split()
    flops = [i for i in block.getInsts()
             if SCAN_FLOP.match(i.getMaster().getName()) or ASYNC_FLOP.match(i.getMaster().getName())]
    seen = {}
    lengths = []
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or block.findBTerm(end) is None:
            check(False, f"chain {chain} ports missing")
            continue
        net = start.getNet()
        length = 0
        last = None
        ended = False
        while net is not None and length <= len(flops):
            pins, ports = sinks(net)
            owners = [o for o in (scan_input_owner(p, block) for p in pins) if o is not None]
            if any(p.getName() == end for p in ports):
                ended = not owners
                break
            if len(owners) != 1:
                break
            flop = owners[0]
            if flop.getName() in seen:
                break
            seen[flop.getName()] = chain
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        check(ended and length > 0, f"chain {chain} runs scan_in[{chain}] to {end} through {length} flops")
        if last is not None:
            check(not any(re.fullmatch(p.replace("*", ".*"), last.getName()) for p in avoid_last),
                  f"chain {chain} does not end on a synchroniser's first stage")
    missing = [f.getName() for f in flops if f.getName() not in seen]
    check(not missing, f"every flop in a chain ({len(flops)} flops, {len(missing)} left out)")
    check(len(lengths) == chains and max(lengths) - min(lengths) <= 1,
          f"{chains} chains of balanced length: {lengths}")
    foreign = [f.getName() for f in flops if clock_source(f.findITerm("CLK")) != clock]
    check(not foreign, f"every chain flop clocked from {clock} ({len(foreign)} others)")
    enable = block.findBTerm(settings["scan_enable"])
    reached = sinks(enable.getNet())[0] if enable else []
    enabled = {p.getInst().getName() for p in reached if p.getMTerm().getName() in ("SE", "A1")}
    unenabled = [f.getName() for f in flops if SCAN_FLOP.match(f.getMaster().getName()) and f.getName() not in enabled]
    check(not unenabled, f"{settings['scan_enable']} reaches every scan flop ({len(unenabled)} missed)")


# -----------------------------------------------------------------------------
# main
# -----------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    args = parser.parse_args(argv)

    try:
        open(args.db, "rb").close()
    except OSError as error:
        print(f"check_floorplan: cannot read {args.db}: {error.strerror}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    print(f"check_floorplan: {args.level} level, {args.db}")

    if args.level == "slice":
        settings = read_settings(args.settings or "flow/slice/settings.tcl")
        limits = tomllib.load(open(args.limits or "signoff/eri_slice.limits.toml", "rb"))
        check_outline(block, settings, dbu)
        check_macros(block, settings, dbu)
        check_pins(block, settings, dbu)
        check_layers(block, settings, limits)
        check_scan(block, settings)
    else:
        check(False, "no floorplan checks are written for the top level yet")

    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if "--" in arguments:
        arguments = arguments[arguments.index("--") + 1:]
    sys.exit(main(arguments))
