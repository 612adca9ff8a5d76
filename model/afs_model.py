import numpy as np
from dataclasses import dataclass, field

# MAP GEOMETRY
STRIPES = 4
COLUMNS = 480
WIDTH = STRIPES * COLUMNS
MAX_ROWS = 1080
LABELS = 64
LIST_RECORDS = 512
NUM_SLOTS = 6                      # afs_top's NUM_SLOTS
ROW_KEY = 512                      # free-list position key = row * ROW_KEY + column

# FIELD WIDTHS
COUNT_W = 21
SUM_X_W = 32
SUM_Y_W = 32
SUM_D_W = 31
SUM_C_W = 27

# REGISTER ADDRESSES
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_MAP_HEIGHT = 0x0002
ADDR_CONF_MIN = 0x0003
ADDR_JOIN_TOL = 0x0004
ADDR_DEPTH_TOL = 0x0005
ADDR_MIN_SIZE = 0x0006
ADDR_MAX_AGE = 0x0007
ADDR_STATUS = 0x0008
ADDR_OVERFLOW_COUNT = 0x0009
ADDR_FRAME_COUNT = 0x000A
ADDR_LIST_INFO = 0x000B
ADDR_SENSOR = 0x000C
ADDR_REGION_LIST = 0x2000
ID_VALUE = 0x41465301

STATUS_FLAG_ERROR = 1
STATUS_LABEL_OVERFLOW = 2
STATUS_LIST_OVERFLOW = 4
STATUS_DROOP_SEEN = 8
LIST_INFO_FRAME_DROOP = 1 << 17

MASK32 = 0xFFFFFFFF


@dataclass
class Config:
    map_height: int = 1080
    conf_min: int = 16
    join_tol: int = 8
    depth_tol: int = 32
    min_size: int = 64
    max_age: int = 4

    @property
    def height(self):
        if self.map_height == 0 or self.map_height > MAX_ROWS:
            return MAX_ROWS
        return self.map_height


def clamp_disparity(d):
    return np.clip(d, -512, 511)


# CELL HASH
# The testbench computes the same hash in 32-bit unsigned arithmetic, so every
# product here is masked to 32 bits before the next step.

def cell_hash(x, y, seed):
    x = np.asarray(x, dtype=np.uint64)
    y = np.asarray(y, dtype=np.uint64)
    m = np.uint64(MASK32)
    h = (x * np.uint64(0x9E3779B1) + y * np.uint64(0x85EBCA77) + np.uint64((seed * 0xC2B2AE3D) & MASK32)) & m
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & m
    h ^= h >> np.uint64(12)
    h = (h * np.uint64(0x297A2D39)) & m
    h ^= h >> np.uint64(15)
    return h


# MAP DESCRIPTION
# Layers are painted in order onto a map of zero confidence and zero disparity.
#   paint x0 y0 x1 y1 px dx py dy d0 sx sy conf
#       cells with (x-x0) % px < dx and (y-y0) % py < dy get
#       d = d0 + floor((sx*(x-x0) + sy*(y-y0)) / 16) and the given confidence
#   fade x0 y0 x1 y1 px dx py dy conf      confidence only, same pattern
#   noise x0 y0 x1 y1 seed density d0 drange c0 crange
#       cells with (h & 1023) < density get d = d0 + (h >> 10) % drange
#       and conf = c0 + (h >> 20) % crange
#   jitter x0 y0 x1 y1 seed amp            d += (h >> 8) % (2 amp + 1) - amp
#   cell x y d conf
# Disparities are clamped to -512..511 after every paint, noise and jitter.

LAYER_FIELDS = {
    'paint': 12,
    'fade': 9,
    'noise': 10,
    'jitter': 6,
    'cell': 4,
}


