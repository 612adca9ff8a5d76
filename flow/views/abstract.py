import argparse
import re
import sys
import tempfile
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_targets import signal_shapes  # noqa: E402

# Tracks from the die's west edge, the top's where n % 3 == 0
M7_PITCH, M7_OFFSET = 0.064, 0.016


def wire_shapes(net, layer_name):
    return [box for name, box in signal_shapes(net) if name == layer_name]


def special_shapes(net, layer_name):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            boxes = box.getViaBoxes([]) if box.isVia() else [box]
            found += [odb.Rect(one.xMin(), one.yMin(), one.xMax(), one.yMax())
                      for one in boxes if one.getTechLayer().getName() == layer_name]
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the block's LEF abstract with the top's M7 tracks left open.")
    parser.add_argument("database")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getDb().getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    layer = design.getDb().getTech().findLayer("M7")
    width = layer.getWidth()
    pitch, offset = round(M7_PITCH * dbu), round(M7_OFFSET * dbu)

    def track(box):
        """The free track whose minimum-width wire holds the box, or None."""
        n = round(((box.xMin() + box.xMax()) / 2 - die.xMin() - offset) / pitch)
        centre = die.xMin() + offset + n * pitch
        inside = box.xMin() >= centre - width // 2 and box.xMax() <= centre + width // 2
        return n if inside and n % 3 else None

    # STOCK ABSTRACT
    # write_abstract_lef obstructs every layer that the block uses over the
    # whole die. Only its M7 obstruction is replaced below.
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "raw.lef"
        design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
        if not raw.is_file():
            sys.exit("write_abstract_lef wrote nothing")
        text = raw.read_text()

    # M7 OF THE LAYOUT
    pins = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            pins += [odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for box in pin.getBoxes() if box.getTechLayer().getName() == "M7"]
    shapes = []
    for net in block.getNets():
        shapes += special_shapes(net, "M7") if net.isSpecial() else wire_shapes(net, "M7")
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, master in masters.items():
        boxes = list(master.getObstructions())
        for term in master.getMTerms():
            for pin in term.getMPins():
                boxes += list(pin.getGeometry())
        if any(box.getTechLayer() is not None and box.getTechLayer().getName() == "M7" for box in boxes):
            sys.exit(f"{name} has M7 shapes of its own, which the abstract does not model")
    stray = [box for box in shapes + pins if track(box) is None]
    if stray:
        box = stray[0]
        sys.exit(f"{len(stray)} M7 shapes lie off the free tracks, first at x {box.xMin() / dbu:.3f} to "
                 f"{box.xMax() / dbu:.3f}, y {box.yMin() / dbu:.3f}: the layout breaks the M7 reservation")

    # M7 OBSTRUCTION
    # Each free track is obstructed at minimum width over the whole height, so
    # the top sees the kit's minimum spacing, not the wide-metal rule, beside
    # its own tracks. The block's M7 pins are left out of the obstruction, so
    # the top's grid can land on them.
    by_track = {}
    for box in pins:
        by_track.setdefault(track(box), []).append((box.yMin(), box.yMax()))
    lines = []
    count = 0
    n = 0
    while die.xMin() + offset + n * pitch + width // 2 <= die.xMax():
        if n % 3:
            x0 = die.xMin() + offset + n * pitch - width // 2
            bottom = die.yMin()
            for low, high in sorted(by_track.get(n, [])) + [(die.yMax(), die.yMax())]:
                if low > bottom:
                    lines.append(f"     RECT  {(x0 - die.xMin()) / dbu:g} {(bottom - die.yMin()) / dbu:g} "
                                 f"{(x0 + width - die.xMin()) / dbu:g} {(low - die.yMin()) / dbu:g} ;")
                    count += 1
                bottom = max(bottom, high)
        n += 1

    obstruction = re.compile(r"^    LAYER M7 ;\n(     RECT .*\n)+", re.M)
    if len(obstruction.findall(text)) != 1:
        sys.exit("the stock abstract has no single M7 obstruction to replace")
    text = obstruction.sub(lambda match: "    LAYER M7 ;\n" + "\n".join(lines) + "\n", text)
    if re.search(r"^\s*LAYER (V7|M8|V8|M9) ;", text, re.M):
        sys.exit("the stock abstract has shapes above M7")
    Path(arguments.lef).write_text(text)
    print(f"abstract {arguments.lef}: {len(shapes)} M7 wire and strap shapes, all on free tracks; "
          f"{count} M7 obstructions on {n - (n + 2) // 3} free tracks, {len(pins)} M7 pin shapes left open")

    # OUTLINE AND MACROS
    # The macros are empty cells in the block's GDS, so the top merges their
    # layouts at these places.
    core = block.getCoreArea()
    print(f"die {die.dx() / dbu:g} x {die.dy() / dbu:g} um; core {core.dx() / dbu:g} x {core.dy() / dbu:g} um "
          f"from ({(core.xMin() - die.xMin()) / dbu:g}, {(core.yMin() - die.yMin()) / dbu:g})")
    for inst in sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName()):
        x, y = inst.getLocation()
        print(f"macro {inst.getName()} {inst.getMaster().getName()} at ({(x - die.xMin()) / dbu:g}, {(y - die.yMin()) / dbu:g}) "
              f"{inst.getOrient()}, {inst.getMaster().getWidth() / dbu:g} x {inst.getMaster().getHeight() / dbu:g} um")


if __name__ == "__main__":
    main()
