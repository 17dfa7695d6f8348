import math
import random
from collections import defaultdict

from spb_model import (CROSSINGS, HALF_WIDTH, MERGE_RADIAL, RELEASE_DELAY, STATUS_REQUEST,
                       SYNC, TOLERANCE, ZONE_STRIPS, config_word, hit_word)

COSINE = math.cos(math.radians(1.5))
SINE = math.sin(math.radians(1.5))

RESET_LOW = 4                            # rst_n low in cycles 0 to 3
DELAY = 16
EDGE_MARGIN = 64
TRACK_SPACING = 128
X_RANGE = 400

# Tracks are kept only where both tilted strips lie within a quarter strip of
# a strip centre. Rounding both strips by up to half a strip moves eU - eV by
# up to 38, and the cosine constant adds up to 11 at the top of the range, so
# without this a few tracks in a thousand miss TOL 40.
ROUNDING_MARGIN = 0.25


# GEOMETRY
def round_strip(value):
    return math.floor(value + 0.5)


def tilted_strips(y, x):
    return (round_strip(y * COSINE + x * SINE), round_strip(y * COSINE - x * SINE))


def near_centre(value):
    return abs(value - round_strip(value)) <= ROUNDING_MARGIN


def clean(y, x):
    return near_centre(y * COSINE + x * SINE) and near_centre(y * COSINE - x * SINE)


def pick_track(rng, zone, taken, x=None):
    low = ZONE_STRIPS * zone + EDGE_MARGIN
    high = ZONE_STRIPS * (zone + 1) - 1 - EDGE_MARGIN
    while True:
        y = rng.randint(low, high)
        coordinate = rng.randint(-X_RANGE, X_RANGE) if x is None else x
        if any(abs(y - other) < TRACK_SPACING for other in taken):
            continue
        if clean(y, coordinate):
            return y, coordinate


# CROSSING COUNTER
class Timeline:
    """Crossing counter as seen from the ports, unwrapped."""

    def __init__(self):
        self.epochs = []

    def start(self, cycle, counter):
        self.epochs.append((cycle, counter))

    def epoch(self, cycle):
        index = None
        for position, (start, _) in enumerate(self.epochs):
            if start <= cycle:
                index = position
        return index

    def counter(self, cycle):
        index = self.epoch(cycle)
        start, first = self.epochs[index]
        return first + (cycle - start) // 3, (cycle - start) % 3

    def cycle_of(self, counter, phase=0):
        start, first = self.epochs[-1]
        return start + 3 * (counter - first) + phase


# STIMULUS
class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = defaultdict(dict)
        self.junk = defaultdict(dict)
        self.levels = {}
        self.timeline = Timeline()
        self.length = 0
        self.k0 = self.reset(0, RESET_LOW)

    def reset(self, start, cycles):
        self.levels[start] = 0
        self.levels[start + cycles] = 1
        k0 = start + cycles + 2
        self.timeline.start(k0, 0)
        return k0

    def free(self, cycle, plane):
        return plane not in self.words.get(cycle, {})

    def put(self, cycle, plane, word):
        if not self.free(cycle, plane):
            raise ValueError(f"{self.name}: plane {plane} busy in cycle {cycle}")
        self.words[cycle][plane] = word

    def charge(self):
        return self.rng.randint(1, 15)

    def hit(self, cycle, plane, crossing, strip):
        self.put(cycle, plane, hit_word(crossing % CROSSINGS, strip, self.charge()))

    def track(self, cycle, crossing, y, x, planes=(0, 4, 6)):
        u, v = tilted_strips(y, x)
        for plane, strip in zip(planes, (y, u, v)):
            self.hit(cycle, plane, crossing, strip)

    def config(self, cycle, plane, address, value):
        self.put(cycle, plane, config_word(address, value))

    def sync(self, cycle, plane, value):
        self.config(cycle, plane, SYNC, value % CROSSINGS)
        self.timeline.start(cycle + 2, value)

    def status(self, cycle, index, plane=7):
        self.config(cycle, plane, STATUS_REQUEST, index)

    def statuses(self, cycle, indices, spacing=4):
        for position, index in enumerate(indices):
            self.status(cycle + spacing * position, index)
        return cycle + spacing * len(indices)

    def counter(self, cycle):
        return self.timeline.counter(cycle)[0]

    def cycle_of(self, counter, phase=0):
        return self.timeline.cycle_of(counter, phase)

    def release_of(self, crossing, delay=DELAY):
        return self.cycle_of(crossing + delay)

    def stimulus(self):
        cycles = sorted(set(self.words) | set(self.junk) | set(self.levels))
        lines = {}
        level = 0
        for cycle in cycles:
            level = self.levels.get(cycle, level)
            valid = 0
            word = 0
            for plane, value in self.words.get(cycle, {}).items():
                valid |= 1 << plane
                word |= value << (32 * plane)
            for plane, value in self.junk.get(cycle, {}).items():
                word |= value << (32 * plane)
            lines[cycle] = (level, valid, word)
        return lines


