import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

from check_lef import UNIT, parse
from early_model import read_arrivals

CORNERS = ("SS", "TT", "FF")
IR_SHARE = 2.0                       # percent, block and top together
SUPPLIES = ("VDD", "VSS", "VDDS")

problems = []


def missing(what):
    problems.append(what)
    return f"missing: {what}"


# LIBERTY MODEL

def liberty_arcs(path):
    """{(pin, related pin, timing type): {table name: (index, values)}}"""
    text = path.read_text()
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", body, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                tables[table.group(1)] = ([float(v) for v in index.group(1).split(",")] if index else [],
                                          [float(v) for v in values.group(1).split(",")])
            arcs[(pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "")] = tables
    return arcs


def at_load(table, load):
    index, values = table
    if not index:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if load <= high or high == index[-1]:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError("empty table")


# BLOCK PATHS

def path(report):
    checks = json.loads(report.read_text())["checks"]
    if not checks:
        raise ValueError(f"no path in {report.name}")
    return checks[0]


def block_value(reports, corner, stem, kind, period):
    """The block's figure in the model's terms, in ps."""
    check = path(reports / f"{corner}_{stem}_{kind}.json")
    arrival = check["source_path"][0]["arrival"] * 1e12
    slack = check["slack"] * 1e12
    if kind == "setup":
        return period - arrival - slack
    if kind == "hold":
        return arrival - slack
    return check["data_arrival_time"] * 1e12


def timing(views, reports, load):
    lines = ["TIMING MODELS AGAINST THE BLOCK (ps)",
             "Model: the Liberty arc. Bare: the block with no derate, no uncertainty and no driver on clk,",
             "as the model is written. Signed off: the functional constraints as they stand.",
             "Setup and hold are counted at the port from the clk edge at the pin, clock to output at",
             f"{load:g} fF (the constraints' load on af_*), the worse of rise and fall in each (the later",
             "for setup, hold and the latest clock to output, the earlier for the earliest).",
             "",
             f"{'corner':6} {'arc':34} {'model':>8} {'bare':>8} {'signed off':>11} {'model-bare':>11}"]
    clocks = []
    for corner in CORNERS:
        model = views / f"afs_top_{corner}.lib"
        figures_file = reports / f"{corner}_figures.txt"
        if not model.is_file() or not figures_file.is_file():
            lines.append(f"{corner:6} {missing(f'{model.name} or {figures_file.name}')}")
            continue
        figures = dict(line.split(None, 1) for line in figures_file.read_text().splitlines() if line.strip())
        period = float(figures["period"])
        arcs = liberty_arcs(model)
        early = views / f"afs_top_{corner}_early.lib"
        early_arcs = liberty_arcs(early) if early.is_file() else {}
        rows = [
            ("setup", f"setup {figures['setup_port']}", arcs, (figures["setup_port"], "clk", "setup_rising"), ("rise_constraint", "fall_constraint"), max),
            ("output", "clk to af_valid_o, max", arcs, ("af_valid_o", "clk", "rising_edge"), ("cell_rise", "cell_fall"), max),
            ("output_min", "clk to af_valid_o, min (early view)", early_arcs, ("af_valid_o", "clk", "rising_edge"), ("cell_rise", "cell_fall"), min),
            ("hold", f"hold {figures['hold_port']}", arcs, (figures["hold_port"], "clk", "hold_rising"), ("rise_constraint", "fall_constraint"), max),
        ]
        for kind, label, source, key, names, worse in rows:
            try:
                bare = block_value(reports, corner, "bare", kind, period)
                signed = block_value(reports, corner, "signoff", kind, period)
            except (OSError, ValueError, KeyError, IndexError) as error:
                lines.append(f"{corner:6} {label:34} {missing(str(error))}")
                continue
            if key not in source:
                lines.append(f"{corner:6} {label:34} {missing(f'arc {key} in {model.name if source is arcs else early.name}')}")
                continue
            value = worse(at_load(source[key][name], load) for name in names)
            lines.append(f"{corner:6} {label:34} {value:8.1f} {bare:8.1f} {signed:11.1f} {value - bare:11.1f}")

        tree = arcs.get(("clk", "", "min_clock_tree_path")), arcs.get(("clk", "", "max_clock_tree_path"))
        latency = reports / f"{corner}_clock.rpt"
        spread = re.search(r"^\s*([\d.]+)\s+([\d.]+) latency\s*\n\s*([\d.]+) skew", latency.read_text(), re.M) if latency.is_file() else None
        if None in tree or spread is None:
            clocks.append(f"{corner:6} {missing(f'clock tree arcs in {model.name} or {latency.name}')}")
        else:
            clocks.append(f"{corner:6} {float(figures['mean_arrival']):8.1f} {tree[0]['cell_rise'][1][0]:9.1f} "
                          f"{tree[1]['cell_rise'][1][0]:9.1f} {float(spread.group(3)):9.1f}")
    lines += ["", "CLOCK INSERTION FROM THE clk PIN, NO DRIVER ON clk (ps, rising edge)",
              "Mean: over the registers, as the port budgets count it. Min and max: the model's clock tree",
              "paths, memories' clock pins included. Spread: max minus min of report_clock_latency.",
              "",
              f"{'corner':6} {'mean':>8} {'min':>9} {'max':>9} {'spread':>9}"] + clocks
    return lines


