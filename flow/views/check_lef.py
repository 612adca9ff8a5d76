import argparse
import re
import sys
from pathlib import Path

# RESERVED TRACKS
# Track n of M7 sits at 0.016 + n x 0.064 um from the block's west edge, and
# the top owns every track with n % 3 == 0.
M7_PITCH, M7_OFFSET = 0.064, 0.016
TOP_WIRE = 0.032                     # the top's wire on a reserved track
M7_SPACING = 0.032                   # beside a wire of minimum width
M7_WIDE_SPACING = 0.072              # beside a shape wider than 0.032 um
ABOVE_M7 = ("V7", "M8", "V8", "M9")
UNIT = 10000                         # coordinates in 0.1 nm

PLANTS = {
    "m7": "an M7 obstruction on the reserved track nearest the block's centre",
    "m8": "an M8 obstruction in the block's south-west corner",
}

failures = []


def result(name, good, figure):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {figure}")
    if not good:
        failures.append(name)


def units(text):
    return round(float(text) * UNIT)


def parse(lines, macro):
    """Size, origin and every shape of one macro, as (layer, owner, x0, y0, x1, y1)."""
    size = origin = None
    shapes, unparsed = [], []
    inside = False
    section = owner = layer = None
    statement, start = "", 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not inside:
            inside = words[:2] == ["MACRO", macro]
            continue
        if words[:2] == ["END", macro]:
            return size, origin, shapes, unparsed
        if section is None:
            if words[0] == "SIZE":
                size = (units(words[1]), units(words[3]))
            elif words[0] == "ORIGIN":
                origin = (units(words[1]), units(words[2]))
            elif words[0] == "PIN":
                owner = words[1]
            elif words[0] in ("PORT", "OBS"):
                section, layer = words[0], None
                owner = "OBS" if words[0] == "OBS" else owner
            continue

        # GEOMETRY OF A PORT OR OF OBS
        if words == ["END"] and not statement:
            section = None
            continue
        statement += " " + line.strip()
        start = start or number
        if not statement.rstrip().endswith(";"):
            continue
        words, statement, begun, start = statement.replace(";", " ").split(), "", start, 0
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            try:
                values = [units(word) for word in numbers]
            except ValueError:
                unparsed.append(begun)
                continue
            xs, ys = values[0::2], values[1::2]
            if len(values) < 4 or len(xs) != len(ys):
                unparsed.append(begun)
                continue
            shapes.append((layer, owner, min(xs), min(ys), max(xs), max(ys)))
        elif words[0] in ("WIDTH", "CLASS"):
            continue
        else:
            unparsed.append(begun)
    raise ValueError(f"no END {macro} in the LEF" if inside else f"no MACRO {macro} in the LEF")


def plant(lines, fault, macro):
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        raise ValueError("no SIZE to plant against")
    if fault == "m7":
        width = float(size[1])
        track = round((width / 2 - M7_OFFSET) / (3 * M7_PITCH)) * 3
        centre = M7_OFFSET + track * M7_PITCH
        shape = ["    LAYER M7 ;", f"      RECT {centre - TOP_WIRE / 2:.3f} 10.000 {centre + TOP_WIRE / 2:.3f} 20.000 ;"]
    else:
        shape = ["    LAYER M8 ;", "      RECT 0.000 0.000 1.000 1.000 ;"]
    end = lines.index(f"END {macro}")
    obs = next((index for index in range(end, 0, -1) if lines[index].strip() == "OBS"), None)
    if obs is None:
        return lines[:end] + ["  OBS"] + shape + ["  END"] + lines[end:]
    return lines[:obs + 1] + shape + lines[obs + 1:]


def main():
    parser = argparse.ArgumentParser(
        description="Check that a block's LEF abstract leaves the top's M7 tracks open and holds nothing above M7.",
        epilog="--plant adds the shape to the text in memory only: " + "; ".join(f"{key}: {value}" for key, value in PLANTS.items()))
    parser.add_argument("lef")
    parser.add_argument("--macro", default="afs_top")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="plant one shape, to see the check fail")
    arguments = parser.parse_args()

    path = Path(arguments.lef)
    if not path.is_file():
        result("abstract", False, f"missing {path}")
        return
    lines = path.read_text().splitlines()
    if arguments.plant:
        lines = plant(lines, arguments.plant, arguments.macro)
        print(f"planted: {PLANTS[arguments.plant]}")
    size, origin, shapes, unparsed = parse(lines, arguments.macro)
    if size is None:
        result("abstract", False, f"{arguments.macro} has no SIZE")
        return
    result("geometry read", not unparsed,
           f"{len(shapes)} shapes in {arguments.macro}" + (f", unparsed statements at lines {unparsed[:5]}" if unparsed else ""))
    origin = origin or (0, 0)
    shapes = [(layer, owner, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
              for layer, owner, x0, y0, x1, y1 in shapes]
    width, height = size
    print(f"{arguments.macro} {width / UNIT:g} x {height / UNIT:g} um")

    # ABOVE M7
    above = [shape for shape in shapes if shape[0] in ABOVE_M7]
    result("nothing above M7", not above,
           f"{len(above)} shapes on {'/'.join(ABOVE_M7)}"
           + (f" (first: {above[0][1]} on {above[0][0]} at {above[0][2] / UNIT:g}, {above[0][3] / UNIT:g})" if above else ""))

    # RESERVED M7 TRACKS
    pitch, offset, half = units(M7_PITCH), units(M7_OFFSET), units(TOP_WIRE) // 2
    reserved = range(0, (width - offset) // pitch + 1, 3)
    on_m7 = [shape for shape in shapes if shape[0] == "M7"]
    blocked, nearest = [], None
    for index, (layer, owner, x0, y0, x1, y1) in enumerate(on_m7):
        spacing = units(M7_SPACING if min(x1 - x0, y1 - y0) <= units(TOP_WIRE) else M7_WIDE_SPACING)
        first = max(0, -(-(x0 - offset - half - spacing) // (3 * pitch)))
        for n in range(first * 3, len(reserved) * 3, 3):
            centre = offset + n * pitch
            if centre - half - spacing >= x1:
                break
            if x0 < centre + half + spacing:
                blocked.append((index, owner, n, x0, y0))
        for n in (3 * ((x0 - offset) // (3 * pitch)), 3 * ((x0 - offset) // (3 * pitch)) + 3):
            centre = offset + n * pitch
            gap = max(x0 - (centre + half), (centre - half) - x1)
            nearest = gap if nearest is None else min(nearest, gap)
    tracks = {n for _, _, n, _, _ in blocked}
    culprits = {index for index, _, _, _, _ in blocked}
    result("reserved M7 tracks open", on_m7 and not blocked,
           f"{len(tracks)} of {len(reserved)} reserved tracks blocked by {len(culprits)} of {len(on_m7)} M7 shapes; "
           + (f"nearest M7 shape {nearest / UNIT:.3f} um from a reserved wire's edge" if nearest is not None else "no M7 shape")
           + (f" (first: {blocked[0][1]} at x {blocked[0][3] / UNIT:g}, y {blocked[0][4] / UNIT:g} on track {blocked[0][2]})" if blocked else ""))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        result("run", False, f"the check could not read the abstract: {error}")
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)