# FULL-LOAD SPREAD
EVEN_ZONES = (0, 0, 1, 1, 2, 3)
ODD_ZONES = (0, 1, 2, 2, 3, 3)


class Spread:
    def __init__(self, rng, carry=lambda crossing: True, random_zones=False):
        self.rng = rng
        self.carry = carry
        self.random_zones = random_zones
        self.tracks = {}
        self.schedules = {}

    def zones(self, crossing):
        if self.random_zones:
            return [self.rng.randrange(4) for _ in range(6)]
        return EVEN_ZONES if crossing % 2 == 0 else ODD_ZONES

    def make_tracks(self, key):
        epoch, crossing = key
        if not self.carry(crossing):
            return []
        previous = self.tracks.get((epoch, crossing - 1), [])
        tracks = []
        for zone in self.zones(crossing):
            taken = [y for y, _, other in previous + tracks if other == zone]
            y, x = pick_track(self.rng, zone, taken)
            tracks.append((y, x, zone))
        return tracks

    def positions(self, planes):
        slots = [(plane, phase) for plane in planes for phase in range(3)]
        self.rng.shuffle(slots)
        return slots

    def schedule(self, key):
        if key in self.schedules:
            return self.schedules[key]
        epoch, crossing = key
        tracks = self.make_tracks(key)
        self.tracks[key] = tracks
        late = self.tracks.get((epoch, crossing - 1), [])

        hits = defaultdict(list)
        for (y, _, _), (plane, phase) in zip(tracks, self.positions((0, 2))):
            hits[phase].append((plane, y))
        for (y, _, _), (plane, phase) in zip(late, self.positions((1, 3))):
            hits[phase].append((plane, y))
        strips = [tilted_strips(y, x) for y, x, _ in tracks]
        for (u, _), (plane, phase) in zip(strips, self.positions((4, 5))):
            hits[phase].append((plane, u))
        for (_, v), (plane, phase) in zip(strips, self.positions((6, 7))):
            hits[phase].append((plane, v))
        self.schedules[key] = hits
        return hits

    def emit(self, run, start, end):
        for cycle in range(start, end):
            counter, phase = run.timeline.counter(cycle)
            key = (run.timeline.epoch(cycle), counter)
            for plane, strip in self.schedule(key)[phase]:
                if run.free(cycle, plane):
                    run.hit(cycle, plane, counter, strip)


ALL_COUNTERS = list(range(9))


# WORKLOAD, IDLE, QUARTER
LOADED_CROSSINGS = 400


def loaded_run(name, seed, carry):
    run = Run(name, seed)
    spread = Spread(run.rng, carry=lambda crossing: crossing < LOADED_CROSSINGS and carry(crossing))
    spread.emit(run, run.k0, run.cycle_of(LOADED_CROSSINGS + 1))
    cycle = run.release_of(LOADED_CROSSINGS) + 30
    run.length = run.statuses(cycle, ALL_COUNTERS) + 12
    return run


def workload():
    return loaded_run("workload", 1001, lambda crossing: True)


def quarter():
    return loaded_run("quarter", 1003, lambda crossing: crossing % 4 == 0)


def idle():
    run = Run("idle", 1002)
    cycle = run.k0 + 3000
    run.length = run.statuses(cycle, ALL_COUNTERS + [9, 15]) + 12
    return run


