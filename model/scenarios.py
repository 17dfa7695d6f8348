import math
import random
from collections import defaultdict

from spb_model import (CROSSINGS, HALF_WIDTH, MERGE_RADIAL, MERGE_X, RELEASE_DELAY,
                       STATUS_REQUEST, SYNC, TOLERANCE, ZONE_STRIPS, Entry, Hit, Partition, Snapshot,
                       close, config_word, difference, estimate_u, estimate_v, filter_targets,
                       hit_word, pair_hit, scaled_strip, zone_of)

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
        self.busy_resets = set()                 # rst_n may fall on these cycles with points out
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
ROWS = 128


# A zone with two tracks in a crossing puts them on both planes of each pair,
# and the single tracks swap planes every 128 crossings, so every plane of
# every partition writes every row within 256 crossings. A periodic spread
# repeats its tracks every 128 crossings, so a count left behind in a row
# pairs with the same tracks again and shows on the lanes.
class Spread:
    def __init__(self, rng, carry=lambda crossing: True, random_zones=False, periodic=False):
        self.rng = rng
        self.carry = carry
        self.random_zones = random_zones
        self.periodic = periodic
        self.tracks = {}
        self.schedules = {}
        if periodic:
            self.make_rows()

    def zones(self, crossing):
        if self.random_zones:
            return [self.rng.randrange(4) for _ in range(6)]
        return EVEN_ZONES if crossing % 2 == 0 else ODD_ZONES

    def pick(self, crossing, neighbours):
        tracks = []
        for zone in self.zones(crossing):
            taken = [y for y, _, other in neighbours + tracks if other == zone]
            y, x = pick_track(self.rng, zone, taken)
            tracks.append((y, x, zone))
        return tracks

    def make_rows(self):
        self.rows = {}
        for row in range(ROWS):
            neighbours = self.rows.get(row - 1, [])
            if row == ROWS - 1:
                neighbours = neighbours + self.rows[0]
            self.rows[row] = self.pick(row, neighbours)

    def make_tracks(self, key):
        epoch, crossing = key
        if not self.carry(crossing):
            return []
        if self.periodic:
            return self.rows[crossing % ROWS]
        return self.pick(crossing, self.tracks.get((epoch, crossing - 1), []))

    def planes(self, tracks, pair, crossing):
        if self.random_zones:
            chosen = [pair[index // 3] for index in range(len(tracks))]
            self.rng.shuffle(chosen)
            return chosen
        first = (crossing // ROWS) % 2
        seen = defaultdict(int)
        single = 0
        chosen = []
        for _, _, zone in tracks:
            count = sum(1 for _, _, other in tracks if other == zone)
            if count == 2:
                chosen.append(pair[seen[zone]])
                seen[zone] += 1
            else:
                chosen.append(pair[(first + single) % 2])
                single += 1
        return chosen

    def positions(self, planes):
        free = {plane: [0, 1, 2] for plane in set(planes)}
        for phases in free.values():
            self.rng.shuffle(phases)
        return [(plane, free[plane].pop()) for plane in planes]

    def schedule(self, key):
        if key in self.schedules:
            return self.schedules[key]
        epoch, crossing = key
        tracks = self.make_tracks(key)
        self.tracks[key] = tracks
        late = self.tracks.get((epoch, crossing - 1), [])

        hits = defaultdict(list)
        strips = [tilted_strips(y, x) for y, x, _ in tracks]
        groups = (
            (tracks, (0, 2), [y for y, _, _ in tracks], crossing),
            (late, (1, 3), [y for y, _, _ in late], crossing - 1),
            (tracks, (4, 5), [u for u, _ in strips], crossing),
            (tracks, (6, 7), [v for _, v in strips], crossing),
        )
        for owners, pair, values, assigned in groups:
            planes = self.planes(owners, pair, assigned)
            for strip, (plane, phase) in zip(values, self.positions(planes)):
                hits[phase].append((plane, strip))
        self.schedules[key] = hits
        return hits

    def emit(self, run, start, end, lead=0):
        for cycle in range(start, end):
            counter, phase = run.timeline.counter(cycle)
            key = (run.timeline.epoch(cycle), counter + lead)
            for plane, strip in self.schedule(key)[phase]:
                if run.free(cycle, plane):
                    run.hit(cycle, plane, counter + lead, strip)


ALL_COUNTERS = list(range(9))


# WORKLOAD, IDLE, QUARTER
LOADED_CROSSINGS = 400


def loaded_run(name, seed, carry):
    run = Run(name, seed)
    spread = Spread(run.rng, carry=lambda crossing: crossing < LOADED_CROSSINGS and carry(crossing),
                    periodic=True)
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

    crossing = run.counter(cycle) + 4
    crossing = merge_edges(run, crossing)
    crossing = boundary_edges(run, crossing)
    crossing = ties(run, crossing)
    crossing = merge_positions(run, crossing + 16)
    crossing = window_edges(run, crossing)

    # tilted hits of crossing c never pair with horizontal hits of c + 2
    for zone in range(4):
        y, x = pick_track(rng, zone, [])
        planes = (0, 4, 6) if zone < 3 else (1, 5, 7)
        run.track(run.cycle_of(crossing, zone % 3), crossing, y, x, planes=planes)
        run.hit(run.cycle_of(crossing + 2, zone % 3), 2 + zone // 3, crossing + 2, y)
    crossing += 3
    cycle = run.statuses(run.release_of(crossing) + 30, ALL_COUNTERS)
    run.length = cycle + 12
    return run


# MERGE AND TIE CASES
# The model is used here only to measure the distances between the points of
# a case, so that MR and MX can be written to exactly those distances or one
# below. The strips still come from the track geometry alone.
def sent_points(hits, crossing, snapshot):
    """Points each partition sends for hits given as (plane, strip) in arrival order."""
    partitions = [Partition(zone) for zone in range(4)]
    for plane, strip in hits:
        for zone, band in filter_targets(plane, strip):
            partitions[zone].port({plane: Hit(plane, band, crossing, strip, 1)})
    return [partition.release(crossing, snapshot) for partition in partitions]


def settle(run, crossing, hits, merge_radial, merge_x):
    """Hits given as (plane, strip) go out in order from phase 1 of the crossing on."""
    cycle = run.cycle_of(crossing, 1)
    used = set()
    for plane, strip in hits:
        while plane in used or not run.free(cycle, plane):
            cycle += 1
            used = set()
        used.add(plane)
        run.hit(cycle, plane, crossing, strip)
    write = run.release_of(crossing) - 3
    run.config(write, 0, MERGE_RADIAL, merge_radial)
    run.config(write, 1, MERGE_X, merge_x)


def track_hits(track, planes):
    y, x = track
    return list(zip(planes, (y,) + tilted_strips(y, x)))


# Each partition and boundary keeps one MR and one MX for its three cases, so
# a set bit of either shows in the case exactly at the limits and a clear bit
# in the case one strip beyond them. Point x moves in steps of about 19
# strips, so the limits are taken where the samples reach both x and x + 1.
NO_MERGE = Snapshot(16, 40, 0, 0)
DEFAULT_SNAPSHOT = Snapshot(16, 40, 2, 40)
SAMPLES = 400


def choose_limits(samples):
    """MR and MX reached exactly, with x + 1 and radial + 1 reached as well."""
    found = {(radial, x) for radial, x, _ in samples}
    usable = [(radial, x) for radial, x in found
              if (radial, x + 1) in found and any(other == radial + 1 and spread <= x
                                                  for other, spread in found)]
    if not usable:
        raise ValueError("no pair of cases one strip apart")
    return max(usable, key=lambda limits: (limits[1], limits[0]))


def pick_case(samples, kind, limits):
    merge_radial, merge_x = limits
    for radial, x, hits in samples:
        if kind == "merged" and (radial, x) == limits:
            return hits
        if kind == "radial" and radial == merge_radial + 1 and x <= merge_x:
            return hits
        if kind == "sideways" and radial == merge_radial and x == merge_x + 1:
            return hits
    return None


def merge_edges(run, crossing):
    """Two tracks of one partition at exactly MR and MX apart, or one strip more."""
    rng = run.rng
    cases = []
    for zone, (radial_step, x_step) in enumerate(((1, 20), (2, 45), (5, 90), (10, 170))):
        samples = []
        while len(samples) < SAMPLES:
            y, x = pick_track(rng, zone, [], x=rng.randint(-250, -150))
            second = (y + radial_step + rng.randint(0, 1), x + x_step + rng.randint(-6, 6))
            hits = track_hits((y, x), (0, 4, 6)) + track_hits(second, (2, 5, 7))
            points = sent_points(hits, crossing, NO_MERGE)[zone]
            if len(points) == 2 and points[0].radial == y:
                samples.append((points[1].radial - y, abs(points[0].x - points[1].x), hits))
        limits = choose_limits(samples)
        for kind in ("merged", "radial", "sideways"):
            cases.append((pick_case(samples, kind, limits), limits))

    # one partition per crossing, so no case sees another in its candidate bank
    for hits, limits in cases:
        settle(run, crossing, hits, *limits)
        crossing += 2
    return crossing


def boundary_sample(rng, boundary, x_step, fillers, crossing):
    edge = ZONE_STRIPS * boundary
    while True:
        x = rng.randint(-200, 100)
        low = (edge - 1 - rng.randint(0, 2), x)
        high = (edge + rng.randint(0, 3), x + x_step + rng.randint(-6, 6))
        hits = []
        for track in fillers:
            hits += track_hits(track, (0, 4, 6))
        hits += track_hits(low, (0, 4, 6)) + track_hits(high, (2, 5, 7))
        sent = sent_points(hits, crossing, NO_MERGE)
        upper = [point for point in sent[boundary] if point.radial == high[0]]
        lower = [point for point in sent[boundary - 1] if point.radial == low[0]]
        if len(upper) == 1 and len(lower) == 1:
            return upper[0].radial - lower[0].radial, abs(upper[0].x - lower[0].x), hits, sent, upper[0]


def boundary_edges(run, crossing):
    """Near duplicates across each boundary, at exactly MR and MX or one strip more."""
    rng = run.rng
    cases = (("merged", 0, 0), ("radial", 1, 0), ("sideways", 0, 1),
             ("merged", 2, 0), ("merged", 0, 2), ("merged", 1, 1))
    for boundary, x_step in ((1, 12), (2, 60), (3, 130)):
        edge = ZONE_STRIPS * boundary
        samples = [boundary_sample(rng, boundary, x_step, [], crossing) for _ in range(SAMPLES)]
        limits = choose_limits([sample[:3] for sample in samples])
        for kind, below, above in cases:
            fillers = []
            for zone, count in ((boundary - 1, below), (boundary, above)):
                taken = []
                for _ in range(count):
                    y, filler_x = pick_track(rng, zone, taken)
                    while abs(y - edge) < 600 or abs(y - edge + ZONE_STRIPS) < 600:
                        y, filler_x = pick_track(rng, zone, taken)
                    taken.append(y)
                    fillers.append((y, filler_x))
            pool = samples
            while True:
                if fillers:
                    pool = [boundary_sample(rng, boundary, x_step, fillers, crossing) for _ in range(40)]
                chosen = [sample for sample in pool if pick_case([sample[:3]], kind, limits)]
                if chosen:
                    break
            _, _, hits, sent, upper = chosen[0]
            settle(run, crossing, hits, *limits)
            final = Snapshot(16, 40, *limits)
            dropped = any(close(other, upper, final) for other in sent[boundary - 1])
            if dropped != (kind == "merged"):
                raise ValueError(f"boundary case {kind} at {boundary} misses its edge")
            crossing += 2
    return crossing


TIE_WIDTH = 31
TIE_TOLERANCE = 120


def spreads(horizontal, u_strips, v_strips):
    limit = 16 * TIE_WIDTH
    table = {}
    for i, u in enumerate(u_strips):
        for j, v in enumerate(v_strips):
            d_u = difference(horizontal, u)
            d_v = difference(horizontal, v)
            if abs(d_u) <= limit and abs(d_v) <= limit:
                spread = abs(estimate_u(d_u) - estimate_v(d_v))
                if spread <= TIE_TOLERANCE:
                    table[(i, j)] = spread
    return table


# Several tracks cross one horizontal strip here, so the tilted strips are
# drawn straight from the strips around it.
def tie_case(rng, horizontal, kind):
    centre = round_strip(horizontal * COSINE)
    near = list(range(centre - 25, centre + 26))
    while True:
        u_strips = [rng.choice(near) for _ in range(3)]
        v_strips = [rng.choice(near) for _ in range(3)]
        if kind == "lowest_i":
            u_strips[2] = u_strips[0]
        if kind == "lowest_j":
            v_strips[1] = v_strips[0]
        table = spreads(horizontal, u_strips, v_strips)
        if len(table) < 4:
            continue
        least = min(table.values())
        best = sorted(pair for pair, spread in table.items() if spread == least)
        if kind == "smallest" and len(best) == 1 and best[0][0] > 0 and best[0][1] > 0:
            return u_strips, v_strips
        if kind == "u_major" and len(best) == 2 and best[0][0] < best[1][0] and best[0][1] > best[1][1]:
            return u_strips, v_strips
        distinct = len(set(u_strips)) + len(set(v_strips))
        if kind in ("lowest_i", "lowest_j") and len(best) == 2 and distinct == 5:
            return u_strips, v_strips


def ties(run, crossing):
    """Several agreeing pairs for one horizontal hit, on both lanes of every partition."""
    rng = run.rng
    run.config(run.release_of(crossing) - 3, 2, HALF_WIDTH, TIE_WIDTH)
    run.config(run.release_of(crossing) - 3, 3, TOLERANCE, TIE_TOLERANCE)
    kinds = ("smallest", "u_major", "lowest_i", "lowest_j")
    for kind in kinds:
        for lane in range(2):
            for zones in ((0, 2), (1, 3)):
                cycle = run.cycle_of(crossing)
                u_planes = [(cycle + phase, plane) for phase in range(3) for plane in (4, 5)]
                v_planes = [(hit_cycle, plane + 2) for hit_cycle, plane in u_planes]
                for position, zone in enumerate(zones):
                    y = ZONE_STRIPS * zone + rng.randint(EDGE_MARGIN, ZONE_STRIPS - 1 - EDGE_MARGIN)
                    u_strips, v_strips = tie_case(rng, y, kind)
                    run.hit(cycle + 1 + position, 2 * lane, crossing, y)
                    for strips, places in ((u_strips, u_planes), (v_strips, v_planes)):
                        charges = rng.sample(range(1, 16), 3)
                        for strip, (hit_cycle, plane), charge in zip(strips, places[3 * position:], charges):
                            run.put(hit_cycle, plane, hit_word(crossing, strip, charge))
                crossing += 1
    run.config(run.release_of(crossing) - 3, 2, HALF_WIDTH, 16)
    run.config(run.release_of(crossing) - 3, 3, TOLERANCE, 40)
    return crossing + 1


# MERGE POSITIONS
# Every pair of merge positions (earlier, later) in every partition, each
# with its own MR and MX: the later radial one beyond MR above the earlier
# one, or one beyond MR below it, exactly MR and MX, and x one beyond MX. In
# the first two the lower radial has bit 1 clear, so that bit forced high
# brings the pair within MR. One zone per crossing keeps every case out of
# the others' candidate banks.
POSITION_KINDS = ("above", "below", "merged", "sideways")
FILLER_DISTANCE = 300


def position_case(rng, zone, earlier, later, kind, crossing):
    """Hits as (phase, plane, strip) and the MR and MX of one case."""
    while True:
        y, x = pick_track(rng, zone, [])
        if kind in ("above", "below"):
            merge_radial = rng.randint(0, 15)
            low = y - (y & 2)
            high = low + merge_radial + 1
            y, second_y = (low, high) if kind == "above" else (high, low)
        else:
            merge_radial = rng.randint(1, 15)
            distance = merge_radial if kind == "merged" else rng.randint(1, merge_radial)
            second_y = y + rng.choice((-1, 1)) * distance
        second_x = x + rng.randint(-60, 60)
        if not (clean(y, x) and clean(second_y, second_x)):
            continue
        if zone_of(y) != zone or zone_of(second_y) != zone:
            continue

        # horizontal hits by lane, fillers in the slots the case leaves free
        tracks = {earlier: (y, x), later: (second_y, second_x)}
        lanes = {0: [], 1: []}
        for position in range(6):
            lane, slot = divmod(position, 3)
            if position in tracks:
                lanes[lane].append(tracks[position][0])
            elif any(other // 3 == lane and other % 3 > slot for other in tracks):
                filler = y
                while abs(filler - y) < FILLER_DISTANCE or abs(filler - second_y) < FILLER_DISTANCE:
                    filler = rng.randint(ZONE_STRIPS * zone + EDGE_MARGIN, ZONE_STRIPS * (zone + 1) - 1 - EDGE_MARGIN)
                lanes[lane].append(filler)

        hits = []
        for lane, plane in ((0, 0), (1, 2)):
            for phase, strip in enumerate(lanes[lane]):
                hits.append((phase, plane, strip))
        for (track_y, track_x), (u_plane, v_plane) in (((y, x), (4, 6)), ((second_y, second_x), (5, 7))):
            u, v = tilted_strips(track_y, track_x)
            hits += [(0, u_plane, u), (0, v_plane, v)]

        ordered = sorted(hits, key=lambda hit: (hit[0], hit[1]))
        points = sent_points([(plane, strip) for _, plane, strip in ordered], crossing, NO_MERGE)[zone]
        by_radial = {point.radial: point for point in points}
        if len(points) != 2 or set(by_radial) != {y, second_y}:
            continue
        spread = abs(by_radial[y].x - by_radial[second_y].x)
        if kind in ("above", "below"):
            merge_x = min(255, spread + rng.randint(0, 40))
        elif kind == "merged":
            merge_x = spread
        else:
            merge_x = spread - 1
        if merge_x < 0 or merge_x > 255:
            continue
        final = Snapshot(16, 40, merge_radial, merge_x)
        if close(by_radial[y], by_radial[second_y], final) != (kind == "merged"):
            raise ValueError(f"merge position case {kind} misses its edge")
        return hits, merge_radial, merge_x


def merge_positions(run, crossing):
    rng = run.rng
    cases = [(earlier, later, kind) for earlier in range(6) for later in range(earlier + 1, 6)
             for kind in POSITION_KINDS]
    for round_index in range(4):
        for position, (earlier, later, kind) in enumerate(cases):
            zone = (round_index + position) % 4
            hits, merge_radial, merge_x = position_case(rng, zone, earlier, later, kind, crossing)
            for phase, plane, strip in hits:
                run.hit(run.cycle_of(crossing, phase), plane, crossing, strip)
            write = run.release_of(crossing) - 3
            run.config(write, 1, MERGE_RADIAL, merge_radial)
            run.config(write, 3, MERGE_X, merge_x)
            crossing += 1
    write = run.release_of(crossing) - 3
    run.config(write, 1, MERGE_RADIAL, 2)
    run.config(write, 3, MERGE_X, 40)
    return crossing + 20


# WINDOW AND TOLERANCE EDGES
# One U and one V hit under test, each in an entry position of its own, with
# far tilted hits in the other positions. A window case puts one of them
# exactly 16 HW from the scaled strip, or one sixteenth beyond with the
# partner just inside, so a window one step wider would give the point. A
# tolerance case sets TOL to the pair's spread, or one below it.
WINDOW_KINDS = ("edge_u", "edge_v", "beyond_u", "beyond_v", "tolerance", "below_tolerance")
FAR_TILTED = 200
BAND_REACH = 40


def inside_strip(scaled, target, half_width):
    """Tilted strip whose difference is inside the window and nearest target."""
    centre = (scaled + target) // 16
    inside = [strip for strip in range(centre - 2, centre + 3) if abs(16 * strip - scaled) <= 16 * half_width]
    return min(inside, key=lambda strip: abs(16 * strip - scaled - target))


def window_case(rng, zone, kind):
    """Horizontal, U and V strips with the HW and TOL of one case."""
    if kind in ("tolerance", "below_tolerance"):
        while True:
            y, x = pick_track(rng, zone, [])
            u, _ = tilted_strips(y, x)
            _, v = tilted_strips(y, x + rng.randint(-100, 100))
            d_u = difference(y, u)
            d_v = difference(y, v)
            if max(abs(d_u), abs(d_v)) > 16 * TIE_WIDTH:
                continue
            spread = abs(estimate_u(d_u) - estimate_v(d_v))
            tolerance = spread if kind == "tolerance" else spread - 1
            if 0 <= tolerance <= 255:
                return y, u, v, TIE_WIDTH, tolerance

    half_width = rng.randint(1, 31)
    sign = rng.choice((-1, 1))
    offset = sign * (16 * half_width + (1 if kind.startswith("beyond") else 0))
    while True:
        y = rng.randint(ZONE_STRIPS * zone + EDGE_MARGIN, ZONE_STRIPS * (zone + 1) - 1 - EDGE_MARGIN)
        scaled = scaled_strip(y)
        if (scaled + offset) % 16 == 0:
            break
    edge = (scaled + offset) // 16
    partner = inside_strip(scaled, -offset, half_width)
    u, v = (edge, partner) if kind.endswith("_u") else (partner, edge)
    return y, u, v, half_width, 40


def window_edges(run, crossing):
    rng = run.rng
    cases = [(kind, lane, position) for kind in WINDOW_KINDS for lane in range(2) for position in range(3)]
    for round_index in range(4):
        for index, (kind, lane, position) in enumerate(cases):
            zone = (round_index + index) % 4
            y, u, v, half_width, tolerance = window_case(rng, zone, kind)
            strips = {4: [], 6: []}
            for plane, strip, place in ((4, u, position), (6, v, (position + round_index) % 3)):
                for slot in range(3):
                    if slot == place:
                        strips[plane].append(strip)
                        continue
                    far = strip + rng.choice((-1, 1)) * rng.randint(FAR_TILTED, 2 * FAR_TILTED)
                    if zone_of(far) != zone or zone_of(far - BAND_REACH) != zone or zone_of(far + BAND_REACH) != zone:
                        far = strip - (far - strip)
                    strips[plane].append(far)

            entries_u = [Entry(strip, 1, crossing) for strip in strips[4]]
            entries_v = [Entry(strip, 1, crossing) for strip in strips[6]]
            found = pair_hit(y, entries_u, entries_v, half_width, tolerance)
            wider = pair_hit(y, entries_u, entries_v, half_width + 1, tolerance + 1)
            if (found is not None) != (kind in ("edge_u", "edge_v", "tolerance")) or wider is None:
                raise ValueError(f"window case {kind} misses its edge")

            for plane, values in strips.items():
                for phase, strip in enumerate(values):
                    run.hit(run.cycle_of(crossing, phase), plane, crossing, strip)
            run.hit(run.cycle_of(crossing, 1), 2 * lane, crossing, y)
            write = run.release_of(crossing) - 3
            run.config(write, 1, HALF_WIDTH, half_width)
            run.config(write, 3, TOLERANCE, tolerance)
            crossing += 1
    write = run.release_of(crossing) - 3
    run.config(write, 1, HALF_WIDTH, 16)
    run.config(write, 3, TOLERANCE, 40)
    return crossing + 20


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

    # every plane opens every idle partition alone, the rest of its track follows
    cycle = run.release_of(crossing)
    for step in range(8):
        crossing = run.counter(cycle)
        for zone in range(4):
            first = (step + 2 * zone) % 8
            planes = [first if first < 4 else step % 4,
                      first if first in (4, 5) else 4 + step % 2,
                      first if first >= 6 else 6 + step % 2]
            y, x = pick_track(rng, zone, [])
            for plane, strip in zip(planes, (y,) + tilted_strips(y, x)):
                later = 0 if plane == first else 3 + 3 * zone
                run.hit(cycle + later, plane, crossing, strip)
        cycle += 80

    # A lone hit that a partition failed to clock in would still sit in its
    # port register when a flush comes, and be counted under counter 7.
    for step in range(8):
        for zone in range(4):
            plane = (step + 2 * zone) % 8
            y, _ = pick_track(rng, zone, [])
            run.hit(cycle, plane, run.counter(cycle), y)
        run.sync(cycle + 8, step, run.counter(cycle + 8) + 1)
        cycle += 60
    cycle = lone_band_slots(run, run.counter(cycle) + 2)
    cycle = run.statuses(cycle, ALL_COUNTERS)
    run.length = cycle + 12
    return run


# A partition whose crossing holds nothing but band copies, each alone in
# slot 2 of its tilted row, while the rest of the partition is idle. The next
# crossing brings the horizontal and own tilted hits of the two tracks, whose
# points need those band copies from the previous crossing's set. Partitions
# 0 and 2 take band copies from above in a crossing of row 0, partitions 1
# and 3 in row 0 again 128 crossings later, partition 3 from below.
def band_track(rng, zone, family):
    """Track (y, x) near a boundary whose family hit is a band copy into zone."""
    from_above = zone < 3
    edge = ZONE_STRIPS * (zone + 1 if from_above else zone)
    while True:
        y = edge - rng.randint(1, 6) if from_above else edge + rng.randint(0, 5)
        x = rng.choice((-1, 1)) * rng.randint(40, 400)
        strips = tilted_strips(y, x)
        band = strips[family]
        inside = edge <= band < edge + 37 if from_above else edge - 37 <= band < edge
        if inside and zone_of(strips[1 - family]) == zone and clean(y, x):
            return y, x


def lone_band_point(zone, tracks, crossing):
    """Radials of the points partition zone gives for the next crossing."""
    partition = Partition(zone)
    for (y, x), family in tracks:
        strips = tilted_strips(y, x)
        plane = 4 + 2 * family
        partition.port({plane: Hit(plane, True, crossing, strips[family], 1)})
    partition.release(crossing, DEFAULT_SNAPSHOT)
    for (y, x), family in tracks:
        strips = tilted_strips(y, x)
        own = 6 - 2 * family
        partition.port({0: Hit(0, False, crossing + 1, y, 1), own: Hit(own, False, crossing + 1, strips[1 - family], 1)})
    return sorted(point.radial for point in partition.release(crossing + 1, DEFAULT_SNAPSHOT))


def lone_band_slots(run, counter):
    rng = run.rng
    crossing = counter + ROWS - counter % ROWS
    for zones in ((0, 2), (1, 3)):
        for zone in zones:
            while True:
                tracks = [(band_track(rng, zone, family), family) for family in (0, 1)]
                if lone_band_point(zone, tracks, crossing) == sorted(y for (y, _), _ in tracks):
                    break
            upper = zone >= 2
            for phase, ((y, x), family) in enumerate(tracks):
                strips = tilted_strips(y, x)
                run.hit(run.cycle_of(crossing, phase), 4 + 2 * family + upper, crossing, strips[family])
                run.hit(run.cycle_of(crossing + 1, phase), 2 * upper, crossing + 1, y)
                run.hit(run.cycle_of(crossing + 1, phase), 6 - 2 * family + upper, crossing + 1, strips[1 - family])
        crossing += ROWS
    return run.release_of(crossing - ROWS + 1) + 30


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

    # R7: two crossings of 24 points, six per partition from a grid of strips,
    # then crossings whose six points per zone come from a few zones alone
    crossing = run.counter(cycle) + 8
    cycle = run.cycle_of(crossing - 6)
    run.config(cycle, 0, HALF_WIDTH, 31)
    run.config(cycle, 1, TOLERANCE, 120)
    cycle += 3
    zone_sets = ((0, 1, 2, 3), (0, 1, 2, 3), (3,), (0,), (1,), (2,), (1, 3), (0, 2))
    for step, zones in enumerate(zone_sets):
        per_plane = defaultdict(list)
        for zone in zones:
            base = ZONE_STRIPS * zone + 1000 + 1500 * (step % 2)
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
    last = crossing + len(zone_sets) - 1
    restore = run.release_of(last) + 1
    run.config(restore, 0, HALF_WIDTH, 16)
    run.config(restore, 1, TOLERANCE, 40)
    cycle = run.statuses(run.release_of(last) + 25, [8])

    # M4: the spread with random zones
    first = run.counter(cycle) + 2
    last = first + 60
    spread = Spread(rng, carry=lambda crossing: crossing < last, random_zones=True)
    spread.emit(run, run.cycle_of(first), run.cycle_of(last + 1))
    cycle = run.statuses(run.release_of(last) + 25, [4, 5, 6, 8])

    # every plane overflows the write queue of its pair in every partition
    for zone in range(4):
        counter = run.counter(cycle)
        for step in range(12):
            for plane in range(8):
                strip = ZONE_STRIPS * zone + (200 if plane < 4 else 3000) + 40 * step + plane
                run.hit(cycle + step, plane, counter + 20 + step + 50 * (plane % 2), strip)
        cycle += 16
    cycle = run.statuses(run.release_of(run.counter(cycle) + 80), [4])

    # a different count under every counter, several drops in one cycle
    for plane in range(8):
        run.put(cycle, plane, (0xC0000000 if plane % 2 else 0x00000000) | plane)
    for plane in range(3):
        run.put(cycle + 1, plane, 0xFFFFFFF0 | plane)
    counter = run.counter(cycle + 3)
    for plane in range(8):
        run.hit(cycle + 3, plane, counter - DELAY + 2, 1000 + 4096 * (plane % 4))
    for plane in range(5):
        run.hit(cycle + 4, plane, counter - DELAY - 300, 1000)
    for plane in range(7):
        run.hit(cycle + 5, plane, counter - DELAY + 500, 1000)
    crossing = run.counter(cycle + 12)
    for phase in range(3):
        y, x = pick_track(rng, phase, [])
        run.track(run.cycle_of(crossing, phase), crossing, y, x)
        run.track(run.cycle_of(crossing, phase), crossing, y + 200, x, planes=(1, 5, 7))
    sync = run.cycle_of(crossing + 1, 1)
    run.sync(sync, 3, 100)
    for plane in range(4):
        run.hit(sync + 3 + plane, plane, 105, 2000)
    cycle = run.statuses(sync + 40, list(range(16)))
    run.length = cycle + 12
    return run


# FLUSH
# Before each of the first two flushes the spread runs 96 crossings ahead, so
# 111 rows of every pair are full when it starts. The sync then puts the rows
# that were empty first in line, and the spread on time refills every full
# row with the same tracks before its release. The two flushes leave
# different rows empty.
AHEAD = 96


def flush():
    run = Run("flush", 1007)

    # forward sync, then backward, each over full rows
    first_sync = run.cycle_of(120, 1)
    run.sync(first_sync, 0, 990)
    ahead_again = run.cycle_of(990 + 122)
    second_sync = run.cycle_of(990 + 233, 1)
    run.sync(second_sync, 6, 557)

    # release_delay writes under load, the second one below 6
    run.config(run.cycle_of(687, 1), 1, RELEASE_DELAY, 24)
    short_delay = run.cycle_of(717, 1)
    run.config(short_delay, 4, RELEASE_DELAY, 2)

    # sync and release_delay in one cycle start a single flush
    combined = run.cycle_of(747)
    run.config(combined, 5, RELEASE_DELAY, DELAY)
    run.sync(combined, 7, 2000)

    # boundary tracks stored under one half-width and paired under the other
    run.track(run.cycle_of(2040), 2040, 4100, -1000)
    run.config(run.cycle_of(2045, 1), 7, HALF_WIDTH, 31)
    run.track(run.cycle_of(2058), 2058, 12300, -500)
    run.config(run.cycle_of(2062, 1), 3, HALF_WIDTH, 16)

    last = 2100
    spread = Spread(run.rng, carry=lambda crossing: crossing < last and crossing not in (2040, 2058),
                    periodic=True)
    spread.emit(run, run.k0, first_sync, lead=AHEAD)
    spread.emit(run, first_sync, ahead_again)
    spread.emit(run, ahead_again, second_sync, lead=AHEAD)
    spread.emit(run, second_sync, short_delay)
    spread.emit(run, short_delay, combined, lead=10)
    spread.emit(run, combined, run.cycle_of(last + 1))
    cycle = run.statuses(run.release_of(last) + 30, ALL_COUNTERS)
    run.length = cycle + 12
    return run


# RESET
def reset():
    run = Run("reset", 1008)
    rng = run.rng

    # rst_n falls while the lanes carry the second cycle of points of crossing 40
    busy = 40
    before = Spread(rng)
    low = run.release_of(busy) + 21
    before.emit(run, run.k0, low)
    run.busy_resets.add(low)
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

    # offsets 2047 (early), 2048 and 4095 (late)
    cycle = run.cycle_of(4400)
    for plane, offset in ((0, 2047), (1, 2048), (2, 4095)):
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
    cycle = band_rows(run, run.counter(cycle) + 2)
    run.length = cycle + 12
    return run


# Three passes over every row fill the tilted rows from both sides of
# boundaries 1 and 3. The first pass leaves band copies alone in the rows of
# partitions 0 and 2, the second fills those rows with own hits and leaves
# band copies alone in partitions 1 and 3, and the third refills those. A
# band count that a release failed to clear shows as a replaced band copy
# under counter 6.
BAND_OFFSETS = (2, 17, 35)


def band_rows(run, first):
    for step in range(3 * ROWS):
        crossing = first + step
        above = (step // ROWS) % 2 == 0
        for phase, offset in enumerate(BAND_OFFSETS):
            cycle = run.cycle_of(crossing, phase)
            for planes, boundary in (((4, 6), 1), ((5, 7), 3)):
                edge = ZONE_STRIPS * boundary
                strip = edge + offset if above else edge - 1 - offset
                for plane in planes:
                    run.hit(cycle, plane, crossing, strip)
    return run.statuses(run.release_of(first + 3 * ROWS) + 25, [5, 6])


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

    cycle = plane_probes(run, run.counter(cycle + 20) + 2)
    cycle = run.statuses(cycle, ALL_COUNTERS)
    cycle = saturation(run, cycle)
    run.length = cycle + 12
    return run


# Reserved words on every plane take counter 0 to its limit. Plane 7 carries
# a request instead a few cycles before the count reaches 65,535, and again
# after it.
SATURATION_CYCLES = 8200


def saturation(run, cycle):
    rng = run.rng
    for step in range(SATURATION_CYCLES):
        request = step in (SATURATION_CYCLES - 12, SATURATION_CYCLES - 6)
        for plane in range(7 if request else 8):
            kind = rng.choice((0b00, 0b11))
            run.put(cycle + step, plane, (kind << 30) | rng.getrandbits(30))
        if request:
            run.status(cycle + step, 0)
    return run.statuses(cycle + SATURATION_CYCLES + 4, [0, 1])


# Each write goes in phase 0 three cycles before the release it must reach,
# and each probe track makes the crossing's points depend on that one write.
UNKNOWN_ADDRESSES = (0x00, 0x06, 0x09, 0x12, 0x21, 0x31, 0x3F, 0x13)


def plane_probes(run, first):
    rng = run.rng
    steps = (
        (HALF_WIDTH, 31, 3, "wide"),
        (HALF_WIDTH, 16, None, "wide"),
        (TOLERANCE, 255, 0, "skewed"),
        (TOLERANCE, 40, None, "skewed"),
        (MERGE_RADIAL, 0, 9, "radial"),
        (MERGE_RADIAL, 2, None, "radial"),
        (MERGE_X, 0, 200, "sideways"),
        (MERGE_X, 40, None, "sideways"),
        (STATUS_REQUEST, None, None, None),
        (STATUS_REQUEST, None, None, None),
    )
    crossing = first
    for plane in range(8):
        zone = plane % 4
        for step, (address, value, decoy, probe) in enumerate(steps):
            cycle = run.release_of(crossing) - 3
            if address == STATUS_REQUEST:
                run.status(cycle, plane + 8 * (step - 8), plane=plane)
            else:
                run.config(cycle, plane, address, value)
                if decoy is not None and plane > 0:
                    run.config(cycle, plane - 1, address, decoy)
            unknown = UNKNOWN_ADDRESSES[(plane + step) % len(UNKNOWN_ADDRESSES)]
            run.config(cycle, (plane + 4) % 8, unknown, 0)

            hits = run.cycle_of(crossing, 1)
            if probe == "wide":
                y, x = pick_track(rng, zone, [], x=1000)
                run.track(hits, crossing, y, x)
            elif probe == "skewed":
                y, _ = pick_track(rng, zone, [], x=100)
                u, _ = tilted_strips(y, 100)
                _, v = tilted_strips(y, 250)
                for plane_hit, strip in ((0, y), (4, u), (6, v)):
                    run.hit(hits, plane_hit, crossing, strip)
            elif probe in ("radial", "sideways"):
                y, x = pick_track(rng, zone, [])
                shift = 20 if probe == "sideways" else 0
                while not clean(y + 1, x + shift):
                    y, x = pick_track(rng, zone, [])
                run.track(hits, crossing, y, x)
                run.track(hits, crossing, y + 1, x + shift, planes=(2, 5, 7))
            crossing += 1
    return run.release_of(crossing) + 30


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