class MapSpec:
    def __init__(self, layers=None):
        self.layers = list(layers or [])

    def add(self, kind, *values):
        values = tuple(int(v) for v in values)
        if len(values) != LAYER_FIELDS[kind]:
            raise ValueError(f'{kind} takes {LAYER_FIELDS[kind]} values')
        if kind in ('paint', 'fade'):
            if values[4] < 1 or values[6] < 1:
                raise ValueError('period must be at least 1')
        if kind == 'noise' and (values[7] < 1 or values[9] < 1):
            raise ValueError('noise ranges must be at least 1')
        self.layers.append((kind, values))
        return self

    def paint(self, x0, y0, x1, y1, d0, conf, px=1, dx=1, py=1, dy=1, sx=0, sy=0):
        return self.add('paint', x0, y0, x1, y1, px, dx, py, dy, d0, sx, sy, conf)

    def fade(self, x0, y0, x1, y1, conf, px=1, dx=1, py=1, dy=1):
        return self.add('fade', x0, y0, x1, y1, px, dx, py, dy, conf)

    def noise(self, x0, y0, x1, y1, seed, density, d0, drange, c0, crange):
        return self.add('noise', x0, y0, x1, y1, seed, density, d0, drange, c0, crange)

    def jitter(self, x0, y0, x1, y1, seed, amp):
        return self.add('jitter', x0, y0, x1, y1, seed, amp)

    def cell(self, x, y, d, conf):
        return self.add('cell', x, y, d, conf)

    def lines(self):
        return [' '.join([kind] + [str(v) for v in values]) for kind, values in self.layers]

    def render(self, height):
        disp = np.zeros((height, WIDTH), dtype=np.int64)
        conf = np.zeros((height, WIDTH), dtype=np.int64)
        for kind, v in self.layers:
            if kind == 'cell':
                x, y, d, c = v
                if 0 <= x < WIDTH and 0 <= y < height:
                    disp[y, x] = max(-512, min(511, d))
                    conf[y, x] = c
                continue
            x0, y0 = max(v[0], 0), max(v[1], 0)
            x1, y1 = min(v[2], WIDTH - 1), min(v[3], height - 1)
            if x0 > x1 or y0 > y1:
                continue
            ys = np.arange(y0, y1 + 1)[:, None]
            xs = np.arange(x0, x1 + 1)[None, :]
            window = (slice(y0, y1 + 1), slice(x0, x1 + 1))
            if kind in ('paint', 'fade'):
                px, dx, py, dy = v[4:8]
                mask = (((xs - v[0]) % px) < dx) & (((ys - v[1]) % py) < dy)
                if kind == 'paint':
                    d0, sx, sy, c = v[8:12]
                    value = d0 + ((sx * (xs - v[0]) + sy * (ys - v[1])) >> 4)
                    value = clamp_disparity(np.broadcast_to(value, mask.shape))
                    disp[window] = np.where(mask, value, disp[window])
                    conf[window] = np.where(mask, c, conf[window])
                else:
                    conf[window] = np.where(mask, v[8], conf[window])
            elif kind == 'noise':
                seed, density, d0, drange, c0, crange = v[4:10]
                h = cell_hash(np.broadcast_to(xs, (ys.size, xs.size)), np.broadcast_to(ys, (ys.size, xs.size)), seed)
                mask = (h & np.uint64(1023)) < np.uint64(density)
                value = clamp_disparity(d0 + ((h >> np.uint64(10)) % np.uint64(drange)).astype(np.int64))
                c = c0 + ((h >> np.uint64(20)) % np.uint64(crange)).astype(np.int64)
                disp[window] = np.where(mask, value, disp[window])
                conf[window] = np.where(mask, c, conf[window])
            elif kind == 'jitter':
                seed, amp = v[4:6]
                h = cell_hash(np.broadcast_to(xs, (ys.size, xs.size)), np.broadcast_to(ys, (ys.size, xs.size)), seed)
                delta = ((h >> np.uint64(8)) % np.uint64(2 * amp + 1)).astype(np.int64) - amp
                disp[window] = clamp_disparity(disp[window] + delta)
        return disp, conf & 0x3F


# STATISTICS ENTRY
# [y_min, y_max, x_min, x_max, count, sum_x, sum_y, sum_d, sum_c], global x

def new_entry(x, y, d, c):
    return [y, y, x, x, 1, x, y, d, c]


def add_cell(entry, x, y, d, c):
    if y < entry[0]:
        entry[0] = y
    if y > entry[1]:
        entry[1] = y
    if x < entry[2]:
        entry[2] = x
    if x > entry[3]:
        entry[3] = x
    entry[4] += 1
    entry[5] += x
    entry[6] += y
    entry[7] += d
    entry[8] += c