# PAIRING
def pairing():
    run = Run("pairing", 1004)
    rng = run.rng

    # R1: partners in slot 0, horizontal hit in slot 2, crossings back to back
    first = 2
    previous = []
    for step in range(13):
        crossing = first + step
        tracks = []
        if step < 12:
            for _ in range(3):
                y, x = pick_track(rng, 1, [other for other, _ in previous + tracks])
                tracks.append((y, x))
        base = run.cycle_of(crossing)
        own_order = (1, 2, 0)
        for phase in range(3):
            cycle = base + phase
            if tracks:
                y, x = tracks[phase]
                u, v = tilted_strips(y, x)
                run.hit(cycle, 4, crossing, u)
                run.hit(cycle, 6, crossing, v)
                run.hit(cycle, 0, crossing, tracks[own_order[phase]][0])
            if previous:
                run.hit(cycle, 2, crossing, previous[own_order[phase]][0])
        previous = tracks

    # V sign at HW 31, the worked example first
    crossing = 30
    run.config(run.cycle_of(crossing - 4), 3, HALF_WIDTH, 31)
    run.track(run.cycle_of(crossing), crossing, 8000, 1000)
    run.track(run.cycle_of(crossing + 2), crossing + 2, 8600, -1000)
    for offset, y, sign in ((4, 9000, 1), (6, 9400, -1)):
        cycle = run.cycle_of(crossing + offset)
        u, _ = tilted_strips(y, sign * 1000)
        _, v = tilted_strips(y, -sign * 1000)
        run.hit(cycle, 0, crossing + offset, y)
        run.hit(cycle, 4, crossing + offset, u)
        run.hit(cycle, 6, crossing + offset, v)
    run.config(run.release_of(crossing + 6) + 3, 3, HALF_WIDTH, 16)

    # M3: stale read data after a crossing with hits
    crossing = 60
    for group, count in ((crossing, 3), (crossing + 4, 3), (crossing + 5, 1)):
        taken = []
        for phase in range(count):
            y, x = pick_track(rng, 0, taken)
            taken.append(y)
            run.track(run.cycle_of(group, phase), group, y, x)
    y, x = pick_track(rng, 3, [])
    run.track(run.cycle_of(crossing + 1), crossing + 1, y, x)

    # boundary dedupe: close parallel tracks across 0/1, distinct ones across 1/2
    crossing = 70
    run.track(run.cycle_of(crossing), crossing, 4095, 100)
    run.track(run.cycle_of(crossing), crossing, 4096, 100, planes=(2, 5, 7))
    crossing = 75
    run.track(run.cycle_of(crossing), crossing, 8191, 300)
    run.track(run.cycle_of(crossing, 1), crossing, 8192, -300)

    # M5: zone 2 asleep for 4096 crossings, then hits on the aliased tags
    crossing = 90
    run.track(run.cycle_of(crossing), crossing, 10000, 150)
    for offset, plane in ((4096, 0), (4097, 2)):
        run.hit(run.cycle_of(crossing + offset), plane, crossing + offset, 10000)
    cycle = run.statuses(run.release_of(crossing + 4097) + 30, ALL_COUNTERS)
    run.length = cycle + 12
    return run


# GATING
def gating():
    run = Run("gating", 1005)
    rng = run.rng

    # R2: single tracks into idle zone 3, every phase against the gate closing
    cycle = run.cycle_of(4)
    for step in range(36):
        crossing = run.counter(cycle)
        y = 3 * ZONE_STRIPS + 100 + 100 * step
        x = rng.randint(-300, 300)
        u, v = tilted_strips(y, x)
        order = [(0, y), (4, u), (6, v)]
        if step % 3 == 1:
            order = order[1:] + order[:1]
        for position, (plane, strip) in enumerate(order):
            delay = 0 if step % 3 == 0 else position
            run.hit(cycle + delay, plane, crossing, strip)
        cycle += 55 + step

    # R3: tilted hits only reach the upper partition as band copies
    crossing = run.counter(cycle) + 10
    for zone in (1, 2, 3):
        y = ZONE_STRIPS * zone
        u, v = tilted_strips(y, 20)
        tilted_cycle = run.cycle_of(crossing - 2)
        run.hit(tilted_cycle, 4, crossing, u)
        run.hit(tilted_cycle + 1, 6, crossing, v)
        horizontal_cycle = run.cycle_of(crossing + 6, 1)
        run.hit(horizontal_cycle, 0, crossing, y)
        run.hit(horizontal_cycle, 2, crossing, y)
        crossing += 30
    cycle = run.statuses(run.release_of(crossing), ALL_COUNTERS)
    run.length = cycle + 12
    return run


