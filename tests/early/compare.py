"""Compare arrivals at the outputs read through the views with the flat block's.

    python3 compare.py FLAT.txt VIEWS.txt [TOLERANCE_PS]

Both files are written by write_output_arrivals (flow/views/output_arrivals.tcl).
Fails on a port or edge missing from either file, an unclocked line, a line it
cannot read, and a latest or earliest arrival more than the tolerance apart.
"""
import sys
from pathlib import Path


def read(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        arrivals[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 0.5
    try:
        flat, views = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")
    failures = 0
    for key in sorted(set(flat) | set(views)):
        if key not in flat or key not in views:
            print(f"FAIL {key[0]} {key[1]}: in one file only")
            failures += 1
            continue
        for index, name in enumerate(("latest", "earliest")):
            difference = views[key][index] - flat[key][index]
            good = abs(difference) <= tolerance
            failures += not good
            print(f"{'PASS' if good else 'FAIL'} {key[0]} {key[1]} {name}: views {views[key][index]:.2f}, "
                  f"flat {flat[key][index]:.2f}, difference {difference:+.2f} ps")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
