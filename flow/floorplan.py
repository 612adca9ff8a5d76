import math
import re
import sys
from pathlib import Path

import odb

# TARGETS
UTILIZATION = 0.52
ASPECT = 1.6
SENSOR_CENTRE = 0.62                 # of the core width
SENSOR_HALO = 5.0

# GRID OF THE KIT
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH, M4_OFFSET = 0.048, 0.012   # horizontal, macro signal pins
M5_PITCH, M5_OFFSET = 0.048, 0.012   # vertical
M7_PITCH, M7_OFFSET = 0.064, 0.016   # vertical; every third track is the top's
MEMORY_PIN_Y = 0.060                 # first signal pin centre above a memory's origin
VT = "L"                             # flops and buffers take the first threshold, LVT

# The die margin is a whole number of sites and of M7 track triples in x, and of
# rows and M4 tracks in y, so that the core, the rows and the reserved M7
# tracks keep one phase however the core is sized.
MARGIN_X = 1.728
MARGIN_Y = 2.16

# The outline derived at RTL freeze: die 292.464 x 185.760 um (54,328 um2),
# core 289.008 x 181.440 um, whole sites, rows and M7 track triples.
CORE_WIDTH = 289.008
CORE_HEIGHT = 181.440

# Growth from the synthesized netlist to the routed one. Hold buffers at the
# macro inputs are planned at about 3,000, and the tree and timing repair add
# 8 to 24% of cell area on this kit, so 12% is taken.
HOLD_BUFFERS = 3000
REPAIR_GROWTH = 0.12
TAP_DISTANCE = 25.0

# MACRO QUERIES
# Each lane's register files form one group against the north or the south
# edge, west to east: row buffer, statistics a, b and c. Every pin of a
# register file is on its west edge in R0, so the first two and the last two
# face each other across a pin channel (MY, R0).
NORTH_LANES = [0, 1]
SOUTH_LANES = [3, 2]
GROUP = [("u_rowbuf", "MY"), ("u_stats.u_ram_a", "R0"), ("u_stats.u_ram_b", "MY"), ("u_stats.u_ram_c", "R0")]
REGION_LIST = [("MY", "u_bank0_low"), ("R0", "u_bank0_high"), ("MY", "u_bank1_low"), ("R0", "u_bank1_high")]

# Pin channels, derived in the plan (section Floorplan): a register-file
# pair carries about 420 driven pins, a region-list pair about 530.
RF_CHANNEL = 14.04
RL_CHANNEL = 18.036


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-9) * pitch + offset


def snap_up(value, pitch, offset=0.0):
    return math.ceil((value - offset) / pitch - 1e-9) * pitch + offset


# Core M5 straps (VDD and VSS, 0.12 um wide and 0.192 um apart, every 5.4 um)
# run over the sensor, whose own M5 pins they must clear. The sensor keeps its
# site, so the straps' offset from the core edge is chosen to suit it.
M5_STRAP_PAIR, M5_STRAP_PITCH, M5_STRAP_WIDTH = 0.192, 5.4, 0.12
SENSOR_M5_PINS = [(0.864, 1.080), (4.032, 7.728), (10.944, 11.160)]
M5_CLEARANCE = 0.08


def m5_strap_offset(sensor_x, core_x0):
    for step in range(round(M5_STRAP_PITCH / M5_PITCH)):
        offset = 0.3 + step * M5_PITCH
        clear = True
        for low, high in SENSOR_M5_PINS:
            for centre_offset in (offset, offset + M5_STRAP_PAIR):
                n = math.floor((sensor_x + low - core_x0 - centre_offset) / M5_STRAP_PITCH)
                for centre in (core_x0 + centre_offset + k * M5_STRAP_PITCH for k in (n, n + 1)):
                    if centre + M5_STRAP_WIDTH / 2 + M5_CLEARANCE > sensor_x + low and \
                            centre - M5_STRAP_WIDTH / 2 - M5_CLEARANCE < sensor_x + high:
                        clear = False
        if clear:
            return offset
    sys.exit("no offset of the M5 straps clears the sensor's pins")


def free_m7_track(low, high):
    """The first M7 track between low and high that is not the top's."""
    n = math.ceil((low - M7_OFFSET) / M7_PITCH)
    while M7_OFFSET + n * M7_PITCH <= high:
        if n % 3:
            return M7_OFFSET + n * M7_PITCH
        n += 1
    sys.exit(f"no free M7 track between {low:.3f} and {high:.3f}")