# CAPACITY
def capacity():
    run = Run("capacity", 1006)
    rng = run.rng

    # R4: band copies of zones 0 and 2 arrive before zone 1's own hits
    crossing = 4
    cycle = run.cycle_of(crossing)
    for position, (y, x) in enumerate(((4080, 100), (8200, -100), (6144, 50))):
        u, v = tilted_strips(y, x)
        for plane, strip in zip(range(8), (y, y, y, y, u, u, v, v)):
            run.hit(cycle + position, plane, crossing, strip)
    cycle = run.statuses(run.release_of(crossing) + 25, [4, 5, 6])

    # R6: planes 0 and 1 into zone 0 every cycle, plane 1 behind by a few crossings
    crossing = run.counter(cycle) + 4
    for lag in (2, 3):
        tracks = {}
        previous = []
        for group in range(crossing - lag, crossing + lag):
            taken = []
            for phase in range(3):
                y, x = pick_track(rng, 0, previous + [other for other, _ in taken])
                taken.append((y, x))
                u, v = tilted_strips(y, x)
                run.hit(run.cycle_of(group, phase), 4, group, u)
                run.hit(run.cycle_of(group, phase), 6, group, v)
            tracks[group] = taken
            previous = [other for other, _ in taken]
        for group in range(crossing, crossing + lag):
            for phase in range(3):
                cycle = run.cycle_of(group, phase)
                run.hit(cycle, 0, group, tracks[group][phase][0])
                run.hit(cycle, 1, group - lag, tracks[group - lag][phase][0])
        cycle = run.statuses(run.release_of(crossing + lag) + 25, [4, 5])
        crossing = run.counter(cycle) + 2 * lag + 2

    # R7: two crossings of 24 points, six per partition from a grid of strips
    crossing = run.counter(cycle) + 8
    cycle = run.cycle_of(crossing - 6)
    run.config(cycle, 0, HALF_WIDTH, 31)
    run.config(cycle, 1, TOLERANCE, 120)
    cycle += 3
    for step in range(2):
        per_plane = defaultdict(list)
        for zone in range(4):
            base = ZONE_STRIPS * zone + 1000 + 1500 * step
            u_strips = [base + offset for offset in (0, 12, 36)]
            v_strips = [base + offset for offset in (0, 12, 24)]
            radials = [round_strip((2 * base + total) / (2 * COSINE)) for total in (0, 12, 24, 36, 48, 60)]
            planes = (0, 1, 0 if zone % 2 == 0 else 1, 2, 3, 2 if zone % 2 == 0 else 3)
            for plane, y in zip(planes, radials):
                per_plane[plane].append(y)
            for plane, strips in ((4, u_strips[:2]), (5, u_strips[2:]), (6, v_strips[:2]), (7, v_strips[2:])):
                per_plane[plane].extend(strips)
        for plane, strips in per_plane.items():
            for position, strip in enumerate(strips):
                run.hit(cycle + position, plane, crossing + step, strip)
        cycle += max(len(strips) for strips in per_plane.values())
    restore = run.release_of(crossing + 1) + 1
    run.config(restore, 0, HALF_WIDTH, 16)
    run.config(restore, 1, TOLERANCE, 40)
    cycle = run.statuses(run.release_of(crossing + 1) + 25, [8])

    # M4: the spread with random zones
    first = run.counter(cycle) + 2
    last = first + 60
    spread = Spread(rng, carry=lambda crossing: crossing < last, random_zones=True)
    spread.emit(run, run.cycle_of(first), run.cycle_of(last + 1))
    cycle = run.statuses(run.release_of(last) + 25, [4, 5, 6, 8])
    run.length = cycle + 12
    return run