def fold(target, source):
    target[0] = min(target[0], source[0])
    target[1] = max(target[1], source[1])
    target[2] = min(target[2], source[2])
    target[3] = max(target[3], source[3])
    for i in range(4, 9):
        target[i] += source[i]


def check_entry_widths(entry):
    assert entry[4] < (1 << COUNT_W)
    assert entry[5] < (1 << SUM_X_W)
    assert entry[6] < (1 << SUM_Y_W)
    assert -(1 << (SUM_D_W - 1)) <= entry[7] < (1 << (SUM_D_W - 1))
    assert entry[8] < (1 << SUM_C_W)


# STRIPE LABELER
# A label may be taken when it is not live and the position key of the cell has
# reached its free_from. A loser waits at NEVER until its row ends.

NEVER = 1 << 40


class Stripe:
    def __init__(self, index):
        self.index = index
        self.x0 = index * COLUMNS
        self.reset()

    def reset(self):
        self.table = list(range(LABELS))
        self.live = [False] * LABELS
        self.free_from = [0] * LABELS
        self.stats = [None] * LABELS
        self.prev_labels = [-1] * COLUMNS
        self.prev_disp = [0] * COLUMNS
        self.labels = [-1] * COLUMNS
        self.disp = [0] * COLUMNS
        self.cell_conf = [0] * COLUMNS
        self.touched = [False] * LABELS
        self.losers = []
        self.last_merge = -1
        self.overflow = 0
        self.allocations = []

    def free_labels(self, key):
        return [l for l in range(LABELS) if not self.live[l] and self.free_from[l] <= key]

    def allocate(self, key):
        for label in range(LABELS):
            if not self.live[label] and self.free_from[label] <= key:
                return label
        return -1

    def row(self, y, disp_row, columns, tol, first_row, probe=None):
        labels = [-1] * COLUMNS
        self.labels = labels
        self.disp = disp_row
        self.losers = []
        self.last_merge = -1
        table = self.table
        prev_labels = self.prev_labels
        prev_disp = self.prev_disp
        key_row = y * ROW_KEY
        x0 = self.x0

        for c in columns:
            d = disp_row[c]
            left = labels[c - 1] if c > 0 else -1
            join_left = left >= 0 and abs(d - disp_row[c - 1]) < tol
            join_up = False
            up = -1
            if not first_row:
                upper_raw = prev_labels[c]
                if upper_raw >= 0 and abs(d - prev_disp[c]) < tol:
                    join_up = True
                    up = table[upper_raw]

            if probe is not None:
                probe(self, y, c, 'cell')

            if join_left and join_up:
                label = left
                if left != up:
                    for k in range(LABELS):
                        if table[k] == up:
                            table[k] = left
                    self.live[up] = False
                    self.free_from[up] = NEVER
                    self.losers.append(up)
                    self.last_merge = c
            elif join_left:
                label = left
            elif join_up:
                label = up
            else:
                label = self.allocate(key_row + c)
                if label < 0:
                    self.overflow += 1
                    continue
                table[label] = label
                self.live[label] = True
                self.free_from[label] = NEVER
                self.stats[label] = new_entry(x0 + c, y, d, self.cell_conf[c])
                self.allocations.append((y, c, label))
                labels[c] = label
                self.touched[label] = True
                continue

            labels[c] = label
            self.touched[label] = True
            add_cell(self.stats[label], x0 + c, y, d, self.cell_conf[c])

    def end_row(self, y):
        # Losers come back in the next row two columns after the last merge column.
        # Past column 479 that means the row after next, which the key order gives.
        for loser in self.losers:
            self.free_from[loser] = (y + 1) * ROW_KEY + self.last_merge + 2


# FRAME LABELING
# Returns the regions as statistics entries, the count of confident cells that got
# no label, and the map of labeled cells.

@dataclass
class LabelResult:
    regions: list
    overflow: int
    labeled: np.ndarray
    max_closing: int = 0
    row_merges: list = field(default_factory=list)
    row_closing: list = field(default_factory=list)
    row_folds: list = field(default_factory=list)


