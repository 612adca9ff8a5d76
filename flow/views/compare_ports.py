"""Compare every port's worst slack under the block's constraints and under the hand-off SDC.

Reads the files that flow/views/port_slacks.tcl writes into the reports
folder, for each mode and corner, and fails if a port's setup or hold slack
differs by more than the tolerance, or is timed on one side only.

    python3 compare_ports.py REPORTS
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIDES = ("block", "handoff")
CHECKS = ("setup", "hold")
TOLERANCE = 0.01                     # ps


def read_slacks(path):
    """{port: (direction, setup, hold)}, each slack a float or None where no path is timed."""
    if not path.is_file():
        raise ValueError(f"no {path.name}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# port direction setup hold (ps),"):
        raise ValueError(f"{path.name}: no header from port_slacks.tcl")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[0] in slacks:
            raise ValueError(f"{path.name}:{number}: cannot read '{line}'")
        try:
            values = [None if field == "none" else float(field) for field in fields[2:]]
        except ValueError:
            raise ValueError(f"{path.name}:{number}: cannot read '{line}'") from None
        slacks[fields[0]] = (fields[1], *values)
    if not slacks:
        raise ValueError(f"{path.name}: no port")
    return slacks


def bit_order(port):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]


def compare(block, handoff):
    """Table fields and the list of mismatches for one mode and corner."""
    problems = [f"{port} only in the {side} run"
                for side, ours, theirs in (("block", block, handoff), ("hand-off", handoff, block))
                for port in sorted(set(ours) - set(theirs), key=bit_order)]
    counts = {check: 0 for check in CHECKS}
    untimed = {check: 0 for check in CHECKS}
    largest = {check: (0.0, "-") for check in CHECKS}
    for port in sorted(set(block) & set(handoff), key=bit_order):
        if block[port][0] != handoff[port][0]:
            problems.append(f"{port} is an {block[port][0]} in the block and an {handoff[port][0]} in the hand-off")
            continue
        for index, check in enumerate(CHECKS, 1):
            ours, theirs = block[port][index], handoff[port][index]
            if ours is None and theirs is None:
                untimed[check] += 1
                continue
            if ours is None or theirs is None:
                problems.append(f"{port} {check}: block {ours if ours is not None else 'none'}, "
                                f"hand-off {theirs if theirs is not None else 'none'}")
                continue
            counts[check] += 1
            difference = theirs - ours
            if abs(difference) > abs(largest[check][0]) or largest[check][1] == "-":
                largest[check] = (difference, port)
            if abs(difference) > TOLERANCE:
                problems.append(f"{port} {check}: block {ours:.4f}, hand-off {theirs:.4f}, difference {difference:+.4f} ps")
    return counts, untimed, largest, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", type=Path)
    reports = parser.parse_args().reports

    lines = ["PORT SLACKS, BLOCK CONSTRAINTS AGAINST THE HAND-OFF SDC (ps)",
             "Block: OpenROAD on the final database with constraints/afs_MODE.sdc and the sign-off helper.",
             "Hand-off: sta on the final netlist with afs_top_MODE.sdc and afs_corner set, no sign-off helper.",
             f"Hand-off minus block, worst setup and hold slack of every port but clk, tolerance {TOLERANCE} ps.",
             "",
             f"{'mode':6} {'corner':6} {'timed (setup/hold)':>18} {'untimed':>8} "
             f"{'largest setup difference':>34} {'largest hold difference':>34}"]
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                block, handoff = (read_slacks(reports / f"{corner}_{mode}_{side}_ports.txt") for side in SIDES)
            except (OSError, ValueError) as error:
                lines.append(f"{mode:6} {corner:6} not compared, {error}")
                failures.append(f"{mode} {corner}: {error}")
                continue
            counts, untimed, largest, problems = compare(block, handoff)
            differences = [f"{largest[check][0]:+.4f} at {largest[check][1]}" for check in CHECKS]
            lines.append(f"{mode:6} {corner:6} {counts['setup']:>8} / {counts['hold']:<7} "
                         f"{untimed['setup']:>3}/{untimed['hold']:<4} {differences[0]:>34} {differences[1]:>34}")
            failures += [f"{mode} {corner}: {problem}" for problem in problems]
    lines.append("")
    if failures:
        lines += failures[:40] + ([f"... and {len(failures) - 40} more"] if len(failures) > 40 else [])
        lines.append(f"PORTS FAIL: {len(failures)} problems")
    else:
        lines.append(f"PORTS PASS: every port within {TOLERANCE} ps in {len(MODES)} modes at {len(CORNERS)} corners")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
