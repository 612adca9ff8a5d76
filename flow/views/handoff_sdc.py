"""Write a mode's hand-off SDC, with the port budgets' reference resolved.

The block's constraints source the sign-off tools' sdc.tcl and count the port
budgets from at_mean_arrival, which names the register clock pin whose
arrival is nearest the mean arrival at the registers. The hand-off SDC is the
same file with that pin written in, so that it reads without the helper.

Sign-off reads each corner in a session of its own, so its reference is the
register nearest the mean at that corner. The file holds that register for
every corner, chosen as at_mean_arrival chooses it: among the registers that
the clock's rise reaches upright, the one whose midpoint of early and late
arrival is off the mean the least, and the first by name among equals. A
reader names its corner in afs_corner. Without it the file takes the register
nearest the mean at every corner at once (the worst corner's offset counts),
which is what at_mean_arrival gives in a session with all corners. The
arrivals come from flow/views/clock_sinks.tcl, one file for each corner.

    python3 handoff_sdc.py CONSTRAINTS SINKS [SINKS ...] OUT.sdc
"""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^# pin active_mid rise_mid \(ps\), clock (\S+), corner (\S+),")
HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl\n", re.M)
BUDGET = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\n", re.M)
TREE = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                  r"    (set_propagated_clock \[all_clocks\])\n\}\n", re.M)


def read_sinks(path):
    """The clock, the corner and {pin: (active_mid, rise_mid or None)}."""
    lines = path.read_text().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if header is None:
        raise ValueError(f"{path}: no header from clock_sinks.tcl")
    sinks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        sinks[fields[0]] = (float(fields[1]), None if fields[2] == "-" else float(fields[2]))
    if not sinks:
        raise ValueError(f"{path}: no register")
    return header.group(1), header.group(2), sinks


def nearest(corners):
    """The pin, and for each corner its arrival, the mean and the register count."""
    means = {corner: sum(active for active, _ in sinks.values()) / len(sinks)
             for corner, sinks in corners.items()}
    ranked = []
    for pin in sorted(set.intersection(*(set(sinks) for sinks in corners.values()))):
        rises = [corners[corner][pin][1] for corner in corners]
        if None in rises:
            continue
        off = max(abs(rise - means[corner]) for rise, corner in zip(rises, corners))
        ranked.append((off, pin))
    if not ranked:
        raise ValueError("no register that the clock's rise reaches upright at every corner")
    pin = min(ranked)[1]
    return pin, {corner: (corners[corner][pin][1], means[corner], len(corners[corner])) for corner in corners}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("constraints", type=Path)
    parser.add_argument("sinks", type=Path, nargs="+")
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    corners = {}
    clocks = set()
    for path in arguments.sinks:
        clock, corner, sinks = read_sinks(path)
        clocks.add(clock)
        corners[corner] = sinks
    if len(clocks) != 1:
        sys.exit(f"handoff_sdc: the arrivals are of clocks {sorted(clocks)}, not of one")
    clock = clocks.pop()
    chosen = {corner: nearest({corner: sinks}) for corner, sinks in corners.items()}
    if len(corners) > 1:
        chosen["all"] = nearest(corners)

    text = arguments.constraints.read_text()
    budgets = BUDGET.findall(text)
    if len(HELPER.findall(text)) != 1 or len(budgets) != 1 or budgets[0][1] != clock:
        sys.exit(f"handoff_sdc: {arguments.constraints} must source sdc.tcl once and call at_mean_arrival once, on {clock}")
    if "mean_clock_arrival" in text or "clock_tree_built" in text and not TREE.search(text):
        sys.exit(f"handoff_sdc: {arguments.constraints} uses the helper in a way this script does not resolve")
    variable = budgets[0][0]
    words = f"-clock {clock} -reference_pin [get_pins $reference]"

    count = len(next(iter(corners.values())))
    rows = []
    for key, (pin, figures) in chosen.items():
        offsets = ", ".join(f"{arrival - mean:+.2f} at {corner}" for corner, (arrival, mean, _) in figures.items())
        rows.append(f"#   {key:4} {pin} ({offsets})")
    means = ", ".join(f"{chosen[corner][1][corner][1]:.1f} ps at {corner}" for corner in corners)
    default = "all" if "all" in chosen else next(iter(corners))
    names = " ".join(f"{key} {{{pin}}}" for key, (pin, _) in chosen.items())
    reference = (
        f"# Every budget counts from the clock's arrival at the register nearest the\n"
        f"# mean arrival over the {count} registers ({means}). Its own clock path\n"
        f"# takes part in the pessimism removal, so the register matters and not only\n"
        f"# its arrival. Set afs_corner to the corner before reading this file to get\n"
        f"# sign-off's register for it, otherwise the one for {default} is used\n"
        f"# (arrival minus mean, ps):\n" + "\n".join(rows) + "\n"
        f"if {{![info exists ::afs_corner]}} {{\n"
        f"    set ::afs_corner {default}\n"
        f"}}\n"
        f"set reference [dict get {{{names}}} $::afs_corner]\n")
    text = HELPER.sub("", text)
    text = BUDGET.sub(lambda match: reference, text)
    text = text.replace(f"{{*}}${variable}", words)
    if re.search(rf"\${variable}\b", text):
        sys.exit(f"handoff_sdc: ${variable} is used other than as {{*}}${variable}")
    # The tree is built in the database the file is written from.
    text = TREE.sub(r"\1\n", text)
    first = (f"# Written by flow/views/handoff_sdc.py from {arguments.constraints.name} "
             f"and the clock arrivals of the final database, with no sign-off helper.\n")
    arguments.out.write_text(first + text)
    print(f"handoff_sdc: {arguments.out.name}, budgets of {clock} from " + ", ".join(f"{pin} at {key}" for key, (pin, _) in chosen.items()))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_sdc: {error}")
