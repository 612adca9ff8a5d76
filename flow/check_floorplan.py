import re
import sys
from pathlib import Path

import odb

UTILIZATION = (0.47, 0.57)           # 52% at RTL freeze, less the tree and hold buffers to come
SENSOR_HALO = 5.0
SENSOR_CENTRE = 0.62                 # of the core width, within one M5 pitch
ROUTING_LAYERS = ("M2", "M7")
M7_PITCH, M7_OFFSET = 0.064, 0.016   # every third track from the first is the top's
CHAINS = 8
CHAIN_SPREAD = 0.05                  # longest and shortest chain within 5% of the mean
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")   # no Liberty is read here

# Orientation by hierarchy: in each lane group the row buffer and statistics b
# are mirrored, and so is the west SRAM of each region-list pair, so that
# every macro's pins face its neighbour across a pin channel.
ORIENTATION = [
    (r"u_lane\d[./]u_rowbuf[./]u_ram[./]u_macro$", "MY"),
    (r"u_lane\d[./]u_stats[./]u_ram_a[./]u_macro$", "R0"),
    (r"u_lane\d[./]u_stats[./]u_ram_b[./]u_macro$", "MY"),
    (r"u_lane\d[./]u_stats[./]u_ram_c[./]u_macro$", "R0"),
    (r"u_region_list[./]u_bank\d_low[./]u_macro$", "MY"),
    (r"u_region_list[./]u_bank\d_high[./]u_macro$", "R0"),
    (r"^u_sensor$", "R0"),
]
NORTH = (r"u_lane[01][./]", r"u_region_list[./]")   # every other memory stands on the south edge

failures = []
passes = 0


def result(name, good, detail):
    global passes
    print(f"{'pass' if good else 'FAIL'}  {name}: {detail}")
    if good:
        passes += 1
    else:
        failures.append(name)