# FLUSH
def flush():
    run = Run("flush", 1007)

    # forward and backward sync, then a release_delay write, all under load
    run.sync(run.cycle_of(40, 1), 7, 1000)
    run.sync(run.cycle_of(1040, 2), 7, 500)
    run.config(run.cycle_of(540, 1), 7, RELEASE_DELAY, 24)

    # sync and release_delay in one cycle start a single flush
    cycle = run.cycle_of(600)
    run.config(cycle, 5, RELEASE_DELAY, DELAY)
    run.sync(cycle, 7, 2000)

    # boundary tracks stored under one half-width and paired under the other
    run.track(run.cycle_of(2040), 2040, 4100, -1000)
    run.config(run.cycle_of(2045, 1), 7, HALF_WIDTH, 31)
    run.track(run.cycle_of(2058), 2058, 12300, -500)
    run.config(run.cycle_of(2062, 1), 7, HALF_WIDTH, 16)

    last = 2100
    spread = Spread(run.rng, carry=lambda crossing: crossing < last and crossing not in (2040, 2058))
    spread.emit(run, run.k0, run.cycle_of(last + 1))
    cycle = run.statuses(run.release_of(last) + 30, ALL_COUNTERS)
    run.length = cycle + 12
    return run


# RESET
def reset():
    run = Run("reset", 1008)
    rng = run.rng

    # The reset falls in a cycle without points, so the order of compare and
    # drive at the falling edge cannot matter.
    gap = 40
    before = Spread(rng, carry=lambda crossing: crossing != gap)
    low = run.release_of(gap) + 22
    before.emit(run, run.k0, low)
    k0 = run.reset(low, 5)

    # k0 - 1 is ignored and k0 is the first accepted cycle
    y, x = pick_track(rng, 3, [])
    run.track(k0 - 1, 0, y, x)
    run.put(k0 - 1, 5, 0x3ABC0001)
    y, x = pick_track(rng, 2, [])
    run.track(k0, 0, y, x)
    run.put(k0, 5, 0x3ABC0002)

    last = 60
    after = Spread(rng, carry=lambda crossing: 2 <= crossing < last)
    after.emit(run, k0 + 1, run.cycle_of(last + 1))
    cycle = run.statuses(run.release_of(last) + 30, ALL_COUNTERS)
    run.length = cycle + 12
    return run


# EDGES
def edges():
    run = Run("edges", 1009)
    rng = run.rng

    # crossing numbers wrap from 4095 to 0 under load
    run.sync(run.k0 + 3, 0, 4080)
    first = run.counter(run.k0 + 5 + 30) + 1
    spread = Spread(rng, carry=lambda crossing: crossing < 4110)
    spread.emit(run, run.cycle_of(first), run.cycle_of(4111))

    # link skew: D - 6 crossings late is accepted, D - 5 is late
    crossing = 4130
    for lag in (DELAY - 6, DELAY - 5):
        y, x = pick_track(rng, 1, [])
        u, v = tilted_strips(y, x)
        run.hit(run.cycle_of(crossing), 4, crossing, u)
        run.hit(run.cycle_of(crossing), 6, crossing, v)
        run.hit(run.cycle_of(crossing + lag), 0, crossing, y)
        crossing += 1

    # early edge: offset 127 is accepted, 128 is early
    crossing = 4300
    for plane, lead in ((0, 127 - DELAY), (2, 128 - DELAY)):
        y, x = pick_track(rng, 2, [])
        u, v = tilted_strips(y, x)
        run.hit(run.cycle_of(crossing), 4, crossing, u)
        run.hit(run.cycle_of(crossing), 6, crossing, v)
        run.hit(run.cycle_of(crossing - lead), plane, crossing, y)
        crossing += 1

    # offsets 2047 (early) and 2048 (late)
    cycle = run.cycle_of(4400)
    for plane, offset in ((0, 2047), (1, 2048)):
        run.hit(cycle, plane, run.counter(cycle) - DELAY + offset, 1000)

    # reserved kinds, and a word whose valid is low
    cycle = run.cycle_of(4410)
    run.put(cycle, 2, 0x0ABCDEF0)
    run.put(cycle, 5, 0xC1234567)
    run.junk[cycle + 1][3] = 0x7FFFFFFF

    # Band edges at 37 and 36 strips are seen through full tilted rows. The
    # first read comes one cycle before the drops count, the second just after.
    for crossing, (full_zone, inside, outside), wait in ((4420, (1, 4059, 4058), 4),
                                                          (4430, (0, 4132, 4133), 5)):
        for phase, strip in enumerate((400, 1400, 2400)):
            cycle = run.cycle_of(crossing, phase)
            run.hit(cycle, 4, crossing, ZONE_STRIPS * full_zone + strip)
            run.hit(cycle, 6, crossing, ZONE_STRIPS * full_zone + strip)
        cycle = run.cycle_of(crossing + 1)
        run.hit(cycle, 4, crossing, inside)
        run.hit(cycle, 5, crossing, outside)
        run.hit(cycle, 6, crossing, inside)
        run.hit(cycle, 7, crossing, outside)
        run.status(cycle + wait, 6)

    cycle = run.statuses(run.cycle_of(4440), [0, 1, 2, 5, 6])
    run.length = cycle + 12
    return run


