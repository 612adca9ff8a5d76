import argparse
import os
import re
import sys
import tempfile
import traceback
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

ALARM_LIMIT = 150.0                  # ps at SS, sensor pin to port
ALARM_SLEW = 35.0                    # ps, sensor output at SS
SENSOR_HALO = 5.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
M7_RESERVED = (0.016, 0.192)         # offset and step of the top's tracks
SLVT_LIMIT = 0.28
UTILIZATION = 0.52
UTILIZATION_SPREAD = 0.05            # after repair, tree and hold buffers
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

PLANTS = {
    "alarm": "a 200 fF load on droop_alarm_o",
    "keepout": "a cell moved into the sensor halo and an M3 wire across it",
    "m7": "a VDD strap and a signal wire on a reserved M7 track",
    "vdds": "the sensor's VDDS pin on VDD, a tap cell's VDD pin on VDDS, no VDDS block pin and a VDD strap over the VDDS strap",
    "slvt": "every cell that has an SLVT twin swapped to it",
    "utilization": "the core cut to its west half",
}

failures = []


def result(name, good, figure):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {figure}")
    if not good:
        failures.append(name)


def microns(value, dbu):
    return value / dbu


def overlaps(box, area):
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


def gap(box, other):
    dx = max(other.xMin() - box.xMax(), box.xMin() - other.xMax(), 0)
    dy = max(other.yMin() - box.yMax(), box.yMin() - other.yMax(), 0)
    return (dx * dx + dy * dy) ** 0.5


