"""ECO stage, second session: make the threshold-voltage swaps that flow/eco.tcl
chose (5_4_eco_swaps.txt) on the routed database, and write 6_1_fill.odb.

It reads the database with odb alone, so that no router observes the swaps and
every wire stays as routed. A swap is made only between flavours of one cell
whose outline and pin shapes are the same; anything else stops the stage.

It also renames any net that bears a port's name without being that port's
net: written as Verilog, such a net is the port, and in r17 the net of the
chain-7 scan output (named scan_out[7] since synthesis) then had two drivers.

usage: openroad -no_init -exit -python flow/eco_apply.py ROUTED.odb SWAPS.txt OUT.odb
"""
import sys

import odb

routed, swaps_file, out = sys.argv[1:4]
db = odb.read_db(odb.dbDatabase.create(), routed)
if db is None or db.getChip() is None:
    sys.exit(f"eco: cannot read {routed}")
block = db.getChip().getBlock()


def shapes(master):
    """Outline and every pin shape of a master, by pin name and layer."""
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes.append((box.getTechLayer().getName() if box.getTechLayer() else "",
                              box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = sorted(boxes)
    return (master.getWidth(), master.getHeight(), pins)


# SWAPS
count = 0
for line in open(swaps_file):
    if not line.strip() or line.startswith("#"):
        continue
    name, master_name = line.split()
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"eco: no instance {name} or no master {master_name}")
    old = inst.getMaster()
    if old.getName().rsplit("_", 1)[0] != master_name.rsplit("_", 1)[0]:
        sys.exit(f"eco: {name}: {old.getName()} and {master_name} are not flavours of one cell")
    if shapes(old) != shapes(master):
        sys.exit(f"eco: {name}: {old.getName()} and {master_name} differ in outline or pins")
    wires = [(it.getNet().getName(), it.getNet().getWire() is not None)
             for it in inst.getITerms() if it.getNet() is not None]
    if not inst.swapMaster(master):
        sys.exit(f"eco: {name}: swap to {master_name} refused")
    for net_name, had_wire in wires:
        if had_wire and block.findNet(net_name).getWire() is None:
            sys.exit(f"eco: {name}: the swap removed the wires of {net_name}")
    count += 1
print(f"eco: {count} swaps made")

# NETS NAMED LIKE A PORT
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
renamed = 0
for net in block.getNets():
    bterm = ports.get(net.getName())
    if bterm is not None and bterm.getNet() is not None and bterm.getNet().getName() != net.getName():
        new_name = net.getName().replace("[", "_").replace("]", "") + "_internal"
        print(f"eco: net {net.getName()} is not port {bterm.getName()}'s net "
              f"({bterm.getNet().getName()}); renamed {new_name}")
        net.rename(new_name)
        renamed += 1
print(f"eco: {renamed} nets renamed")

# Every signal net with two or more pins keeps its wires.
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
            and len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None]
if unrouted:
    sys.exit(f"eco: {len(unrouted)} nets without wires, such as {unrouted[:5]}")
odb.write_db(db, out)
print(f"eco: wrote {out}")