def label_frame(disp, conf, cfg, probe=None):
    height = cfg.height
    tol = cfg.join_tol
    confident = conf[:height] >= cfg.conf_min
    stripes = [Stripe(s) for s in range(STRIPES)]
    labeled = np.zeros((height, WIDTH), dtype=bool)

    group_of = {}
    members = {}
    next_group = [0]

    def new_group(part):
        gid = next_group[0]
        next_group[0] += 1
        group_of[part] = gid
        members[gid] = {part}

    def union(a, b):
        ga, gb = group_of[a], group_of[b]
        if ga == gb:
            return
        if len(members[ga]) < len(members[gb]):
            ga, gb = gb, ga
        for part in members[gb]:
            group_of[part] = ga
        members[ga] |= members.pop(gb)

    def leave(part):
        gid = group_of.pop(part)
        members[gid].discard(part)
        if not members[gid]:
            del members[gid]

    regions = []
    max_closing = 0
    row_merges = []
    row_closing = []
    row_folds = []
    for y in range(height):
        last_row = y == height - 1
        for stripe in stripes:
            x0 = stripe.x0
            disp_row = disp[y, x0:x0 + COLUMNS].tolist()
            stripe.cell_conf = conf[y, x0:x0 + COLUMNS].tolist()
            columns = np.nonzero(confident[y, x0:x0 + COLUMNS])[0].tolist()
            before = len(stripe.allocations)
            stripe.row(y, disp_row, columns, tol, y == 0, probe)
            for (_, _, label) in stripe.allocations[before:]:
                new_group((stripe.index, label))
            row_labels = np.array(stripe.labels)
            labeled[y, x0:x0 + COLUMNS] = row_labels >= 0

        # merge folds
        for stripe in stripes:
            for loser in stripe.losers:
                root = stripe.table[loser]
                fold(stripe.stats[root], stripe.stats[loser])
                stripe.stats[loser] = None
                union((stripe.index, root), (stripe.index, loser))
                leave((stripe.index, loser))
            stripe.end_row(y)

        # seam joins
        for s in range(STRIPES - 1):
            a, b = stripes[s], stripes[s + 1]
            last, first = a.labels[COLUMNS - 1], b.labels[0]
            if last >= 0 and first >= 0 and abs(a.disp[COLUMNS - 1] - b.disp[0]) < tol:
                union((s, a.table[last]), (s + 1, b.table[first]))

        # closing parts
        closing = set()
        for stripe in stripes:
            for label in range(LABELS):
                if stripe.live[label] and (last_row or not stripe.touched[label]):
                    closing.add((stripe.index, label))
        max_closing = max(max_closing, len(closing))
        row_merges.append(sum(len(stripe.losers) for stripe in stripes))
        row_closing.append(len(closing))
        row_folds.append(0)
        for gid in sorted({group_of[part] for part in closing}):
            parts = sorted(members[gid])
            open_parts = [p for p in parts if p not in closing]
            closed_parts = [p for p in parts if p in closing]
            if open_parts:
                row_folds[-1] += 1
                target = open_parts[0]
                for part in closed_parts:
                    fold(stripes[target[0]].stats[target[1]], stripes[part[0]].stats[part[1]])
            else:
                total = None
                for part in closed_parts:
                    entry = stripes[part[0]].stats[part[1]]
                    if total is None:
                        total = list(entry)
                    else:
                        fold(total, entry)
                check_entry_widths(total)
                regions.append(total)
        for (s, label) in closing:
            stripe = stripes[s]
            stripe.live[label] = False
            stripe.stats[label] = None
            stripe.free_from[label] = (y + 1) * ROW_KEY
            leave((s, label))

        # next row
        for stripe in stripes:
            stripe.touched = [False] * LABELS
            stripe.prev_labels = stripe.labels
            stripe.prev_disp = stripe.disp

        if probe is not None:
            probe(stripes, y, None, 'row_end')

    overflow = sum(s.overflow for s in stripes)
    return LabelResult(regions, overflow, labeled, max_closing, row_merges, row_closing, row_folds)


# FLOOD FILL CROSS-CHECK
# Plain breadth-first search over the same join graph on the whole map width.
# The seams need no special case because the join rule across them is the same.