def path_pattern(*parts):
    return re.compile(r"^" + r"[./]".join(re.escape(part).replace(r"\.", r"[./]") for part in parts) + r"$")


class Netlist:
    def __init__(self, odb_path):
        self.db = odb.read_db(odb.dbDatabase.create(), odb_path)
        if self.db is None or self.db.getChip() is None:
            sys.exit(f"cannot read {odb_path}")
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.instances = list(self.block.getInsts())
        if not self.instances:
            sys.exit(f"{odb_path} holds no instances")

    def area(self, master):
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    def master(self, name):
        found = self.db.findMaster(name)
        if found is None:
            sys.exit(f"no master {name} in the database")
        return found

    def macro(self, master_name, pattern):
        found = [inst for inst in self.instances
                 if inst.getMaster().getName() == master_name and pattern.match(inst.getName())]
        if len(found) != 1:
            sys.exit(f"expected one {master_name} matching {pattern.pattern}, found {len(found)}")
        return found[0]


def main():
    odb_path, out = Path(sys.argv[1]), Path(sys.argv[2])
    netlist = Netlist(str(odb_path))
    out.mkdir(parents=True, exist_ok=True)

    # MEASURED AREA
    cells = [inst for inst in netlist.instances if not inst.getMaster().isBlock()]
    macros = [inst for inst in netlist.instances if inst.getMaster().isBlock()]
    cell_area = sum(netlist.area(inst.getMaster()) for inst in cells)
    macro_area = sum(netlist.area(inst.getMaster()) for inst in macros)
    flops = [inst for inst in cells if re.match(r"DFFHQNx\d_", inst.getMaster().getName())]
    scan_area = len(flops) * (netlist.area(netlist.master(f"SDFHx1_ASAP7_75t_{VT}"))
                              - netlist.area(netlist.master(f"DFFHQNx1_ASAP7_75t_{VT}")))
    hold_area = HOLD_BUFFERS * netlist.area(netlist.master(f"BUFx2_ASAP7_75t_{VT}"))
    repair_area = REPAIR_GROWTH * cell_area
    tap = netlist.master(f"TAPCELL_ASAP7_75t_{VT}")
    sensor = [inst for inst in macros if inst.getMaster().getName() == "td_sensor"]
    if len(sensor) != 1:
        sys.exit(f"expected one td_sensor, found {len(sensor)}")
    sensor = sensor[0]
    sensor_width = sensor.getMaster().getWidth() / netlist.dbu
    sensor_height = sensor.getMaster().getHeight() / netlist.dbu

    # CORE SIZE
    # core = (cells after scan, hold, repair and taps + macros) / utilization,
    # with taps counted on the first estimate of the core and then once again.
    core_area = (cell_area + scan_area + hold_area + repair_area + macro_area) / UTILIZATION
    for _ in range(2):
        width = math.sqrt(core_area * ASPECT)
        height = core_area / width
        taps = (height / ROW_HEIGHT) * (width / TAP_DISTANCE + 2)
        tap_area = taps * netlist.area(tap)
        core_area = (cell_area + scan_area + hold_area + repair_area + tap_area + macro_area) / UTILIZATION
    final_cells = cell_area + scan_area + hold_area + repair_area + tap_area
    # The outline is the one derived at RTL freeze, which the specification
    # holds as a goal (die at most 54,330 um2): it does not follow later RTL.
    # The estimate above only reports the utilization that it gives.
    sized_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    print(f"core sized by the estimate: {sized_width:.3f} x "
          f"{snap(core_area / sized_width, 4.32):.3f} um; the outline is fixed")
    width, height = CORE_WIDTH, CORE_HEIGHT
    core_x0, core_y0 = MARGIN_X, MARGIN_Y
    core_x1, core_y1 = core_x0 + width, core_y0 + height
    die_x1, die_y1 = core_x1 + MARGIN_X, core_y1 + MARGIN_Y

    print(f"synthesized cells  {len(cells):7d} {cell_area:10.1f} um2 ({len(flops)} flops)")
    print(f"scan flops                 {scan_area:10.1f} um2")
    print(f"hold buffers               {hold_area:10.1f} um2 ({HOLD_BUFFERS} planned)")
    print(f"tree and repair            {repair_area:10.1f} um2 ({REPAIR_GROWTH:.0%})")
    print(f"taps                       {tap_area:10.1f} um2")
    print(f"macros             {len(macros):7d} {macro_area:10.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um = {width * height:.1f} um2 "
          f"at {(final_cells + macro_area) / (width * height):.1%} utilization, "
          f"{width / height:.2f}:1")

    # REGISTER FILE GROUPS
    placements = []
    channels = []

    def group(lane, x, north):
        for index, (below, orientation) in enumerate(GROUP):
            master = "fakeregfile_128x64" if below == "u_rowbuf" else "fakeregfile_64x64"
            parts = below.split(".") + (["u_ram"] if below == "u_rowbuf" else [])
            inst = netlist.macro(master, path_pattern(f"u_lane{lane}", *parts, "u_macro"))
            macro_width = inst.getMaster().getWidth() / netlist.dbu
            macro_height = inst.getMaster().getHeight() / netlist.dbu
            x = snap_up(x, SITE_WIDTH, core_x0)
            if north:
                y = snap_down(core_y1 - macro_height, M4_PITCH, M4_OFFSET - MEMORY_PIN_Y)
            else:
                y = snap_up(core_y0, M4_PITCH, M4_OFFSET - MEMORY_PIN_Y)
            placements.append((inst.getName(), x, y, orientation))
            x += macro_width
            if index % 2 == 0:
                channels.append((x, y, x + RF_CHANNEL, y + macro_height))
                x += RF_CHANNEL
        return x

    north_end = core_x0
    for lane in NORTH_LANES:
        north_end = group(lane, north_end, True)
    south_end = core_x0
    for lane in SOUTH_LANES:
        south_end = group(lane, south_end, False)
    print(f"register file groups end at x = {north_end:.3f} (north) and {south_end:.3f} um (south)")

    # REGION LIST
    region_list = [(orientation, netlist.macro("fakeram_256x128", path_pattern("u_region_list", bank, "u_macro")))
                   for orientation, bank in REGION_LIST]
    ram_width = region_list[0][1].getMaster().getWidth() / netlist.dbu
    ram_height = region_list[0][1].getMaster().getHeight() / netlist.dbu
    region_list_x = snap_down(core_x1 - 4 * ram_width - 2 * RL_CHANNEL, SITE_WIDTH, core_x0)
    x = region_list_x
    y = snap_down(core_y1 - ram_height, M4_PITCH, M4_OFFSET - MEMORY_PIN_Y)
    for index, (orientation, inst) in enumerate(region_list):
        placements.append((inst.getName(), x, y, orientation))
        x += ram_width
        if index % 2 == 0:
            channels.append((x, y, x + RL_CHANNEL, y + ram_height))
            x += RL_CHANNEL
    if north_end > region_list_x:
        sys.exit("the north register file groups run into the region list")
    region_list_bottom = y

    # SENSOR
    sensor_x = snap(core_x0 + SENSOR_CENTRE * width - sensor_width / 2, M5_PITCH)
    sensor_y = core_y0 + SENSOR_HALO
    placements.append((sensor.getName(), sensor_x, sensor_y, "R0"))
    keepout = (sensor_x - SENSOR_HALO, core_y0, sensor_x + sensor_width + SENSOR_HALO, sensor_y + sensor_height + SENSOR_HALO)
    print(f"td_sensor at ({sensor_x:.3f}, {sensor_y:.3f}), centre at "
          f"{(sensor_x + sensor_width / 2 - core_x0) / width:.1%} of the core width")

    # OUTPUTS
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_x1:.3f} {die_y1:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")
    if south_end > keepout[0]:
        sys.exit("the south register file groups run into the sensor keep-out")
    group_depth = netlist.master("fakeregfile_128x64").getHeight() / netlist.dbu
    write_macros(out / "macros.tcl", placements, keepout, channels)
    write_pins(out / "pins.tcl", netlist, (core_x0, core_y0, core_x1, core_y1), (die_x1, die_y1),
               (north_end, region_list_x), (south_end, keepout), group_depth, region_list_bottom)
    write_grid(out / "grid.tcl", core_x0, sensor_x)


def write_macros(path, placements, keepout, channels):
    lines = ["# REGISTER FILES, REGION LIST AND SENSOR"]
    for name, x, y, orientation in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    lines += [
        "foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }",
        "}",
        "",
        "# PIN CHANNELS",
        "# Soft blockages keep the global placer's logic out of the channels,",
        "# which the macros' wires and hold buffers need. Repair may still",
        "# place buffers there.",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
    ]
    for box in channels:
        lines.append(f"set channel [odb::dbBlockage_create $block {' '.join(f'[expr {{round({value:.3f} * $dbu)}}]' for value in box)}]")
        lines.append("$channel setSoft")
    lines += [
        "",
        "# SENSOR KEEP-OUT",
        "# The halo and the body take no cell and no signal wire on M1 to M4.",
        f"set keepout {{{' '.join(f'{value:.3f}' for value in keepout)}}}",
        "lassign [lmap value $keepout { expr {round($value * $dbu)} }] x0 y0 x1 y1",
        "odb::dbBlockage_create $block $x0 $y0 $x1 $y1",
        "foreach layer {M1 M2 M3 M4} {",
        "    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1",
        "}",
        "",
        "# Rows are cut over the whole keep-out, so that the end caps and rails",
        "# stand outside it.",
        "foreach row [$block getRows] {",
        "    set box [$row getBBox]",
        "    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue",
        "    set site [$row getSite]",
        "    set step [$site getWidth]",
        "    lassign [$row getOrigin] row_x row_y",
        "    set name [$row getName]",
        "    set orient [$row getOrient]",
        "    set count [$row getSiteCount]",
        "    odb::dbRow_destroy $row",
        "    set west [expr {($x0 - $row_x) / $step}]",
        "    if {$west > 0} {",
        "        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west $step",
        "    }",
        "    set skip [expr {($x1 - $row_x + $step - 1) / $step}]",
        "    if {$count - $skip > 0} {",
        "        odb::dbRow_create $block ${name}_east $site [expr {$row_x + $skip * $step}] $row_y $orient HORIZONTAL [expr {$count - $skip}] $step",
        "    }",
        "}",
    ]
    path.write_text("\n".join(lines) + "\n")


def spread(names, start, end, pitch, offset):
    """Pin positions on tracks, spread evenly from start to end."""
    if len(names) == 1:
        return {names[0]: snap((start + end) / 2, pitch, offset)}
    step = (end - start) / (len(names) - 1)
    if abs(step) < 2 * pitch:
        sys.exit(f"{len(names)} pins do not fit between {start:.1f} and {end:.1f} um")
    return {name: snap(start + index * step, pitch, offset) for index, name in enumerate(names)}


def bits(netlist, prefix):
    names = [term.getName() for term in netlist.block.getBTerms() if re.match(prefix, term.getName())]
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def write_pins(path, netlist, core, die, north_span, south_span, group_depth, region_list_bottom):
    core_x0, core_y0, core_x1, core_y1 = core
    die_x1, die_y1 = die
    north_end, region_list_x = north_span
    south_end, keepout = south_span
    west, east, north, south = {}, {}, {}, {}

    # West, PD map between the north and south groups: control, then the
    # lanes from north to south, so that lanes 1 and 2 enter nearest the middle
    lane = {s: [f"pd_cell_i[{bit}]" for bit in range(16 * s + 15, 16 * s - 1, -1)] for s in range(4)}
    control = [name for name in bits(netlist, r"pd_") if not name.startswith("pd_cell_i")]
    west.update(spread(control + lane[0] + lane[1] + lane[2] + lane[3],
                       core_y1 - group_depth - 4.0, core_y0 + group_depth + 4.0, M4_PITCH, M4_OFFSET))

    # East, AF result below the region list
    east.update(spread(bits(netlist, r"af_"), region_list_bottom - 4.0, core_y0 + 4.0, M4_PITCH, M4_OFFSET))

    # North, register port with clock and reset in its middle, between the
    # lane groups and the region list
    registers = bits(netlist, r"reg_")
    half = len(registers) // 2
    names = registers[:half] + ["clk", "rst_n"] + registers[half:]
    centre = (north_end + region_list_x) / 2
    north.update(spread(names, centre - 0.24 * len(names), centre + 0.24 * len(names), M5_PITCH, M5_OFFSET))

    # South, scan between the lane groups and the sensor halo, and the alarm
    # east of the halo
    scan = bits(netlist, r"scan_")
    south.update(spread(scan, south_end + 4.0, keepout[0] - 4.0, M5_PITCH, M5_OFFSET))
    south["droop_alarm_o"] = snap(keepout[2] + 1.0, M5_PITCH, M5_OFFSET)

    placed = set(west) | set(east) | set(north) | set(south)
    missing = [term.getName() for term in netlist.block.getBTerms()
               if term.getSigType() not in ("POWER", "GROUND") and term.getName() not in placed]
    if missing:
        sys.exit(f"ports without an edge: {' '.join(missing[:10])}")

    lines = ["# PINS BY EDGE"]
    for name, y in west.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{0 {y:.3f}}} -pin_size {{0.192 0.024}} -force_to_die_boundary")
    for name, y in east.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{die_x1:.3f} {y:.3f}}} -pin_size {{0.192 0.024}} -force_to_die_boundary")
    for name, x in north.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} {die_y1:.3f}}} -pin_size {{0.024 0.192}} -force_to_die_boundary")
    for name, x in south.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} 0}} -pin_size {{0.024 0.192}} -force_to_die_boundary")
    path.write_text("\n".join(lines) + "\n")