def spreads(reports):
    """Latest minus earliest clock to output: what the model alone hides of hold at the top."""
    lines = ["LATEST MINUS EARLIEST CLOCK TO OUTPUT, AS THE MODELS ARE WRITTEN (ps)",
             "The model holds the latest; the early view lowers each output's arcs by this much.", "",
             f"{'model':8} {'outputs':>7} {'unclocked':>9} {'largest':>8}  where        {'af_valid_o':>10}"]
    for corner in [c for c in CORNERS] + [f"{c}_shift" for c in CORNERS]:
        table = reports / f"{corner}_outputs.txt"
        if not table.is_file():
            lines.append(f"{corner:6} {missing(table.name)}")
            continue
        try:
            arrivals, unclocked = read_arrivals(table)
        except ValueError as error:
            arrivals, unclocked = {}, set()
            problem = str(error)
        else:
            problem = f"no clocked output in {table.name}"
        rows = [(latest - earliest, port, edge) for port, edges in arrivals.items()
                for edge, (latest, earliest) in edges.items()]
        if not rows:
            lines.append(f"{corner:6} {missing(problem)}")
            continue
        largest = max(rows)
        valid = max((row[0] for row in rows if row[1] == "af_valid_o"), default=None)
        lines.append(f"{corner:8} {len(arrivals):7} {len(unclocked):9} {largest[0]:8.1f}  "
                     f"{largest[1] + ' ' + largest[2]:12} " + (f"{valid:10.1f}" if valid is not None else missing("af_valid_o")))
    return lines