def flood_regions(disp, mask, tol):
    height, width = mask.shape
    join_right = np.zeros_like(mask)
    join_right[:, :-1] = mask[:, :-1] & mask[:, 1:] & (np.abs(disp[:, :-1] - disp[:, 1:]) < tol)
    join_down = np.zeros_like(mask)
    join_down[:-1, :] = mask[:-1, :] & mask[1:, :] & (np.abs(disp[:-1, :] - disp[1:, :]) < tol)
    right = join_right.ravel().tolist()
    down = join_down.ravel().tolist()
    cells = mask.ravel().tolist()
    component = [-1] * (height * width)
    count = 0
    for start in np.flatnonzero(mask).tolist():
        if component[start] >= 0:
            continue
        component[start] = count
        stack = [start]
        while stack:
            i = stack.pop()
            if right[i] and component[i + 1] < 0:
                component[i + 1] = count
                stack.append(i + 1)
            if i % width and right[i - 1] and component[i - 1] < 0:
                component[i - 1] = count
                stack.append(i - 1)
            if down[i] and component[i + width] < 0:
                component[i + width] = count
                stack.append(i + width)
            if i >= width and down[i - width] and component[i - width] < 0:
                component[i - width] = count
                stack.append(i - width)
        count += 1
    return np.array(component, dtype=np.int64).reshape(height, width), count


def component_entries(component, count, disp, conf):
    ys, xs = np.nonzero(component >= 0)
    ids = component[ys, xs]
    entries = []
    if count == 0:
        return entries
    n = np.bincount(ids, minlength=count)
    sx = np.bincount(ids, weights=xs, minlength=count)
    sy = np.bincount(ids, weights=ys, minlength=count)
    sd = np.bincount(ids, weights=disp[ys, xs], minlength=count)
    sc = np.bincount(ids, weights=conf[ys, xs], minlength=count)
    big = 1 << 30
    ymin = np.full(count, big)
    ymax = np.full(count, -1)
    xmin = np.full(count, big)
    xmax = np.full(count, -1)
    np.minimum.at(ymin, ids, ys)
    np.maximum.at(ymax, ids, ys)
    np.minimum.at(xmin, ids, xs)
    np.maximum.at(xmax, ids, xs)
    for k in range(count):
        entries.append([int(ymin[k]), int(ymax[k]), int(xmin[k]), int(xmax[k]), int(n[k]),
                        int(round(sx[k])), int(round(sy[k])), int(round(sd[k])), int(round(sc[k]))])
    return entries


def cross_check(result, disp, conf, cfg):
    height = cfg.height
    confident = conf[:height] >= cfg.conf_min
    mask = confident if result.overflow == 0 else result.labeled
    component, count = flood_regions(disp[:height], mask, cfg.join_tol)
    expected = sorted(tuple(e) for e in component_entries(component, count, disp[:height], conf[:height]))
    got = sorted(tuple(e) for e in result.regions)
    if expected != got:
        raise AssertionError(f'labeler and flood fill disagree: {len(got)} against {len(expected)} regions')
    if result.overflow == 0:
        assert result.labeled.sum() == confident.sum()


# DIVIDER

@dataclass(frozen=True)
class Region:
    y_min: int
    y_max: int
    x_min: int
    x_max: int
    count: int
    mean_d: int
    mean_c: int
    centroid_x: int
    centroid_y: int


