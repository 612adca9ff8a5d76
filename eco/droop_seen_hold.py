# ECO droop_seen: hold every wire that the ECO does not touch while the
# detailed router routes the touched nets.
#
#   hold    START.odb BASE.odb NETS.txt HELD.odb SIGNATURES.txt ROUTED.txt [PLACED.odb]
#   release ROUTED.odb SIGNATURES.txt OUT.odb
#   wires   BASE.odb PLAN.json WIRES.txt
#   restore ROUTED.odb BASE.odb NETS.txt KEEP.txt OUT.odb RESTORED.txt
#
# The route stage runs in rounds (Makefile, eco-route). The first round's
# hold starts from the placed database: it destroys the wires of the touched
# nets (NETS.txt, one net a line, '#' for comments) and of every net whose
# wire runs up to M3 within 0.2 um of a cell that the ECO adds or resizes
# against BASE.odb (those pins and obstructions are fixed to the router, so a
# held wire there could not be mended: runs/r33), which the router routes
# again from their guides. A later round's hold starts from the previous
# round's routed database and destroys only the wires of the nets that its
# markers named (eco/droop_seen_check.tcl), both sides of each, giving a net
# that has none the placed database's guides (PLACED.odb): the router
# reports no corner-spacing violation against a held special wire (runs/r33,
# r34), so the nets on both sides are routed again with each other in sight.
# ROUTED.txt lists the nets that the round routes ('net NAME') and the cells
# that the ECO adds or resizes ('cell NAME') for that check.
#
# wires writes, for the placement of the new cells (eco/droop_seen_insert.tcl),
# the shapes that the first round's test reads (up to M3, vias up to V2) of
# every routed signal net of BASE.odb within RADIUS of the plan's places. A
# new cell placed where none of them reaches within MARGIN leaves every wire
# of an untouched net to be held (runs/r36).
#
# restore runs once the rounds leave no marker. Each base net that a round
# routed again because a marker named it, and that neither NETS.txt (the
# touched nets) nor KEEP.txt names, gets back the wire that it has in
# BASE.odb, checked by its signature; RESTORED.txt lists those nets ('net
# NAME') for the router's checker (eco/droop_seen_check.tcl). A marker names
# the base net when its own wire is now in the way of the touched nets' final
# wires; the Makefile then adds the nets that the markers name to KEEP.txt and
# restores again from ROUTED.odb, so that a base net keeps its new wire only
# where the touched nets need it (runs/r36: 23 base nets routed again over
# five rounds, each named by a marker against a wire that later rounds moved).
#
# Every other routed signal net is held: its wire, patches included, is
# copied into special wires of the same shapes, the net marked special and its
# route guides cleared. The detailed router takes special wires as fixed, so
# it can neither rip up nor move them. The held net's own wire is detached
# from it and kept in the block, out of the router's sight: the router wrote
# no regular wire back for a special net, so a wire left on it was lost
# (runs/r32). hold writes each held net's wire signature (its decoded
# opcodes, points, layers and vias, and the shapes that it draws) and the
# detached wire's id into SIGNATURES.txt.
#
# release takes off any special wire that a held net still has (the route
# session takes them off itself before it places the fillers), makes the nets
# regular, attaches each held net's own wire again and checks that its
# signature is the one that hold wrote: a held net on which the router wrote a
# wire, a detached wire that is gone, taken or changed, and any signal net
# left special fail the stage.
import hashlib
import json
import sys

import odb

SUPPLY = ("POWER", "GROUND")
WOP_RECT = 14  # the opcode of a patch in the wire's stream (dbWireOpcode.h)
# How far around a new or resized cell the wires of other nets are routed
# again: more than the spacing rules that a held wire meets there (0.2 um).
MARGIN = 200
# How far from a planned place eco/droop_seen_insert.tcl looks for a site
# (runs/r36 and r37: the farthest site that met no wire lay 16.75 um away).
RADIUS = 20000


def fail(message):
    print(f"hold: FAIL {message}")
    sys.exit(1)


