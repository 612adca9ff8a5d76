"""Compare the clock leaves that the ECO joins, base against ECO.

Reads two files of eco/droop_seen_leaves.tcl and prints, for each leaf, the
largest change in clock arrival of its base sinks at SS and FF and their
least setup and hold slack before and after. Fails when a sink's slack in
the base is not larger than the change in its arrival, or a sink is missing.

Usage: python3 eco/droop_seen_leaves.py BASE.txt ECO.txt
"""

import sys


def read(path):
    rows = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"leaves: unreadable line in {path}: {line.rstrip()}")
            leaf, sink = fields[:2]
            rows[(leaf, sink)] = [float(value) for value in fields[2:]]
    if not rows:
        sys.exit(f"leaves: no sink in {path}")
    return rows


base = read(sys.argv[1])
eco = read(sys.argv[2])
failed = False
for leaf in sorted({leaf for leaf, _ in base}):
    sinks = [sink for name, sink in base if name == leaf]
    shift_slow = shift_fast = 0.0
    setup_before = hold_before = setup_after = hold_after = float("inf")
    for sink in sinks:
        if (leaf, sink) not in eco:
            sys.exit(f"leaves: {sink} of {leaf} is missing in {sys.argv[2]}")
        slow0, fast0, setup0, hold0 = base[(leaf, sink)]
        slow1, fast1, setup1, hold1 = eco[(leaf, sink)]
        shift_slow = max(shift_slow, abs(slow1 - slow0))
        shift_fast = max(shift_fast, abs(fast1 - fast0))
        setup_before, hold_before = min(setup_before, setup0), min(hold_before, hold0)
        setup_after, hold_after = min(setup_after, setup1), min(hold_after, hold1)
        if setup0 <= abs(slow1 - slow0) or hold0 <= abs(fast1 - fast0):
            print(f"FAIL {leaf} {sink}: slack {setup0:.2f} / {hold0:.2f} ps against arrival change "
                  f"{slow1 - slow0:+.2f} / {fast1 - fast0:+.2f} ps")
            failed = True
    print(f"{leaf}: {len(sinks)} base sinks, arrival change up to {shift_slow:.2f} ps at SS and {shift_fast:.2f} ps at FF; "
          f"least setup slack {setup_before:.2f} -> {setup_after:.2f} ps, hold {hold_before:.2f} -> {hold_after:.2f} ps")
sys.exit(1 if failed else 0)