def shift(views):
    """The shift models' scan arcs, which the functional models lack for scan_en."""
    lines = ["SHIFT MODELS, scan_clk AT clk AND scan_en FREE (ps, worse of rise and fall; clock to output at 5 fF)", "",
             f"{'corner':6} {'scan_en setup':>13} {'scan_en hold':>12} {'scan_in[0] setup':>16} {'scan_in[0] hold':>15} "
             f"{'scan_out[0] latest':>18} {'earliest':>8}"]
    wanted = [("scan_en", "setup_rising", ("rise_constraint", "fall_constraint"), max, ""),
              ("scan_en", "hold_rising", ("rise_constraint", "fall_constraint"), max, ""),
              ("scan_in[0]", "setup_rising", ("rise_constraint", "fall_constraint"), max, ""),
              ("scan_in[0]", "hold_rising", ("rise_constraint", "fall_constraint"), max, ""),
              ("scan_out[0]", "rising_edge", ("cell_rise", "cell_fall"), max, ""),
              ("scan_out[0]", "rising_edge", ("cell_rise", "cell_fall"), min, "_early")]
    for corner in CORNERS:
        values = []
        models = {suffix: views / f"afs_top_{corner}_shift{suffix}.lib" for suffix in ("", "_early")}
        parsed = {suffix: liberty_arcs(model) if model.is_file() else {} for suffix, model in models.items()}
        for pin, kind, names, worse, suffix in wanted:
            model, arcs = models[suffix], parsed[suffix]
            key = (pin, "clk", kind)
            if key not in arcs:
                values = None
                lines.append(f"{corner:6} {missing(f'arc {pin} {kind} in {model.name}')}")
                break
            values.append(worse(at_load(arcs[key][name], 5.0) for name in names))
        if values:
            lines.append(f"{corner:6} {values[0]:13.1f} {values[1]:12.1f} {values[2]:16.1f} {values[3]:15.1f} "
                         f"{values[4]:18.1f} {values[5]:8.1f}")
    return lines


def alarm(reports):
    lines = ["ALARM PATH, u_sensor/droop_alarm TO droop_alarm_o (ps, functional constraints, limit 150 at SS)", ""]
    for corner in CORNERS:
        report = reports / f"{corner}_alarm.rpt"
        figures_file = reports / f"{corner}_figures.txt"
        found = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", report.read_text(), re.M) if report.is_file() else None
        if found is None or not figures_file.is_file():
            lines.append(f"{corner:6} {missing(report.name)}")
            continue
        cells = re.findall(r"^\s*[-\d.]+\s+[-\d.]+ [v^] \S+ \((\w+)\)", report.read_text(), re.M)
        slew = dict(line.split(None, 1) for line in figures_file.read_text().splitlines() if line.strip())["alarm_slew"]
        lines.append(f"{corner:6} {float(found.group(1)):6.1f}  through {' '.join(cell for cell in cells if cell not in ('td_sensor', 'out')) or 'no cell'}"
                     f" (sensor output slew {slew} ps)")
    return lines


# ABSTRACT

def abstract(lef):
    lines = ["OUTLINE AND PINS, FROM THE ABSTRACT", ""]
    size, origin, shapes, unparsed = parse(lef.read_text().splitlines(), "afs_top")
    width, height = size
    lines.append(f"block {width / UNIT:g} x {height / UNIT:g} um, origin at its south-west corner")
    pins = {}
    for layer, owner, x0, y0, x1, y1 in shapes:
        if owner != "OBS":
            pins.setdefault(owner, []).append((layer, x0, y0, x1, y1))

    groups = {}
    for name, boxes in pins.items():
        if name in SUPPLIES:
            continue
        layer, x0, y0, x1, y1 = boxes[0]
        edge = "west" if x0 == 0 else "east" if x1 == width else "south" if y0 == 0 else "north" if y1 == height else "inside"
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        bus = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault((edge, bus, layer), []).append((position, name))
    lines += ["", f"{'edge':6} {'layer':5} {'port':18} {'bits':>4} {'first (um)':>11} {'last (um)':>10}  "
              "(pin centres along the edge, from the south-west corner)"]
    edges = ("west", "north", "east", "south", "inside")
    for (edge, bus, layer), members in sorted(groups.items(), key=lambda item: (edges.index(item[0][0]), min(p for p, _ in item[1]))):
        members.sort()
        lines.append(f"{edge:6} {layer:5} {bus:18} {len(members):4} {members[0][0] / UNIT:11.3f} {members[-1][0] / UNIT:10.3f}")

    lines += ["", "SUPPLY PINS", ""]
    for name in SUPPLIES:
        boxes = pins.get(name, [])
        if not boxes:
            lines.append(f"{name:5} {missing(f'{name} pin in the abstract')}")
            continue
        layers = sorted({box[0] for box in boxes})
        centres = sorted({(box[1] + box[3]) / 2 for box in boxes})
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0)
        lines.append(f"{name:5} {'/'.join(layers)}, {len(centres)} straps, centres x {centres[0] / UNIT:.3f} to {centres[-1] / UNIT:.3f}"
                     + (f" every {pitch / UNIT:.3f} um" if pitch else "")
                     + f", y {min(box[2] for box in boxes) / UNIT:.3f} to {max(box[4] for box in boxes) / UNIT:.3f}, "
                     f"width {min(box[3] - box[1] for box in boxes) / UNIT:.3f} um")
    return lines