def divide(entry):
    y_min, y_max, x_min, x_max, count, sum_x, sum_y, sum_d, sum_c = entry
    magnitude = abs(sum_d) // count
    mean_d = -magnitude if sum_d < 0 else magnitude
    return Region(y_min, y_max, x_min, x_max, count, mean_d, sum_c // count, sum_x // count, sum_y // count)


def region_record(r):
    word = r.x_min
    word |= r.x_max << 11
    word |= r.y_min << 22
    word |= r.y_max << 33
    word |= r.count << 44
    word |= (r.mean_d & 0x3FF) << 65
    word |= r.mean_c << 75
    word |= r.centroid_x << 81
    word |= r.centroid_y << 92
    return word


# TRACKER

@dataclass
class Slot:
    valid: bool = False
    x_min: int = 0
    x_max: int = 0
    y_min: int = 0
    y_max: int = 0
    depth: int = 0
    centroid_x: int = 0
    centroid_y: int = 0
    mean_c: int = 0
    count: int = 0
    age: int = 0
    hits: int = 0
    new_track: bool = False

    def take(self, r):
        self.x_min, self.x_max, self.y_min, self.y_max = r.x_min, r.x_max, r.y_min, r.y_max
        self.depth = r.mean_d
        self.centroid_x, self.centroid_y = r.centroid_x, r.centroid_y
        self.mean_c = r.mean_c
        self.count = r.count


class TieError(Exception):
    pass


def overlap(slot, r):
    width = min(slot.x_max, r.x_max) - max(slot.x_min, r.x_min) + 1
    height = min(slot.y_max, r.y_max) - max(slot.y_min, r.y_min) + 1
    return max(0, width) * max(0, height)


def region_key(score, r):
    return (-score, -r.count, r.x_min, r.y_min)


def candidate_key(r):
    return (-r.count, r.x_min, r.y_min)


def best_two(items, key):
    ordered = sorted(items, key=key)
    for a, b in zip(ordered, ordered[1:3]):
        if key(a) == key(b):
            raise TieError(f'tie between regions {a} and {b}')
    return ordered[:2]


class Tracker:
    def __init__(self, num_slots=NUM_SLOTS):
        self.num_slots = num_slots
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(self.num_slots)]
        self.frame_number = 0

    def frame(self, regions, cfg):
        per_slot = [[] for _ in self.slots]
        candidates = []
        for r in regions:
            matched = False
            for i, slot in enumerate(self.slots):
                if not slot.valid:
                    continue
                area = overlap(slot, r)
                if area > 0 and abs(r.mean_d - slot.depth) < cfg.depth_tol:
                    per_slot[i].append((area, r))
                    matched = True
            if not matched and r.count >= cfg.min_size:
                candidates.append(r)

        best = [best_two(items, lambda item: region_key(item[0], item[1])) for items in per_slot]
        candidates = best_two(candidates, candidate_key)

        # frame-end assignment
        order = sorted((i for i in range(self.num_slots) if best[i]), key=lambda i: (-best[i][0][0], i))
        taken = set()
        matched_slots = set()
        for i in order:
            for score, r in best[i]:
                if r not in taken:
                    taken.add(r)
                    slot = self.slots[i]
                    slot.take(r)
                    slot.age = 0
                    slot.hits = min(255, slot.hits + 1)
                    slot.new_track = False
                    matched_slots.add(i)
                    break
        for i, slot in enumerate(self.slots):
            if slot.valid and i not in matched_slots:
                slot.age += 1
                slot.new_track = False
                if slot.age > cfg.max_age:
                    slot.valid = False
        pending = [r for r in candidates if r not in taken]
        for slot in self.slots:
            if not pending:
                break
            if not slot.valid:
                slot.valid = True
                slot.take(pending.pop(0))
                slot.age = 0
                slot.hits = 1
                slot.new_track = True

        # AF pick
        picked = None
        for i, slot in enumerate(self.slots):
            if not slot.valid or slot.age != 0:
                continue
            if picked is None:
                picked = i
                continue
            other = self.slots[picked]
            if (slot.hits, slot.count) > (other.hits, other.count):
                picked = i
        number = self.frame_number & 0xFF
        self.frame_number += 1
        if picked is None:
            return number << 88, None
        s = self.slots[picked]
        word = s.x_min
        word |= s.x_max << 11
        word |= s.y_min << 22
        word |= s.y_max << 33
        word |= (s.depth & 0x3FF) << 44
        word |= s.centroid_x << 54
        word |= s.centroid_y << 65
        word |= s.mean_c << 76
        word |= picked << 82
        word |= 1 << 86
        word |= int(s.new_track) << 87
        word |= number << 88
        return word, picked


# REGISTERS AND FRAMES

@dataclass
class FrameResult:
    af: int
    regions: list
    records: list
    overflow: int
    frame_number: int
    config: Config
    max_closing: int = 0
    picked: int = None
    row_merges: list = field(default_factory=list)
    row_closing: list = field(default_factory=list)
    row_folds: list = field(default_factory=list)

    @property
    def listed(self):
        return min(len(self.records), LIST_RECORDS)


