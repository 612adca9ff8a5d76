"""Compare the shift models with the block's own timing of the scan ports in shift.

Reads afs_top_CORNER_shift.lib of the views folder and the block's figures
that flow/views/shift_ports.tcl writes into its reports folder. This is a
comparison, not a limit: the model leaves out the margins that the top adds
(derates, uncertainty, the driver on clk), so the model reads lower than the
block. It fails only where a corner, a figure or an arc is missing.

    python3 shift_models.py VIEWS
"""
import argparse
import sys
from pathlib import Path

from figures import at_load, liberty_arcs

CORNERS = ("SS", "TT", "FF")
LOAD = 5.0                           # fF, the shift constraints' load on scan_out
BITS = 8
ARCS = [("scan_en", "setup", "setup_rising", ("rise_constraint", "fall_constraint")),
        ("scan_en", "hold", "hold_rising", ("rise_constraint", "fall_constraint")),
        ("scan_in", "setup", "setup_rising", ("rise_constraint", "fall_constraint")),
        ("scan_in", "hold", "hold_rising", ("rise_constraint", "fall_constraint")),
        ("scan_out", "output", "rising_edge", ("cell_rise", "cell_fall"))]


def read_block(path):
    """{(port, arc): ps or None where the block times no path}"""
    if not path.is_file():
        raise ValueError(f"no {path.name}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# port arc value (ps), block in shift at"):
        raise ValueError(f"{path.name}: no header from shift_ports.tcl")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            port, arc, value = fields
            figures[(port, arc)] = None if value == "none" else float(value)
        except ValueError:
            raise ValueError(f"{path.name}:{number}: cannot read '{line}'") from None
    return figures


def ports(bus):
    return [bus] if bus == "scan_en" else [f"{bus}[{bit}]" for bit in range(BITS)]


def corner_table(views, corner):
    model_path = views / f"afs_top_{corner}_shift.lib"
    if not model_path.is_file():
        raise ValueError(f"no {model_path.name}")
    arcs = liberty_arcs(model_path)
    block = read_block(views / "reports" / f"{corner}_shift_block.txt")
    rows = []
    for bus, arc, kind, tables in ARCS:
        pairs = []
        for port in ports(bus):
            key = (port, "clk", kind)
            if key not in arcs:
                raise ValueError(f"no {kind} arc of {port} in {model_path.name}")
            if (port, arc) not in block:
                raise ValueError(f"no {arc} figure of {port} in {corner}_shift_block.txt")
            model = max(at_load(arcs[key][table], LOAD) for table in tables)
            pairs.append((port, model, block[(port, arc)]))
        model_port, model, _ = max(pairs, key=lambda pair: pair[1])
        timed = [pair for pair in pairs if pair[2] is not None]
        if bus == "scan_en" and not timed:
            rows.append((f"{bus} {arc}", f"{model:.1f} ({model_port})", "not timed", "-"))
            continue
        if len(timed) != len(pairs):
            raise ValueError(f"{bus} {arc}: the block times no path at {len(pairs) - len(timed)} bits")
        block_port, _, worst = max(timed, key=lambda pair: pair[2])
        differences = [ours - theirs for _, ours, theirs in timed]
        rows.append((f"{bus} {arc}", f"{model:.1f} ({model_port})", f"{worst:.1f} ({block_port})",
                     f"{min(differences):+.1f} to {max(differences):+.1f}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path)
    views = parser.parse_args().views

    lines = ["SHIFT MODELS AGAINST THE BLOCK'S SHIFT TIMING (ps)",
             "Block: the shift constraints as signed off (scan_en held high, derates, uncertainty, BUFx2 drivers).",
             f"Setup and hold at the port from the clk edge at the pin, clock to output at {LOAD:g} fF, the worse of",
             "rise and fall. Worst bit of model and block, and model minus block bit by bit.",
             ""]
    problems = []
    for corner in CORNERS:
        lines += [f"{corner}", f"{'arc':14} {'model, worst bit':>24} {'block, worst bit':>24} {'model - block':>16}"]
        try:
            rows = corner_table(views, corner)
        except (OSError, ValueError) as error:
            lines += [f"not compared, {error}", ""]
            problems.append(f"{corner}: {error}")
            continue
        lines += [f"{arc:14} {model:>24} {block:>24} {difference:>16}" for arc, model, block, difference in rows] + [""]
    if problems:
        lines.append(f"SHIFT MODELS FAIL: {len(problems)} of {len(CORNERS)} corners not compared")
    else:
        lines.append(f"SHIFT MODELS COMPARED at {', '.join(CORNERS)}")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