def settings(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    missing = [key for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER") if key not in found]
    if missing:
        sys.exit(f"{path}: no {' or '.join(missing)}")
    return found


def microns(value, dbu):
    return value / dbu


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py DATABASE CONFIG")
    database, config = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (database, config):
        if not path.is_file():
            sys.exit(f"missing {path}")
    values = settings(config)
    db = odb.read_db(odb.dbDatabase.create(), str(database))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    instances = list(block.getInsts())

    # UTILIZATION
    area = 0
    for inst in instances:
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    result("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"{utilization:.1%} of the core, cells, taps and macros (placed range {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%})")

    # SENSOR KEEP-OUT
    sensors = [inst for inst in instances if inst.getMaster().getName() == "td_sensor"]
    if len(sensors) != 1:
        sys.exit(f"expected one td_sensor, found {len(sensors)}")
    sensor = sensors[0].getBBox()
    halo = round(SENSOR_HALO * dbu)
    keepout = (sensor.xMin() - halo, max(sensor.yMin() - halo, core.yMin()), sensor.xMax() + halo, sensor.yMax() + halo)
    inside = [inst.getName() for inst in instances
              if inst is not sensors[0] and inst.isPlaced() and overlaps(inst.getBBox(), *keepout)]
    result("keep-out cells", not inside,
           f"{len(inside)} cells in the sensor halo" + (f", such as {inside[0]}" if inside else ""))
    centre = (sensor.xMin() + sensor.xMax()) / 2 - core.xMin()
    result("sensor site", abs(centre - SENSOR_CENTRE * core.dx()) <= 0.048 * dbu,
           f"centre at {centre / core.dx():.2%} of the core width")
    result("keep-out edge", keepout[1] == core.yMin(),
           f"halo reaches the core edge ({microns(sensor.yMin() - core.yMin(), dbu):.3f} um below the sensor)")
    blocked = any(blockage.getBBox().xMin() <= keepout[0] and blockage.getBBox().yMin() <= keepout[1]
                  and blockage.getBBox().xMax() >= keepout[2] and blockage.getBBox().yMax() >= keepout[3]
                  for blockage in block.getBlockages())
    result("keep-out placement blockage", blocked, "a hard blockage covers halo and body" if blocked else "no blockage covers the halo")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().xMin() <= keepout[0] and obstruction.getBBox().yMin() <= keepout[1]
              and obstruction.getBBox().xMax() >= keepout[2] and obstruction.getBBox().yMax() >= keepout[3]}
    result("keep-out routing blockage", {"M1", "M2", "M3", "M4"} <= layers, f"layers blocked over halo and body: {' '.join(sorted(layers)) or 'none'}")
    wires = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if shape.layer.getName() in ("M1", "M2", "M3", "M4") and overlaps(box, *keepout):
                    wires.add(net.getName())
    result("keep-out wires", not wires, f"{len(wires)} signal nets on M1 to M4 in the keep-out")

    # PIN SIDES
    sides = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            sides[term.getName()] = ("unplaced", 0)
            continue
        box = pins[0].getBBox()
        if box.xMin() == die.xMin():
            sides[term.getName()] = ("west", box.yMin())
        elif box.xMax() == die.xMax():
            sides[term.getName()] = ("east", box.yMin())
        elif box.yMax() == die.yMax():
            sides[term.getName()] = ("north", box.xMin())
        elif box.yMin() == die.yMin():
            sides[term.getName()] = ("south", box.xMin())
        else:
            sides[term.getName()] = ("inside", 0)
    rules = [
        ("pd_", lambda side, at: side == "west"),
        ("af_", lambda side, at: side == "east"),
        ("reg_", lambda side, at: side == "north" and abs(at - (die.xMin() + die.xMax()) / 2) < die.dx() / 4),
        ("clk", lambda side, at: side == "north" and abs(at - (die.xMin() + die.xMax()) / 2) < die.dx() / 4),
        ("rst_n", lambda side, at: side == "north" and abs(at - (die.xMin() + die.xMax()) / 2) < die.dx() / 4),
        ("scan_", lambda side, at: side == "south" and at < keepout[0]),
        ("droop_alarm_o", lambda side, at: side == "south" and keepout[2] <= at <= keepout[2] + 10 * dbu),
    ]
    for prefix, rule in rules:
        ports = {name: place for name, place in sides.items() if name.startswith(prefix)}
        wrong = [name for name, place in ports.items() if not rule(*place)]
        result(f"pins {prefix}*" if prefix.endswith("_") else f"pin {prefix}", ports and not wrong,
               f"{len(ports)} ports" + (f", misplaced: {' '.join(sorted(wrong)[:4])}" if wrong else ""))
    stray = [name for name in sides if not any(name.startswith(prefix) for prefix, _ in rules)]
    result("pins without a rule", not stray, " ".join(stray) or "none")

    # MACRO ORIENTATION
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    wrong = []
    for inst in macros:
        wanted = [orientation for pattern, orientation in ORIENTATION if re.search(pattern, inst.getName())]
        if len(wanted) != 1 or inst.getOrient() != wanted[0]:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
    result("macro orientation", len(macros) == 21 and not wrong, f"{len(macros)} macros" + (f", wrong: {'; '.join(wrong[:3])}" if wrong else ""))
    memories = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
    astray = []
    for inst in memories:
        box = inst.getBBox()
        north = any(re.search(pattern, inst.getName()) for pattern in NORTH)
        gap = core.yMax() - box.yMax() if north else box.yMin() - core.yMin()
        if not 0 <= gap < round(0.1 * dbu):
            astray.append(f"{inst.getName()} {microns(gap, dbu):.3f} um off the {'north' if north else 'south'} edge")
    result("memories on the edges", len(memories) == 20 and not astray,
           f"{len(memories)} memories" + (f", {'; '.join(astray[:2])}" if astray else ", lanes 0 and 1 and the region list north, lanes 2 and 3 south"))

    # PINS BEHIND MACROS
    # A pin may not stand on an edge where a macro touches it, within the
    # macro's span.
    behind = []
    for name, (side, at) in sides.items():
        for inst in macros:
            box = inst.getBBox()
            touching = {"west": box.xMin() <= core.xMin(), "east": box.xMax() >= core.xMax(),
                        "north": box.yMax() >= core.yMax() - round(0.1 * dbu), "south": box.yMin() <= core.yMin() + round(0.1 * dbu)}
            if not touching.get(side):
                continue
            low, high = (box.yMin(), box.yMax()) if side in ("west", "east") else (box.xMin(), box.xMax())
            if low <= at <= high:
                behind.append(f"{name} behind {inst.getName()}")
    result("no pin behind a macro", not behind, f"{len(behind)} pins" + (f", such as {behind[0]}" if behind else ""))

    # ROUTING LAYERS
    layers = (values["MIN_ROUTING_LAYER"], values["MAX_ROUTING_LAYER"])
    result("routing layers", layers == ROUTING_LAYERS, f"{layers[0]} to {layers[1]} in {config}")
    tech = db.getTech()
    grid = block.findTrackGrid(tech.findLayer("M7"))
    if grid is None:
        sys.exit("no M7 track grid")
    reserved = [x for x in grid.getGridX() if round((microns(x, dbu) - M7_OFFSET) / M7_PITCH) % 3 == 0]
    result("M7 reservation, tracks", grid.getGridX() and not reserved,
           f"{len(grid.getGridX())} M7 tracks, {len(reserved)} of them reserved for the top")
    straps = []
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    centre = microns((box.xMin() + box.xMax()) / 2, dbu)
                    track = (centre - M7_OFFSET) / M7_PITCH
                    if abs(track - round(track)) > 1e-3 or round(track) % 3 == 0 or box.getDX() > round(0.032 * dbu):
                        straps.append(f"{net.getName()} at {centre:.3f}")
    result("M7 reservation, straps", not straps, f"{len(straps)} M7 straps off the free tracks" + (f", such as {straps[0]}" if straps else ""))
    above = [net.getName() for net in block.getNets() for wire in net.getSWires() for box in wire.getWires()
             if not box.isVia() and box.getTechLayer().getName() in ("M8", "M9")]
    result("no M8 or M9", not above, f"{len(above)} shapes above M7")

    # SCAN CHAINS
    flops = [inst for inst in instances if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in instances if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    result("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain flops or latches")
    placed = all(inst.isPlaced() for inst in flops)
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not placed and not stitched:
        print(f"note  scan chains: not stitched before placement")
    else:
        check_chains(block, flops)

    print(f"{passes} passed, {len(failures)} failed")
    if failures:
        sys.exit(1)


def first_stage(flop):
    """A flop whose D is an input port or a macro output, through at most two gates."""
    nets = [flop.findITerm("D").getNet()]
    for _ in range(3):
        ahead = []
        for net in nets:
            if net is None:
                continue
            if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
                return True
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                master = iterm.getInst().getMaster()
                if master.isBlock():
                    return True
                if SEQUENTIAL.match(master.getName()):
                    continue
                ahead += [term.getNet() for term in iterm.getInst().getITerms() if term.isInputSignal()]
        nets = ahead
    return False


REPEATER = re.compile(r"(BUF|INV|HB)")


def downstream(net):
    """Scan inputs and output ports that a net reaches, through buffers and inverters."""
    flops, ports, nets, seen = [], [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [term.getName() for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                flops.append(inst)
            elif REPEATER.match(inst.getMaster().getName()):
                nets += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
    return flops, ports


def check_chains(block, flops):
    lengths, seen, ends = [], set(), []
    for chain in range(CHAINS):
        head = block.findBTerm(f"scan_in[{chain}]")
        if head is None or head.getNet() is None:
            result(f"scan chain {chain}", False, "scan_in port missing or open")
            continue
        net, length, last, closed = head.getNet(), 0, None, False
        while True:
            loads, ports = downstream(net)
            if f"scan_out[{chain}]" in ports and not loads:
                closed = True
                break
            if len(loads) != 1 or loads[0].getName() in seen:
                break
            last = loads[0]
            seen.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        result(f"scan chain {chain}", closed and length > 0,
               f"{length} flops from scan_in[{chain}] " + ("to" if closed else "never reaching") + f" scan_out[{chain}]")
        lengths.append(length)
        if last is not None and first_stage(last):
            ends.append(last.getName())
    result("scan chains cover every flop", len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
    if lengths:
        mean = sum(lengths) / len(lengths)
        result("scan chain balance", max(lengths) - min(lengths) <= CHAIN_SPREAD * mean,
               f"{min(lengths)} to {max(lengths)} flops a chain")
    result("scan chain ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else f"ends on {' '.join(ends)}")


if __name__ == "__main__":
    main()
