import sys

import odb

# Each net's global-route length is taken as the sum of the long sides of its
# guide boxes, which overstates it by up to a gcell a box. Floorplans are
# compared on the same measure.
DETOUR_UM = 100.0

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None or db.getChip() is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    guides = net.getGuides()
    if not guides:
        continue
    length = sum(max(guide.getBox().dx(), guide.getBox().dy()) for guide in guides) / dbu
    points = [iterm.getBBox() for iterm in net.getITerms()]
    points += [pin.getBBox() for bterm in net.getBTerms() for pin in bterm.getBPins()]
    if len(points) < 2:
        continue
    xs = [(box.xMin() + box.xMax()) / 2 for box in points]
    ys = [(box.yMin() + box.yMax()) / 2 for box in points]
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    rows.append((length - half_perimeter, net.getName(), sum(xs) / len(xs) / dbu, sum(ys) / len(ys) / dbu))

if not rows:
    sys.exit("no net has global-route guides")
rows.sort(reverse=True)
detoured = [row for row in rows if row[0] > DETOUR_UM]
print(f"nets_routed {len(rows)}")
print(f"nets_detoured_over_{DETOUR_UM:.0f}um {len(detoured)}")
for excess, name, x, y in rows[:10]:
    print(f"  {excess:7.1f} um  {name}  near ({x:.0f}, {y:.0f})")