# STATUS
def status():
    run = Run("status", 1010)
    rng = run.rng

    # several configuration words in one cycle, the highest plane wins
    cycle = run.cycle_of(3)
    run.config(cycle, 1, HALF_WIDTH, 5)
    run.config(cycle, 6, HALF_WIDTH, 31)
    run.config(cycle, 0, MERGE_RADIAL, 5)
    run.config(cycle, 3, MERGE_RADIAL, 0)
    run.status(cycle + 1, 1, plane=3)
    run.status(cycle + 1, 2, plane=5)
    crossing = 6
    y, x = pick_track(rng, 2, [], x=1000)
    run.track(run.cycle_of(crossing), crossing, y, x)
    y, x = pick_track(rng, 1, [], x=200)
    run.track(run.cycle_of(crossing, 1), crossing, y, x)
    run.track(run.cycle_of(crossing, 1), crossing, y + 1, x, planes=(2, 5, 7))

    cycle = run.cycle_of(30)
    run.config(cycle, 2, HALF_WIDTH, 31)
    run.config(cycle, 5, HALF_WIDTH, 4)
    crossing = 33
    y, x = pick_track(rng, 2, [], x=1000)
    run.track(run.cycle_of(crossing), crossing, y, x)
    y, x = pick_track(rng, 3, [], x=100)
    run.track(run.cycle_of(crossing, 1), crossing, y, x)
    cycle = run.cycle_of(60)
    run.config(cycle, 0, HALF_WIDTH, 16)
    run.config(cycle, 1, MERGE_RADIAL, 2)

    # requests under sustained full load, then one replaced while waiting
    run.status(run.cycle_of(95, 1), 1)
    run.status(run.cycle_of(121, 1), 3)
    run.status(run.cycle_of(122), 0)
    spread = Spread(rng, carry=lambda crossing: 70 <= crossing < 135)
    spread.emit(run, run.cycle_of(70), run.cycle_of(136))

    # light load: a free lane beside three points, then after four
    for crossing, zones in ((150, (0, 0, 0)), (160, (0, 0, 1, 1))):
        taken = []
        for position, zone in enumerate(zones):
            y, x = pick_track(rng, zone, taken)
            taken.append(y)
            planes = (0, 4, 6) if position < 3 else (2, 5, 7)
            run.track(run.cycle_of(crossing, position % 3), crossing, y, x, planes=planes)
        run.status(run.release_of(crossing) + 17, 5)

    # each crossing keeps the tolerance of its own release
    run.config(run.cycle_of(170), 0, TOLERANCE, 255)
    for crossing in (180, 181, 190):
        y, _ = pick_track(rng, 1, [], x=100)
        u, _ = tilted_strips(y, 100)
        _, v = tilted_strips(y, 250)
        cycle = run.cycle_of(crossing)
        run.hit(cycle, 0, crossing, y)
        run.hit(cycle, 4, crossing, u)
        run.hit(cycle, 6, crossing, v)
    run.config(run.release_of(180) - 1, 0, TOLERANCE, 40)
    run.config(run.release_of(190) - 2, 0, TOLERANCE, 255)
    run.config(run.release_of(190) + 1, 0, TOLERANCE, 40)

    # a drop counts from three cycles after its check cycle
    cycle = run.release_of(190) + 30
    run.put(cycle, 1, 0x01234567)
    run.status(cycle + 1, 0)
    run.put(cycle + 10, 1, 0xF0000000)
    run.status(cycle + 12, 0)

    cycle = run.statuses(cycle + 20, ALL_COUNTERS)
    run.length = cycle + 12
    return run


RUNS = {
    "workload": workload,
    "idle": idle,
    "quarter": quarter,
    "pairing": pairing,
    "gating": gating,
    "capacity": capacity,
    "flush": flush,
    "reset": reset,
    "edges": edges,
    "status": status,
}