# STATIC DROP

def drop(signoff):
    lines = [f"STATIC IR DROP, SIGN-OFF RUN IN {signoff}", f"The limit of {IR_SHARE:g}% is shared by the block and the top, whose drops add.", ""]
    for name in SUPPLIES:
        log = signoff / "ir" / f"{name}.log"
        found = re.search(r"Percentage drop\s*:\s*([\d.]+)", log.read_text()) if log.is_file() else None
        volts = re.search(r"Worstcase IR drop\s*:\s*(\S+)", log.read_text()) if found else None
        if found is None:
            lines.append(f"{name:5} {missing(f'a result in {log}')}")
            continue
        share = float(found.group(1))
        left = f"{IR_SHARE - share:.2f}% left to the top's grid" if share < IR_SHARE else "nothing left to the top's grid"
        lines.append(f"{name:5} {share:7.2f}% ({float(volts.group(1)) * 1000:.1f} mV), {left}")
    return lines


def manifest(views, source):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
    lines = [f"Hand-off views of afs_top, written by make views from {source} at commit {commit}"
             + (" with uncommitted changes" if dirty else ""), "",
             "afs_top.gds            layout, the flow's final GDS (td_sensor and the kit memories are empty cells)",
             "afs_top.lef            abstract, every reserved M7 track open and nothing above M7",
             "afs_top_SS/TT/FF.lib   timing models of the functional mode, one session each (read_liberty -max)",
             "afs_top_*_shift.lib    timing models of scan shift (scan_clk at clk, scan_en free), one session each",
             "afs_top_*_early.lib    early views: each model with every output's earliest clock to output (read_liberty -min)",
             "afs_top.v              final netlist, without physical cells",
             "afs_top.spef           parasitics for SS, TT and FF; the kit has one set of extraction rules",
             "afs_top_func.sdc       functional constraints of the block",
             "afs_top_shift.sdc      scan shift constraints of the block",
             "td_sensor.*            the sensor's abstract and Liberty, as the block uses them",
             "reports/               the abstract's check, the timing models against the block, the figures", ""]
    for path in sorted(views.glob("*")):
        if path.is_file() and path.name != "README.txt":
            digest = hashlib.sha256()
            with path.open("rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
            lines.append(f"{digest.hexdigest()}  {path.name}")
    (views / "README.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Gather the integration figures of the hand-off views.")
    parser.add_argument("views")
    parser.add_argument("--source", required=True, help="the folder of the final database")
    parser.add_argument("--signoff", help="a sign-off run's folder, for the static drop")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    reports = views / "reports"

    sdc = views / "afs_top_func.sdc"
    load = re.search(r"^set_load ([\d.]+) \[get_ports af_\*_o\]", sdc.read_text(), re.M) if sdc.is_file() else None
    if load is None:
        sys.exit(f"no load on af_*_o in {sdc}")

    lines = (abstract(views / "afs_top.lef") + [""] + timing(views, reports, float(load.group(1))) + [""]
             + spreads(reports) + [""] + shift(views) + [""] + alarm(reports))
    if arguments.signoff:
        lines += [""] + drop(Path(arguments.signoff))
    else:
        lines += ["", "STATIC IR DROP: no sign-off run given"]
    print("\n".join(lines))
    manifest(views, arguments.source)
    if problems:
        print(f"\n{len(problems)} figures missing", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