class AfsModel:
    def __init__(self, num_slots=NUM_SLOTS):
        self.tracker = Tracker(num_slots)
        self.alarm_level = 0               # the sensor's alarm pin, kept through resets
        self.reset()

    def reset(self):
        self.registers = {
            ADDR_CONTROL: 0,
            ADDR_MAP_HEIGHT: 1080,
            ADDR_CONF_MIN: 16,
            ADDR_JOIN_TOL: 8,
            ADDR_DEPTH_TOL: 32,
            ADDR_MIN_SIZE: 64,
            ADDR_MAX_AGE: 4,
        }
        self.status = 0
        self.overflow_count = 0
        self.frame_count = 0
        self.list_count = 0
        self.list_bank = 0
        self.list_frame = 0
        self.frame_droop = 0
        self.tracker.reset()

        # An alarm still high when the reset ends is recorded in both records.
        self.droop_window = 0
        if self.alarm_level:
            self.droop()

    def soft_reset(self):
        # slots and the frame number restart, the registers and the droop records stay
        self.tracker.reset()

    # DROOP RECORDS
    # droop() is an alarm seen in one cycle. The window gathers the alarms for
    # the list that becomes readable at the next handshake.
    def droop(self):
        self.status |= STATUS_DROOP_SEEN
        self.droop_window = 1

    def alarm(self, level):
        self.alarm_level = level
        if level:
            self.droop()

    WIDTHS = {
        ADDR_CONTROL: 1,
        ADDR_MAP_HEIGHT: 11,
        ADDR_CONF_MIN: 6,
        ADDR_JOIN_TOL: 10,
        ADDR_DEPTH_TOL: 10,
        ADDR_MIN_SIZE: 21,
        ADDR_MAX_AGE: 4,
    }

    def write(self, addr, data):
        if addr in self.WIDTHS:
            self.registers[addr] = data & ((1 << self.WIDTHS[addr]) - 1)
        elif addr == ADDR_STATUS:
            self.status &= ~data & 0xF
            if self.alarm_level:
                self.droop()
        elif addr == ADDR_OVERFLOW_COUNT:
            self.overflow_count = 0

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr in self.registers:
            return self.registers[addr]
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_OVERFLOW_COUNT:
            return self.overflow_count
        if addr == ADDR_FRAME_COUNT:
            return self.frame_count
        if addr == ADDR_LIST_INFO:
            return (self.list_count | (self.list_bank << 16) | (self.frame_droop * LIST_INFO_FRAME_DROOP)
                    | (self.list_frame << 24))
        return 0

    def config(self):
        r = self.registers
        return Config(r[ADDR_MAP_HEIGHT], r[ADDR_CONF_MIN], r[ADDR_JOIN_TOL], r[ADDR_DEPTH_TOL],
                      r[ADDR_MIN_SIZE], r[ADDR_MAX_AGE])

    def frame(self, disp, conf, check=True, probe=None):
        cfg = self.config()
        result = label_frame(disp, conf, cfg, probe)
        if check:
            cross_check(result, disp, conf, cfg)
        regions = [divide(e) for e in result.regions]
        af, picked = self.tracker.frame(regions, cfg)
        records = sorted(region_record(r) for r in regions)
        if len(set(records)) != len(records):
            raise TieError('two regions give the same record')
        if result.overflow:
            self.status |= STATUS_LABEL_OVERFLOW
        if len(records) > LIST_RECORDS:
            self.status |= STATUS_LIST_OVERFLOW
        self.overflow_count = min(0xFFFF, self.overflow_count + result.overflow)
        return FrameResult(af, regions, records, result.overflow, (af >> 88) & 0xFF, cfg,
                           result.max_closing, picked, result.row_merges, result.row_closing, result.row_folds)

    def accept(self, result):
        self.frame_count = (self.frame_count + 1) & MASK32
        self.list_count = result.listed
        self.list_bank ^= 1
        self.list_frame = result.frame_number
        self.frame_droop = self.droop_window
        self.droop_window = self.alarm_level
