"""Correct a timing model's clock to output tables to the block's own arrivals.

write_timing_model makes each clock to output table from the arrival at the
port with no load, minus the output driver's Liberty delay into the net's
capacitance, plus its Liberty delay into each load of the table. The internal
net from the driver to the port is thereby dropped: the driver sees the table
load alone instead of the net and the load, and the net's resistance adds no
delay as the load grows. This script adds to each table the straight line
that makes it equal the block's latest arrival with no load and at the
constraints' load of that port, both timed in the model's session.

    python3 output_loads.py MODEL.lib NOLOAD.txt LOADED.txt LOADS.txt OUT.lib

NOLOAD.txt and LOADED.txt are written by write_output_arrivals
(flow/views/output_arrivals.tcl), LOADS.txt holds "port load" lines in fF.
Fails, writing nothing, on a line it cannot read, on a clocked output
without a load or an arrival, and on a table without a load axis.
"""
import argparse
import re
import sys
from pathlib import Path

from early_model import read_arrivals

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
KIND = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\((\w+)\)\s*\{\s*$")
INDEX = re.compile(r'^\s*index_1\("([^"]+)"\);\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);\s*)$')


def at_load(index, values, load):
    """Linear in the load, extrapolated beyond the table as a timer does."""
    if len(index) == 1:
        return values[0]
    for segment in range(len(index) - 1):
        if load <= index[segment + 1] or segment == len(index) - 2:
            low, high = index[segment], index[segment + 1]
            return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def read_loads(path):
    loads = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            raise ValueError(f"{path.name}:{number}: cannot read '{line}'")
        loads[fields[0]] = float(fields[1])
    return loads


def correct(lines, bare, loaded, loads):
    out, shifts = [], {}
    pin = kind = edge = index = None
    for number, line in enumerate(lines, 1):
        found = PIN.match(line)
        if found:
            pin, kind = found.group(1), None
        found = KIND.match(line)
        if found:
            kind = found.group(1)
        found = TABLE.match(line)
        if found and kind == "rising_edge":
            edge, index = ("rise" if found.group(1) == "cell_rise" else "fall"), None
        found = INDEX.match(line)
        if found and edge:
            index = [float(value) for value in found.group(1).split(",")]
        found = VALUES.match(line)
        if found and edge:
            if index is None:
                raise ValueError(f"line {number}: {pin} {edge} table without a load axis")
            if pin not in loads or edge not in bare.get(pin, {}) or edge not in loaded.get(pin, {}):
                raise ValueError(f"line {number}: no load or arrival for {pin} {edge}")
            values = [float(value) for value in found.group(2).split(",")]
            load = loads[pin]
            at_zero = bare[pin][edge][0] - at_load(index, values, 0.0)
            at_constraint = loaded[pin][edge][0] - at_load(index, values, load)
            slope = (at_constraint - at_zero) / load
            values = [value + at_zero + slope * cap for value, cap in zip(values, index)]
            shifts[(pin, edge)] = (at_zero, at_constraint)
            line = found.group(1) + ",".join(f"{value:.5f}" for value in values) + found.group(3)
            edge = None
        out.append(line)
    return out, shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", type=Path)
    parser.add_argument("bare", type=Path)
    parser.add_argument("loaded", type=Path)
    parser.add_argument("loads", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    try:
        bare, _ = read_arrivals(arguments.bare)
        loaded, _ = read_arrivals(arguments.loaded)
        loads = read_loads(arguments.loads)
        lines, shifts = correct(arguments.model.read_text().splitlines(), bare, loaded, loads)
    except (OSError, ValueError) as error:
        sys.exit(f"output_loads: {error}")
    if not shifts:
        sys.exit(f"output_loads: no clock to output table in {arguments.model}")
    arguments.out.write_text("\n".join(lines) + "\n")
    largest = max(shifts.items(), key=lambda item: abs(item[1][1]))
    print(f"output_loads: {len(shifts)} tables of {arguments.out.name} corrected, the most by "
          f"{largest[1][1]:+.2f} ps at the constraints' load ({largest[0][0]} {largest[0][1]})")


if __name__ == "__main__":
    main()
