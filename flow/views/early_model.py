"""Write the early timing view of a corner from its model and the block's arrivals.

write_timing_model gives each clocked output one clock to output, that of the
latest path, so a top that reads only that model sees hold at the block's
outputs better than it is. The early view is the same model with every
rising_edge table lowered, for each output and edge, by the latest minus the
earliest arrival at that output, both timed as the model is written (no
derate, no uncertainty, no driver on the inputs, no load on the outputs) in the
same session (flow/views/output_arrivals.tcl). At the model's own load the
early table then gives the earliest arrival; its slope over the load stays the
output driver's, as in the model. A top reads it with read_liberty -min.

Fails, writing nothing, on a line it cannot read, on a rising_edge table of an
output that has no clocked arrivals, on a clocked output without a
rising_edge arc, on a falling_edge arc, on an earliest arrival later than the
latest, and on a Liberty whose time unit is not 1 ps.

    python3 early_model.py MODEL.lib ARRIVALS.txt EARLY.lib
"""
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
KIND = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*$")
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);\s*)$')
LIBRARY = re.compile(r"^library\s*\(\s*(\w+)\s*\)\s*\{\s*$")


def read_arrivals(path):
    """{port: {"rise": (latest, earliest), "fall": (...)}} and the unclocked ports."""
    arrivals, unclocked = {}, set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 3 and fields[2] == "unclocked" and fields[1] in ("rise", "fall"):
            unclocked.add(fields[0])
            continue
        if len(fields) != 4 or fields[1] not in ("rise", "fall"):
            raise ValueError(f"{path.name}:{number}: cannot read '{line}'")
        latest, earliest = float(fields[2]), float(fields[3])
        if earliest > latest + 1e-6:
            raise ValueError(f"{path.name}:{number}: earliest {earliest} after latest {latest} at {fields[0]} {fields[1]}")
        arrivals.setdefault(fields[0], {})[fields[1]] = (latest, earliest)
    for port, edges in arrivals.items():
        if set(edges) != {"rise", "fall"}:
            raise ValueError(f"{path.name}: {port} has only {' and '.join(edges)}")
    return arrivals, unclocked


def early(model_lines, arrivals, name):
    out, lowered = [], {}
    pin = kind = table = None
    library = False
    for number, line in enumerate(model_lines, 1):
        where = f"line {number}"
        found = LIBRARY.match(line)
        if found:
            if library:
                raise ValueError(f"{where}: a second library group")
            library = True
            out.append(f"library ({name}) {{")
            continue
        if re.match(r"^\s*time_unit\s*:", line) and '"1ps"' not in line:
            raise ValueError(f"{where}: time unit is not 1 ps: {line.strip()}")
        if found := PIN.match(line):
            pin, kind, table = found.group(1), None, None
        elif TIMING.match(line):
            kind, table = "", None
        elif found := KIND.match(line):
            kind = found.group(1)
            if kind == "falling_edge":
                raise ValueError(f"{where}: {pin} has a falling_edge arc, which the early view does not lower")
        elif found := TABLE.match(line):
            table = found.group(1)
        elif (found := VALUES.match(line)) and table in ("cell_rise", "cell_fall") and kind == "rising_edge":
            if pin not in arrivals:
                raise ValueError(f"{where}: {pin} has a rising_edge arc but no clocked arrivals")
            edge = "rise" if table == "cell_rise" else "fall"
            latest, earliest = arrivals[pin][edge]
            head, values, tail = found.groups()
            try:
                numbers = [float(value) for value in values.split(",")]
            except ValueError:
                raise ValueError(f"{where}: cannot read the values of {pin} {table}") from None
            line = head + ",".join(f"{value - (latest - earliest):.5f}" for value in numbers) + tail
            lowered.setdefault(pin, set()).add(edge)
            table = None
        elif "values(" in line and kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            raise ValueError(f"{where}: cannot read the values of {pin} {table}")
        out.append(line)
    if not library:
        raise ValueError("no library group")
    for pin, edges in lowered.items():
        if edges != {"rise", "fall"}:
            raise ValueError(f"{pin}: only {' and '.join(edges)} lowered")
    missing = sorted(set(arrivals) - set(lowered))
    if missing:
        raise ValueError(f"clocked outputs without a rising_edge arc in the model: {' '.join(missing[:5])}"
                         + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    return out, lowered


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("arrivals")
    parser.add_argument("early")
    arguments = parser.parse_args()
    model, early_path = Path(arguments.model), Path(arguments.early)
    name = early_path.stem
    try:
        arrivals, unclocked = read_arrivals(Path(arguments.arrivals))
        lines, lowered = early(model.read_text().splitlines(), arrivals, name)
    except (OSError, ValueError) as error:
        sys.exit(f"early_model: {error}")
    header = [f"/* Early timing view {name}, generated by make views (flow/views/early_model.py)",
              f"   from {model.name} and {Path(arguments.arrivals).name}: each rising_edge table lowered by",
              "   the output's latest minus earliest arrival. Read it with read_liberty -min. */"]
    early_path.write_text("\n".join(header + lines) + "\n")
    spread = max(((latest - earliest, port, edge) for port, edges in arrivals.items()
                  for edge, (latest, earliest) in edges.items()), default=None)
    print(f"early_model: {name}: {len(lowered)} outputs lowered, {len(unclocked)} unclocked"
          + (f", largest {spread[0]:.1f} ps at {spread[1]} {spread[2]}" if spread else ""))


if __name__ == "__main__":
    main()