def signal_shapes(net):
    """Layer name and box of every wire and via shape of a routed net."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                x, y = shape.shape.getViaXY()
                found += [(box.getTechLayer().getName(), odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                          for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]
            else:
                box = shape.shape
                found.append((shape.layer.getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def supply_shapes(net):
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                found += [(one.getTechLayer().getName(), odb.Rect(one.xMin(), one.yMin(), one.xMax(), one.yMax()))
                          for one in box.getViaBoxes([]) if one.getTechLayer().getType() == "ROUTING"]
            else:
                found.append((box.getTechLayer().getName(), box))
    return found


# PLANTED FAULTS

def add_wire(block, layer, points, via=None, rise=0):
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL")
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    if via is not None:
        encoder.addTechVia(via)
        encoder.addPoint(x, y + rise)
    encoder.end()


def plant(fault, db, block, keepout):
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
    if fault == "keepout":
        victim = cells[0]
        victim.setPlacementStatus("PLACED")
        victim.setLocation((keepout[0] + keepout[2]) // 2, keepout[1])
        add_wire(block, tech.findLayer("M3"), [(keepout[0] - dbu, keepout[1] + 2 * dbu), (keepout[2] + dbu, keepout[1] + 2 * dbu)],
                 tech.findVia("VIA34"), dbu)
    elif fault == "m7":
        track = block.getDieArea().xMin() + round(M7_RESERVED[0] * dbu) + 100 * round(M7_RESERVED[1] * dbu)
        half = tech.findLayer("M7").getWidth() // 2
        swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
        odb.dbSBox_create(swire, tech.findLayer("M7"), track - half, 0, track + half, 20 * dbu, "STRIPE")
        signal = track + 3 * round(M7_RESERVED[1] * dbu)
        add_wire(block, tech.findLayer("M7"), [(signal, 30 * dbu), (signal, 40 * dbu)])
    elif fault == "vdds":
        vdds, vdd = block.findNet("VDDS"), block.findNet("VDD")
        sensor = block.findInst("u_sensor").findITerm("VDDS")
        sensor.disconnect()
        sensor.connect(vdd)
        tap = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL"))
        power = next(iterm for iterm in tap.getITerms() if iterm.getSigType() == "POWER")
        power.disconnect()
        power.connect(vdds)
        for term in list(vdds.getBTerms()):
            odb.dbBTerm_destroy(term)
        layer, box = supply_shapes(vdds)[0]
        swire = odb.dbSWire_create(vdd, "ROUTED")
        odb.dbSBox_create(swire, tech.findLayer(layer), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE")
    elif fault == "utilization":
        core = block.getCoreArea()
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), (core.xMin() + core.xMax()) // 2, core.yMax()))
    elif fault == "slvt":
        for inst in cells:
            faster = db.findMaster(re.sub(r"_(R|L)$", "_SL", inst.getMaster().getName()))
            if faster is not None:
                inst.swapMaster(faster)


# ALARM PATH

def alarm_path(design, spef, routed, guided, fault):
    sdc = ROOT / "constraints" / "afs_func.sdc"
    libraries = sorted(str(path) for vt in ("RVT", "LVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                       for path in (PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    libraries += [str(PLATFORM / "lib" / "NLDM" / f"{memory}.lib") for memory in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128")]
    libraries.append(str(ROOT / "views" / "td_sensor_ss.lib"))
    missing = [path for path in libraries[-4:] + [str(sdc)] + ([spef] if spef else []) if not Path(path).is_file()]
    if missing or len(libraries) < 19:
        raise FileNotFoundError(f"missing timing input: {' '.join(missing) or 'SS cell libraries'}")

    # evalTclString returns a Tcl error as its result, so every command is caught
    # and its error raised here.
    def tcl(command):
        if design.evalTclString(f"catch {{{command}}} message") != "0":
            raise RuntimeError(design.evalTclString("set message"))
        return design.evalTclString("set message")

    for library in libraries:
        tcl(f"read_liberty {library}")
    os.environ.setdefault("PLATFORM_DIR", str(PLATFORM))
    tcl(f"source {ROOT / 'flow' / 'layer_rc.tcl'}")
    tcl(f"read_sdc {sdc}")

    # The sensor Liberty has no arcs, so its pin would switch as an ideal edge.
    # The sensor's own output slew at SS is assigned to it instead.
    tcl(f"set_assigned_transition {ALARM_SLEW} [get_pins u_sensor/droop_alarm]")
    if fault == "alarm":
        tcl("set_load 200 [get_ports droop_alarm_o]")

    if spef:
        tcl(f"read_spef {spef}")
        source = f"SPEF {spef}"
    elif routed:
        with tempfile.TemporaryDirectory() as folder:
            tcl("define_process_corner -ext_model_index 0 X")
            tcl(f"extract_parasitics -ext_model_file {PLATFORM / 'rcx_patterns.rules'}")
            tcl(f"write_spef {folder}/afs.spef")
            tcl(f"read_spef {folder}/afs.spef")
        source = "extracted from the routed wires"
    elif guided:
        tcl("estimate_parasitics -global_routing")
        source = "global routing estimate"
    else:
        tcl("estimate_parasitics -placement")
        source = "placement estimate"

    text = tcl("sta::redirect_string_begin; "
               "report_checks -from [get_pins u_sensor/droop_alarm] -to [get_ports droop_alarm_o] "
               "-path_delay max -format full -digits 1; sta::redirect_string_end")
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
    stages = re.findall(r"^\s*[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)/\S+ \((\S+)\)", text, re.M)
    if arrival is None:
        raise RuntimeError("no path from u_sensor/droop_alarm to droop_alarm_o in the report:\n" + text)
    delay = float(arrival.group(1))
    cells = " ".join(master for _, master in stages if master not in ("td_sensor", "out")) or "no cell"
    result("alarm path", delay <= ALARM_LIMIT,
           f"{delay:.1f} ps at SS from u_sensor/droop_alarm to droop_alarm_o, limit {ALARM_LIMIT:.0f} ps "
           f"({cells}; parasitics: {source})")


def main():
    parser = argparse.ArgumentParser(
        description="Check the block's targets that sign-off does not measure on a database.",
        epilog="--plant loads the fault into the checked copy in memory only: " + "; ".join(f"{key}: {value}" for key, value in PLANTS.items()))
    parser.add_argument("database")
    parser.add_argument("--spef", help="parasitics for the alarm path, instead of an estimate or extraction")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="plant one fault, to see its check fail")
    arguments = parser.parse_args()

    if not Path(arguments.database).is_file():
        result("database", False, f"missing {arguments.database}")
        return
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    db = design.getDb()
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        result("database", False, f"no block in {arguments.database}")
        return
    dbu = block.getDbUnitsPerMicron()
    instances = list(block.getInsts())
    nets = list(block.getNets())
    routed = any(net.getWire() is not None for net in nets if net.getSigType() == "SIGNAL")
    guided = not routed and any(net.getGuides() for net in nets if net.getSigType() == "SIGNAL")
    print(f"database {arguments.database}, {'routed' if routed else 'globally routed' if guided else 'not routed'}")

    sensors = [inst for inst in instances if inst.getMaster().getName() == "td_sensor"]
    if len(sensors) != 1:
        result("sensor", False, f"{len(sensors)} td_sensor instances")
        return
    sensor = sensors[0]
    body = sensor.getBBox()
    halo = round(SENSOR_HALO * dbu)
    keepout = (body.xMin() - halo, body.yMin() - halo, body.xMax() + halo, body.yMax() + halo)
    if arguments.plant:
        plant(arguments.plant, db, block, keepout)
        print(f"planted: {PLANTS[arguments.plant]}")
    wired = any(net.getWire() is not None for net in nets if net.getSigType() == "SIGNAL")

    # ALARM PATH
    try:
        alarm_path(design, arguments.spef, routed, guided, arguments.plant)
    except Exception as error:
        result("alarm path", False, f"cannot time it: {error}")

    # SENSOR KEEP-OUT
    size = f"{microns(keepout[2] - keepout[0], dbu):.1f} x {microns(keepout[3] - keepout[1], dbu):.1f} um"
    inside = [inst for inst in instances if inst.getName() != sensor.getName() and inst.isPlaced() and overlaps(inst.getBBox(), keepout)]
    placed = [inst for inst in instances if inst.getName() != sensor.getName() and inst.isPlaced()]
    nearest = min((gap(inst.getBBox(), body) for inst in placed), default=0)
    result("keep-out cells", not inside,
           f"{len(inside)} cells in the {size} keep-out, nearest cell {microns(nearest, dbu):.2f} um from the sensor"
           + (f" ({inside[0].getName()})" if inside else ""))
    if wired:
        crossing, nearest = set(), None
        for net in nets:
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for layer, box in signal_shapes(net):
                if layer in KEEPOUT_LAYERS:
                    distance = gap(box, body)
                    nearest = distance if nearest is None else min(nearest, distance)
                    if overlaps(box, keepout):
                        crossing.add(net.getName())
        result("keep-out wires", not crossing,
               f"{len(crossing)} signal nets on M1 to M4 in the keep-out, nearest such wire "
               + (f"{microns(nearest, dbu):.2f} um from the sensor" if nearest is not None else "none")
               + (f" ({sorted(crossing)[0]})" if crossing else ""))
    else:
        result("keep-out wires", False, "no signal routing in the database yet")

    # M7 RESERVATION
    layer = db.getTech().findLayer("M7")
    reach = layer.getWidth() // 2 + layer.getSpacing()
    origin = block.getDieArea().xMin() + round(M7_RESERVED[0] * dbu)
    step = round(M7_RESERVED[1] * dbu)

    def on_reserved(box):
        track = origin + ((box.xMin() - reach - origin) // step + 1) * step
        return track < box.xMax() + reach

    supply = [net.getName() for net in nets if net.getSigType() in ("POWER", "GROUND")
              for name, box in supply_shapes(net) if name == "M7" and on_reserved(box)]
    result("M7 reservation, supply", not supply,
           f"{len(supply)} supply shapes on reserved M7 tracks" + (f" ({supply[0]})" if supply else ""))
    if wired:
        signals = {net.getName() for net in nets if net.getSigType() not in ("POWER", "GROUND")
                   for name, box in signal_shapes(net) if name == "M7" and on_reserved(box)}
        used = sum(1 for net in nets if net.getSigType() not in ("POWER", "GROUND")
                   and any(name == "M7" for name, _ in signal_shapes(net)))
        result("M7 reservation, signals", not signals,
               f"{len(signals)} of {used} signal nets on M7 touch a reserved track" + (f" ({sorted(signals)[0]})" if signals else ""))
    else:
        result("M7 reservation, signals", False, "no signal routing in the database yet")

    # SENSOR SUPPLY
    vdds, vdd = block.findNet("VDDS"), block.findNet("VDD")
    pin = sensor.findITerm("VDDS")
    result("VDDS on the sensor", pin is not None and pin.getNet() is not None and pin.getNet().getName() == "VDDS",
           f"u_sensor/VDDS on {pin.getNet().getName() if pin and pin.getNet() else 'no net'}")
    if vdds is None or vdd is None:
        result("VDDS own net", False, "no VDDS or no VDD net")
    else:
        others = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in vdds.getITerms()
                        if iterm.getInst().getName() != sensor.getName())
        result("VDDS loads", not others, f"{len(others)} other instance pins on VDDS" + (f" ({others[0]})" if others else ""))
        terms = [term.getName() for term in vdds.getBTerms() if any(term.getBPins())]
        result("VDDS block pin", terms == ["VDDS"],
               f"block pins on VDDS: {' '.join(terms) or 'none'}")
        own = supply_shapes(vdds)
        shared = [(name, box) for name, box in supply_shapes(vdd)
                  if any(name == layer_name and overlaps(box, (one.xMin(), one.yMin(), one.xMax(), one.yMax()))
                         for layer_name, one in own)]
        result("VDDS shapes apart from VDD", own and not shared,
               f"{len(own)} VDDS shapes, {len(shared)} of them touched by VDD"
               + (f" (on {shared[0][0]} at {microns(shared[0][1].xMin(), dbu):.3f}, {microns(shared[0][1].yMin(), dbu):.3f})" if shared else ""))

    # THRESHOLD VOLTAGES
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    result("SLVT share", cells and share <= SLVT_LIMIT,
           f"{slvt} of {len(cells)} cells ({share:.1%}), limit {SLVT_LIMIT:.0%}")

    # UTILIZATION
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = area / (core.dx() * core.dy())
    result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_SPREAD,
           f"{utilization:.1%} of the {microns(core.dx(), dbu):.2f} x {microns(core.dy(), dbu):.2f} um core "
           f"(cells, taps and macros), against {UTILIZATION:.0%} at RTL freeze")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        result("run", False, "the check crashed")
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)