def write_grid(path, core_x0, sensor_x):
    m5_offset = m5_strap_offset(sensor_x, core_x0)

    # M7 straps sit on the two free tracks of a triple, VDD on the first and
    # VSS on the second. pdngen's offset counts from the core edge to the
    # strap's centre line.
    m7_offset = snap(core_x0 + 2.0, 3 * M7_PITCH, M7_OFFSET + M7_PITCH) - core_x0

    # VDDS is fed on a free M7 track over the sensor's VDDS pin, and a VSS
    # strap stands over its VSS pin. Offsets in a macro grid count from the
    # macro's origin.
    vdds_x = free_m7_track(sensor_x + 0.864 + 0.016, sensor_x + 1.080 - 0.016)
    vss_x = free_m7_track(sensor_x + 10.944 + 0.016, sensor_x + 11.160 - 0.016)

    text = GRID.format(m5_offset=m5_offset, m7_offset=m7_offset, vdds_offset=vdds_x - sensor_x, vss_offset=vss_x - sensor_x)
    path.write_text(text)


GRID = """\
# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {{.*}} -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -inst_pattern {{.*}} -pin_pattern {{^VSS$}} -ground
add_global_connection -net VDDS -inst_pattern {{^u_sensor$}} -pin_pattern {{^VDDS$}} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {{VDD VSS}}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {{VDD VSS}}
add_pdn_stripe -grid core -layer M3 -width 0.018 -spacing 0.054 -pitch 10.8 -offset 2.7 -nets {{VDD VSS}}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset {m5_offset:.3f} -nets {{VDD VSS}}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {{VDD VSS}}
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 1.344 -offset {m7_offset:.3f} -nets {{VDD VSS}}
add_pdn_connect -grid core -layers {{M1 M2}}
add_pdn_connect -grid core -layers {{M2 M3}}
add_pdn_connect -grid core -layers {{M2 M5}}
add_pdn_connect -grid core -layers {{M5 M6}}
add_pdn_connect -grid core -layers {{M6 M7}} -cut_pitch {{0.34 0.08}}

# MEMORY GRID
# The memories' supply pins are M4 rails across the whole macro, so M5
# straps over every macro take a via at each rail they cross. The core's M6
# straps run on over the memories.
define_pdn_grid -name memories -macro -cells {{fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}} -halo {{1 1 1 1}} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.42 -nets {{VDD VSS}}
add_pdn_connect -grid memories -layers {{M4 M5}}
add_pdn_connect -grid memories -layers {{M5 M6}}

# SENSOR GRID
# VDDS is fed at one point, an M7 strap over the sensor, and reaches the
# sensor's M5 pin through M6. The sensor's VSS joins the core M5 straps that
# cross its M6 VSS stripes. The core grid is kept off the sensor body only.
define_pdn_grid -name sensor -macro -instances {{u_sensor}} -halo {{0 0 0 0}} -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -pitch 5.4 -offset 1.0 -nets {{VSS}}
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -pitch 5.4 -offset 3.7 -nets {{VDDS}}
add_pdn_stripe -grid sensor -layer M7 -width 0.032 -pitch 100 -offset {vdds_offset:.3f} -nets {{VDDS}}
add_pdn_stripe -grid sensor -layer M7 -width 0.032 -pitch 100 -offset {vss_offset:.3f} -nets {{VSS}}
add_pdn_connect -grid sensor -layers {{M5 M6}}
add_pdn_connect -grid sensor -layers {{M6 M7}} -cut_pitch {{0.34 0.08}}
"""


if __name__ == "__main__":
    main()