def signature(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    words = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        words.append(str(op))
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            words.append(decoder.getLayer().getName())
            words.append(str(decoder.getWireType()))
        elif op == odb.dbWireDecoder.POINT:
            words.append(",".join(str(v) for v in decoder.getPoint()))
        elif op == odb.dbWireDecoder.POINT_EXT:
            words.append(",".join(str(v) for v in decoder.getPoint_ext()))
        elif op == odb.dbWireDecoder.VIA:
            words.append(decoder.getVia().getName())
        elif op == odb.dbWireDecoder.TECH_VIA:
            words.append(decoder.getTechVia().getName())
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            words.append(iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
        elif op == odb.dbWireDecoder.BTERM:
            words.append(decoder.getBTerm().getName())
        elif op == odb.dbWireDecoder.RULE:
            words.append(decoder.getRule().getName())
    # The decoder gives no values of a patch (RECT) here, so the shapes that
    # the wire draws, its patches among them, are part of the signature too.
    for layer, x1, y1, x2, y2 in patches(wire):
        words.append(f"patch {layer.getName()}:{x1},{y1},{x2},{y2}")
    for item in shapes(wire):
        if item.isVia():
            via = item.getTechVia() or item.getVia()
            words.append(via.getName() + "@" + ",".join(str(v) for v in item.getViaXY()))
        else:
            box = item.getBox()
            words.append(f"{item.getTechLayer().getName()}:{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}")
    return hashlib.sha1(" ".join(words).encode()).hexdigest()


def patches(wire):
    """The wire's patches (RECT), which the path iterator does not give, as
    (layer, x1, y1, x2, y2): the decoder gives their layer and the point that
    they are drawn from, the raw stream their four offsets."""
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == WOP_RECT:
            offsets.append([wire.getData(index + k) for k in range(4)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    found = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = None
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            if layer is None or point is None or len(found) >= len(offsets):
                fail(f"{wire.getNet().getName()}: a patch without its layer or point")
            dx1, dy1, dx2, dy2 = offsets[len(found)]
            x, y = point[0], point[1]
            found.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
    if len(found) != len(offsets):
        fail(f"{wire.getNet().getName()}: {len(offsets)} patches in the stream, {len(found)} decoded")
    return found


def near(box, areas):
    x1, y1, x2, y2 = box
    return any(x1 <= ax2 and x2 >= ax1 and y1 <= ay2 and y2 >= ay1 for ax1, ay1, ax2, ay2 in areas)


def low_shapes(wire):
    """The boxes of the wire's shapes up to M3 (vias up to V2), patches too."""
    for item in shapes(wire):
        if item.isVia():
            via = item.getTechVia() or item.getVia()
            if via.getBottomLayer().getRoutingLevel() > 2:
                continue
        elif item.getTechLayer().getRoutingLevel() > 3:
            continue
        box = item.getBox()
        yield box.xMin(), box.yMin(), box.xMax(), box.yMax()
    for layer, *box in patches(wire):
        if layer.getRoutingLevel() <= 3:
            yield tuple(box)


def crosses(wire, areas):
    """Whether a shape of the wire up to M3 (vias up to V2) reaches into an area."""
    return any(near(box, areas) for box in low_shapes(wire))


def shapes(wire):
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            yield shape.shape


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def changed_cells(block, base_path):
    """The cells that the ECO adds or resizes, and their areas with MARGIN."""
    _, base = load(base_path)
    masters = {inst.getName(): inst.getMaster().getName() for inst in base.getInsts()}
    names = []
    areas = []
    for inst in block.getInsts():
        if masters.get(inst.getName()) == inst.getMaster().getName():
            continue
        if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        box = inst.getBBox()
        names.append(inst.getName())
        areas.append((box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN))
    return names, areas


def read_nets(block, path):
    """The net names of a list, one a line, '#' for comments; each must exist."""
    names = []
    with open(path) as source:
        for line in source:
            name = line.strip()
            if not name or name.startswith("#"):
                continue
            if block.findNet(name) is None:
                fail(f"no net {name} of {path} in the database")
            names.append(name)
    return set(names)


def copy_guides(net, source):
    """Give the net the route guides that its namesake in the source block has."""
    other = source.findNet(net.getName())
    if other is None or not other.getGuides():
        fail(f"{net.getName()} has no route guide in the placed database")
    for guide in other.getGuides():
        tech = net.getBlock().getTech()
        layer = tech.findLayer(guide.getLayer().getName())
        via_layer = guide.getViaLayer()
        if via_layer is not None:
            via_layer = tech.findLayer(via_layer.getName())
        copy = odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())


def hold(start, base_path, nets_file, held, signatures_file, routed_file, placed=None):
    """The first round (placed None) starts from the placed database and also
    routes again the nets whose wires run over a changed cell; a later round
    starts from the previous round's routed database, routes only the nets of
    NETS.txt (named by the previous round's markers) and takes their guides
    from the placed database where they have none."""
    db, block = load(start)
    cells, areas = changed_cells(block, base_path)
    print(f"hold: {len(areas)} cells added or resized against the base")
    touched = read_nets(block, nets_file)
    source = load(placed)[1] if placed else None
    destroyed = 0
    guided = 0
    held_nets = 0
    boxes = 0
    ripped = []
    with open(signatures_file, "w") as out:
        out.write("# generated by eco/droop_seen_hold.py: the wire signature and detached wire id of each held net\n")
        for net in block.getNets():
            if net.getSigType() in SUPPLY:
                continue
            name = net.getName()
            wire = net.getWire()
            if name in touched:
                if wire is not None:
                    odb.dbWire_destroy(wire)
                    destroyed += 1
                if not net.getGuides():
                    if source is None:
                        fail(f"touched net {name} has no route guide")
                    copy_guides(net, source)
                    guided += 1
                continue
            if net.isSpecial():
                fail(f"{name} is a special signal net already")
            pins = len(net.getITerms()) + len(net.getBTerms())
            if wire is None:
                if pins > 1:
                    fail(f"{name} has {pins} pins but no wire, and the ECO does not touch it")
                continue
            # A wire that runs over a new or resized cell meets its pins and
            # obstructions, which the router cannot mend on a held wire: in
            # the first round the net is routed again from its guides.
            if source is None and crosses(wire, areas):
                if not net.getGuides():
                    fail(f"{name} crosses a changed cell but has no route guide")
                odb.dbWire_destroy(wire)
                ripped.append(name)
                continue
            swire = odb.dbSWire_create(net, "ROUTED")
            for item in shapes(wire):
                if item.isVia():
                    x, y = item.getViaXY()
                    via = item.getTechVia() or item.getVia()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    box = item.getBox()
                    odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                boxes += 1
            # The path iterator leaves out the wire's patches.
            for layer, x1, y1, x2, y2 in patches(wire):
                odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
                boxes += 1
            # The router reads route guides of special nets too, and stops on
            # them (DRT-0218), so a held net loses its guides; only routing
            # reads them.
            net.clearGuides()
            net.setSpecial()
            out.write(f"{name} {signature(wire)} {wire.getId()}\n")
            wire.detach()
            held_nets += 1
    # The router computes the access points again and writes them back after
    # routing. With the base's access points still in the database it stopped
    # there with signal 11 in dbITerm::setAccessPoint (runs/r32), so they go.
    cleared = 0
    patterns = 0
    for inst in block.getInsts():
        patterns = max(patterns, inst.getPinAccessIdx() + 1)
        inst.setPinAccessIdx(-1)
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for lib in db.getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for index in range(patterns):
                        mpin.clearPinAccess(index)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for point in list(bpin.getAccessPoints()):
                odb.dbAccessPoint_destroy(point)
                cleared += 1
    print(f"hold: access points of {patterns} instance patterns and {cleared} port pins cleared")
    print(f"hold: {len(touched)} nets to route, {destroyed} of their wires destroyed, "
          f"{guided} given the placed database's guides; "
          f"{len(ripped)} nets over changed cells to route again; "
          f"{held_nets} nets held as {boxes} special shapes")
    for name in ripped:
        print(f"hold: routed again: {name}")
    with open(routed_file, "w") as out:
        out.write("# generated by eco/droop_seen_hold.py: the nets that this round routes "
                  "and the cells that the ECO adds or resizes\n")
        for name in sorted(touched | set(ripped)):
            out.write(f"net {name}\n")
        for name in sorted(cells):
            out.write(f"cell {name}\n")
    odb.write_db(db, held)


def wires(base_path, plan_path, out_path):
    db, block = load(base_path)
    dbu = block.getDbUnitsPerMicron()
    with open(plan_path) as source:
        plan = json.load(source)
    reach = RADIUS + 5000  # the widest new cell and MARGIN, with room
    areas = []
    for key in sorted(plan):
        if key.endswith("_at"):
            x, y = (round(v * dbu) for v in plan[key])
            areas.append((x - reach, y - reach, x + reach, y + reach))
    if not areas:
        fail(f"no places in {plan_path}")
    count = 0
    with open(out_path, "w") as out:
        out.write("# generated by eco/droop_seen_hold.py wires: the shapes up to M3 (vias up to V2) of the "
                  "routed signal nets around the ECO's planned places, in database units\n")
        out.write(f"margin {MARGIN}\nradius {RADIUS}\n")
        for net in block.getNets():
            wire = net.getWire()
            if net.getSigType() in SUPPLY or wire is None:
                continue
            for box in low_shapes(wire):
                if near(box, areas):
                    out.write(f"shape {net.getName()} {box[0]} {box[1]} {box[2]} {box[3]}\n")
                    count += 1
    print(f"hold: {count} shapes up to M3 within {reach / dbu:.0f} um of {len(areas)} planned places")


def restore(routed, base_path, nets_file, keep_file, out_path, restored_file):
    db, block = load(routed)
    _, base = load(base_path)
    touched = read_nets(block, nets_file)
    keep = read_nets(block, keep_file)
    restored = []
    kept = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        name = net.getName()
        if name in touched:
            continue
        wire = net.getWire()
        other = base.findNet(name)
        if other is None:
            fail(f"{name} is not in the base and not among the touched nets")
        base_wire = other.getWire()
        if base_wire is None:
            if wire is not None:
                fail(f"{name} has a wire that it lacks in the base, and the ECO does not touch it")
            continue
        if wire is None:
            fail(f"{name} has lost its wire, and the ECO does not touch it")
        digest = signature(base_wire)
        if signature(wire) == digest:
            continue
        if name in keep:
            kept.append(name)
            continue
        odb.dbWire_destroy(wire)
        copy = odb.dbWire_create(net)
        copy.append(base_wire)
        if signature(copy) != digest:
            fail(f"the base's wire of {name} did not copy unchanged")
        restored.append(name)
    with open(restored_file, "w") as out:
        out.write("# generated by eco/droop_seen_hold.py restore: the base nets given their base wire again\n")
        for name in sorted(restored):
            out.write(f"net {name}\n")
    print(f"hold: restore: {len(restored)} base nets given their base wire again, {len(kept)} keep their new wire")
    for name in sorted(restored):
        print(f"hold: restored: {name}")
    for name in sorted(kept):
        print(f"hold: kept: {name}")
    odb.write_db(db, out_path)


def release(routed, signatures_file, out_path):
    db, block = load(routed)
    expected = {}
    with open(signatures_file) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                fail(f"unread line of {signatures_file}: {line.strip()}")
            expected[words[0]] = (words[1], int(words[2]))
    changed = []
    for name, (digest, wire_id) in expected.items():
        net = block.findNet(name)
        if net is None:
            fail(f"held net {name} is gone")
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            fail(f"the router wrote a wire on the held net {name}")
        wire = odb.dbWire_getWire(block, wire_id)
        if wire is None or wire.getNet() is not None:
            fail(f"the detached wire {wire_id} of {name} is gone or taken")
        wire.attach(net)
        if signature(wire) != digest:
            changed.append(name)
    special = [n.getName() for n in block.getNets()
               if n.isSpecial() and n.getSigType() not in SUPPLY]
    if special:
        fail(f"{len(special)} signal nets stay special, such as {special[0]}")
    if changed:
        fail(f"{len(changed)} held nets have a changed wire, such as {changed[0]}")
    print(f"hold: {len(expected)} held nets released, every wire as before the route")
    odb.write_db(db, out_path)


if __name__ == "__main__":
    if len(sys.argv) in (8, 9) and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "release":
        release(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "wires":
        wires(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "restore":
        restore(*sys.argv[2:])
    else:
        fail("usage: hold START.odb BASE.odb NETS.txt HELD.odb SIGNATURES.txt ROUTED.txt [PLACED.odb] | release ROUTED.odb SIGNATURES.txt OUT.odb | wires BASE.odb PLAN.json WIRES.txt "
             "| restore ROUTED.odb BASE.odb NETS.txt KEEP.txt OUT.odb RESTORED.txt")
